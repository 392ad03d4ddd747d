Pixel input under resets, in metal on the 1.3.1 layout
======================================================

Release 1.4 mends three faults at ``s_pix`` and in the shift constraints, as a metal-only ECO on the routed 1.3.1 database. The sources are eco/input_reset/ (RTL, test and constraint patches), scripts/input_reset_edit.py (the change in gates), flow/truss_lse/input_reset.tcl and input_reset_final.tcl (the layout), and ``make input-layout``.

Faults
------

- A core reset alone cleared the read side's go at once, and the write side saw that through ``u_go_sync``, so ``s_pix_tready`` stayed high for the 1st, 2nd and 3rd ``clk_pix`` edges after ``rst_core_n`` fell. The read side then drained the FIFO, so those beats were lost, and a packet that began just after the reset lost its first beats and the frame behind it.
- ``s_pix_tready`` was registered from ``!mbist_en`` directly. Leaving BIST, with ``core_go_seen`` still high for two edges into the core reset, it rose at the first ``clk_pix`` edge after ``mbist_en`` fell, took one or two beats in the reset and could go metastable.
- The 1.2 shift constraints false-pathed hold both ways between the clocks. With both pins on the tester's one clock, the ``clk_core`` tree is 1.6 ns (slow) and 0.7 ns (fast) longer than the ``clk_pix`` tree, so 87 ``clk_core`` registers that take ``clk_pix`` data capture the value launched at the capture edge.

Fix
---

The read side now drains only while it sees the pixel domain in reset, through a new two-flop synchronizer ``u_run_sync`` of the pixel domain's synchronized reset. A core reset therefore keeps every beat, those taken after the fall included, and after the release the core reads them at once: the go is given as soon as the write side has stopped, and with the pixel side running the read side goes straight to run, where only a stop with the pixel side in reset ends it. The go is not given while ``mbist_en`` is high, and ``s_pix_tready`` no longer samples ``mbist_en``, so the write side stays stopped from the core reset that enters BIST until the one that leaves it has been released. A first version of the patch kept the wait state after a core reset; with a full FIFO at the reset the top bench's ``reset_fifo_full`` then saw ``s_pix_tready`` only at the 11th ``clk_pix`` edge after the release, against 8, so the read side now reads at once.

The tester masks the captures of the 87 registers, which the interface specification (Scan test) lists, and the shift constraints leave only their hold from ``clk_pix`` untimed. Hold from ``clk_core`` into ``clk_pix`` is timed and met.

The change in gates
-------------------

scripts/input_reset_edit.py finds the changed cones by their registers: the one input of the ``s_pix_tready`` cone that takes ``mbist_en`` (tied low), core_go's and pix_reset_seen's D nets, and the input of the read pointer's step logic that takes ``core_go`` (its only way in is the drain term). It draws the change as 13 gates, two of them the muxes in front of ``core_go`` and ``pix_reset_seen``, and the synchronizer's two flops. On the 1.0 synthesized netlist the edited netlist was proved equal to the 1.0 RTL with the patch (``make equiv``, EQUIVALENT in 1,787 s). The same script writes the netlist that sign-off's equivalence checks take as synthesized, from the release 1.2 one, where ``mbist_en`` reaches the cone through an inverter and the tie is high.

For the layout the script takes the spare cells of the two nearest clusters whose use leaves every logic cell within 250 um of a complete cluster, as the spare check judges it. Clusters 81 and 80, nearest to the pixel FIFO, would leave 422 logic cells out of reach (332.7 um at worst), so 66 (295 um from ``core_go``) takes the synchronizer and eight gates and 55 (342 um) the other five. The tied input takes ``spare_67_tielo_3``, 201 um away. The synchronizer's flops join chain 9 ahead of ``u_walk.u_walk_control.cfg_fit_error[2]``, 17 um away (715 flops, longest chain still 744), and take that flop's scan enable through cluster 66's spare buffer. A trial that put both flops on the enable net itself gave its driver 9 loads in shift, and sign-off's electrical check failed on the Liberty's fanout limit of 8 (``rebuffer33055/X 9 (at most 8)``); a trial that took another flop's enable net with room cost 10 ps of flow setup more.

Layout
------

The stage moves no cell: 16 spare cells and a tie cell change their connections (14 gates, 2 flops), the two flops take the names ``u_pix_fifo.u_run_sync.stage1`` and ``stage2``, and the 35 nets whose pins change are routed again by the incremental router. The held-wiring route was tried first for the same nets: its first round left 5 violations at the pins of cluster 66 under other nets' Metal2, and it released 23 held nets, among them the new flops' clock leaf and ``u_walk.u_scanner.pending``, which cost 0.28 ns of flow setup (-0.125 ns). A trial with clusters 55 and 78 released 7 nets and read +0.145 ns.

.. list-table:: Flow figures of the ECO stage (flow extraction)
   :header-rows: 1

   * - Layout
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Router violations
   * - 1.3.1
     - +0.156
     - +0.050
     - 0
   * - clusters 81 and 80, incremental route
     - +0.156
     - +0.050
     - 0
   * - clusters 66 and 55, flops off the chains, incremental route
     - +0.158
     - +0.050
     - 0
   * - clusters 66 and 55, flops on chain 9, held-wiring route
     - -0.125
     - +0.050
     - 0
   * - clusters 55 and 78, flops on chain 7, incremental route
     - +0.139
     - +0.050
     - 0
   * - clusters 66 and 55, flops on chain 9, enable through the spare buffer, incremental route (kept)
     - +0.150
     - +0.050
     - 0

``u_walk.u_scanner.pending``, the net of the worst setup path, lies over cluster 66, and its wiring changed in every trial that routed nets near it, also with clusters 55 and 78. The kept layout loses 7 ps of sign-off setup against 1.3.1 on that path and 10 ps of shift recovery.

Tests
-----

The port-level bench tests/unit/truss_lse_input_reset_tb.sv (eco/input_reset/test.patch) offers a beat at every ``clk_pix`` edge across core resets at spread phases and across BIST exits and entries. On the release 1.2 copy it fails (``core_reset`` 12 errors, ``mbist_exit`` 7, ``mbist_entry`` 9), and on the 1.4 copy it passes, with 3 beats taken in every core reset and none in any BIST exit. The top bench's reset runs pass on the 1.4 copy.

Closing run
-----------

``make signoff`` at af53ab6 in a clean clone with an empty build folder ended with exit 0 in 7,594 s (2 h 7 min). The ECO layout's DEF is the one the stage built in the working build (its sha256 begins 7727ad69), and the kit's extra DRC rules ran on that build's GDS beside the closing run (``make input-extra-rules``: PASS, 862 rules, in 3,392 s, density not checked). The release run (``signoff run signoff/truss_lse_input_reset.toml --release``) at the record commit 2788487 on the same layout gave SIGNOFF PASS with 32 checks, the record 30 of 30, mutants 27 of 30 (2 set aside) and 18 of 20. ``.ci/run`` at 2788487 in a clean clone with an empty HOME passed in 1,710 s beside the closing run.

::

    SIGNOFF PASS truss_lse_input_reset: 31 passed; not applicable: levels, faults, record
    figures: ... power_mw=82.964 ... setup_slack_ns=0.1534 hold_slack_ns=0.05038 ...

.. list-table:: Sign-off against the releases before (slow corner setup and shift recovery, fast corner hold)
   :header-rows: 1

   * - Figure
     - 1.2
     - 1.3.1
     - 1.4
   * - setup, func and mbist (ns)
     - +0.177
     - +0.160
     - +0.153
   * - recovery, shift (ns)
     - +0.310
     - +0.299
     - +0.289
   * - hold, every mode (ns)
     - +0.050
     - +0.050
     - +0.050
   * - virus power (mW)
     - 81.976
     - 82.958
     - 82.964
   * - random fill, 0011 and 0101 shift power (mW)
     - 47.70, 48.53, 69.07
     - 48.04, 48.87, 69.42
     - 47.99, 49.12, 69.44
   * - BIST groups 0 to 3 and 4 (mW)
     - 75.00 to 75.07, 72.33
     - 75.91 to 75.99, 73.24
     - 75.91 to 75.99, 73.24

Every own check passed but the timing agreement, OPEN on its ``tool:`` row (output ports 64 ps apart at the fast corner): the ECO stage's DRC and slack, floorplan and chains, the spare check (131 of 133 clusters complete, worst distance 240.5 um) and its two failing runs, the chain fault, the scan flush (10,834 flops) and its failing runs, four-state reset, held enables in shift, clock tree (``clk_core`` 2.638 and 1.148 ns, skew 0.497 and 0.224 ns), hold buffers (1.050%), utilization (69.1%), IR at 1.25 times the virus (0.685%, 0.649%, 1.186% at clock-tree cells) and each window, ``make input-equiv`` (EQUIVALENT in 1,712 s) and the views (VIEWS PASS).

The timing agreement was tried again on 2026-12-26 at dfb461b, with sign-off 1.6d (the closing run's version) on the 1.4 layout of a working build whose layout is the release's (sign-off's timing alone, ``--only timing``, 734 s, then ``make timing-agreement`` against it): unchanged, the output ports 64.6 ps apart at fast setup in func and mbist, every other list within 3.6 ps.

Not checked: the held-wiring route was not made to keep every neighbour in place, and the hold of the two synchronizer flops' new scan connections is judged by sign-off's shift mode alone, whose worst hold (+0.050 ns) lies elsewhere.
