Shift hold ECO on the 1.1 layout
================================

In scan shift the SRAM enables of releases 1.0 and 1.1 follow the chain data through the crossbar's bank grants, the band writer's store enables and the BIST group registers, so the 23 macros are read and written on many shift edges while nothing needs them. Shift had no simulated workload, and the bound from the scan flush's activity (87.9 mW at one toggle a cycle) lay above the power virus (pending row ``shift_power_estimate``). ``scan_en`` was held constant by case analysis in every mode, so none of its paths was timed (review finding C1). Release 1.2 holds both memory enables of every SRAM port low while ``scan_en`` is high, times ``scan_en`` in shift, and signs shift power and IR off on simulated patterns. The RTL, test and constraint changes are the patches in eco/shift_hold/, applied after those of release 1.1 to a copy by ``make shift-copy``. The layout change is a scripted stage on the routed 1.1 database, ``make shift-layout`` (flow/truss_lse/shift_hold.tcl), which make rebuilds from the 1.0 scripts and the 1.1 ECO first.

How the stage works
-------------------

The stage reads ``build/eco/bist_groups/flow/7_eco.odb`` and finds the 48 enable pins (``A_MEN`` and ``A_BIST_MEN`` of the 16 banks and 6 line buffers, and the four enables of the anchor queue) and the nets that drive them. It walks the ``scan_en`` tree from the port through its buffers and inverters (1,950 nets of true polarity) and gives each gate the nearest of them, measured from the stage that drives it. Where an enable net feeds enable pins alone, ``scan_en`` is folded into the net's last gate at the same depth, so that no stage is added in front of a bank's ``A_MEN`` (review finding C3). Where the net feeds other logic too, the old driver stays and a nor2b goes in front of the enable pin.

.. list-table::
   :header-rows: 1

   * - Last gate of the enable
     - Nets
     - Becomes
   * - nand2 (bank ``A_MEN``)
     - 10
     - a21oi with ``scan_en`` on B1, same size
   * - nand2b (bank 10 ``A_MEN``)
     - 1
     - inverter on A_N into an a21oi
   * - or2 (line buffer ``A_MEN``, bank 7 ``A_MEN``)
     - 7
     - nor2 into nor2 with ``scan_en``
   * - buffer (bank ``A_MEN`` repeaters, ``A_BIST_MEN`` repeaters)
     - 16
     - nor2b with ``scan_en`` on A, size 2 for a buffer of size 2 or more
   * - net that feeds other logic too
     - 12
     - nor2b in front of the pin, old driver kept

That is 46 gates for 48 pins, since two nets each feed two enable pins (``A_BIST_MEN`` of raw line buffers 0 and 1, and both BIST enables of the queue), and 54 new cells in place of 34 old ones. Every 1.1 cell stays locked, the new cells are legalized into free sites beside the old drivers, and repair runs on the ECO's own cells and nets only, as in the 1.1 ECO. The touched nets are routed again incrementally, then the routed rounds read sign-off's corner parasitics. The first round started from setup +0.175 ns and hold +0.051 ns with no slew, load or fanout miss, so no second round ran. The stage writes the frozen check's exceptions (signoff/truss_lse_shift_hold.frozen.toml, committed from ``make shift-frozen``): each replaced 1.1 cell, with the new gate, its enable net and its ``scan_en`` tap as comments. The stage takes 8 minutes at 8 threads.

Endpoint slack of the SRAM inputs
---------------------------------

The table gives the worst slack of each class of SRAM input pin in ``func`` on the 1.1 layout and on the 1.2 layout, each with its own extraction scaled for the corners as sign-off scales it (the timing agreement's endpoint files, ``build/checks_eco/agreement`` of the 1.1 closing run and ``build/checks_shift/agreement`` of the 1.2 closing run, which agree with sign-off within 2.2 ps at the slow corner). ``mbist`` gives the same figures. The stage's own reading after its trial route, on its first extraction, gave the same worst values as the final layout, since no routed round changed anything (``8_eco_pins_trial.tsv`` against ``8_eco_pins_after.tsv``).

.. list-table:: Worst slack (ns), ``func``
   :header-rows: 1

   * - Pins
     - Setup slow, 1.1
     - Setup slow, 1.2
     - Hold fast, 1.1
     - Hold fast, 1.2
   * - ``A_MEN``, ``B_MEN`` (24)
     - +0.695
     - +0.577
     - +0.122
     - +0.159
   * - ``A_BIST_MEN``, ``B_BIST_MEN`` (24)
     - +1.418
     - +1.764
     - +0.108
     - +0.129
   * - bank ``A_ADDR`` (144)
     - +0.190
     - +0.175
     - +0.151
     - +0.172
   * - bank ``A_DIN`` (480)
     - +1.795
     - +1.743
     - +0.080
     - +0.084
   * - bank ``A_BM`` (512)
     - +0.435
     - +0.452
     - +0.143
     - +0.143

The worst memory enable is bank 14's ``A_MEN``, whose buf_1 repeater became a nor2b_1 (+0.820 to +0.577 ns). The block's worst path is still the scanner's ``pending`` register to bank 11's ``A_ADDR[5]``, which lost 15 ps. Of the 1.1 layout's worst 20 setup endpoints, bank 14's ``A_ADDR[6]`` lost most, 61 ps (+0.378 to +0.317 ns), and the others at most 15 ps. We did not trace these losses. The ECO's gates load the nets that feed the old enable gates, which also steer the address multiplexers, and the incremental router moved neighbouring wires.

``scan_en`` in shift
--------------------

The shift constraints of release 1.2 (eco/shift_hold/constraints.patch) take ``scan_en`` out of the case analysis and give it the scan ports' budget, 0 to 10.0 ns against ``clk_core``. A first version referred it to both clocks and cut the edge of one clock from the other clock's registers with false paths; sign-off's ``constrained`` check then failed, because every path between the clocks must keep a bound, and the false paths with ``-through`` on the port matched no path for its ``exceptions`` check. With one reference, the pixel FIFO's bound of one core period (7.692 ns) would have held the 10 ns budget into the ``clk_pix`` registers (-5.43 ns). So in shift the bounds between the clocks are set again from registers only, and ``scan_en`` is timed into the registers of both clocks at 40 ns, setup and hold, as the tester's one shift clock drives both pins. Timing the clocks together outright was tried on the trial layout and would miss hold by up to 1.19 ns at the pixel FIFO's synchronizers, so they stay unrelated for register paths.

No hold miss from ``scan_en`` came up, so no delay was needed at the tree's root. ``make shift-scan-en`` reports the paths from ``scan_en`` at both corners on the closing run's parasitics (``build/checks_shift/scan_en``):

.. code-block:: text

   slow, setup  u_front.u_gate_pipe.u_cell/SCE (sg13g2_slgcp_1)                          40.81  20.38  20.42 (MET)
   slow, hold   u_out.queue_word[2][13]$_DFFE_PP0P_/SCE (sg13g2_sdfrbpq_1)                2.11   2.52   0.40 (MET)
   slow, setup  u_front.g_smooth[1].u_lb.u_ram/A_BIST_MEN (RM_IHPSG13_1P_256x32_c2_bm_bist) 41.27  19.95  21.32 (MET)
   fast, setup  u_front.u_gate_pipe.u_cell/SCE (sg13g2_slgcp_1)                          40.25  14.05  26.21 (MET)
   fast, hold   u_out.queue_word[2][13]$_DFFE_PP0P_/SCE (sg13g2_sdfrbpq_1)                0.97   1.04   0.07 (MET)
   fast, hold   u_walk.u_anchor_fifo.u_ram.u_ram/B_BIST_MEN (RM_IHPSG13_2P_512x16_c2_bm_bist) 1.15  1.77   0.62 (MET)
   fast, hold   u_pix_fifo.wr_gray[2]$_DFFE_PP0P_/SCE, worst into clk_pix                                     1.65 (MET)

Sign-off's own worst hold in ``shift`` at the fast corner is the first of these, +0.050 ns (``scan_en`` to ``u_out.queue_word[2][13]`` SE through two inverters). The SRAM input checks, which the Liberty conditions on the memory enables, are timed in shift now, with at least +32.48 ns of setup at the slow corner (bank 11 ``A_ADDR[5]``). The 10,897 scan and test enable pins (10,832 flops and 65 clock gates) all have ``scan_en`` paths.

Shift power and IR
------------------

The shift patterns run as sign-off's power workload with ``+test=shift +period_ns=40`` in mode ``shift``, each over its window from the testbench's FIGURE lines (random fill 34,000 to 134,120 ns, 0011 166,120 to 186,120 ns, 0101 218,120 to 238,120 ns), on the 1.1 layout (``make shift-patterns-before``, this session's runs in ``build/signoff/shift_before_*``) and on the 1.2 layout (``make shift-patterns`` in the closing run, ``build/signoff/shift_pattern_*``). Sign-off ran the workload with no failure, so no own analysis had to stand in. IR is ``make check-ir``'s figure at 1.25 times the window's power.

.. list-table::
   :header-rows: 1

   * - Pattern
     - Power, 1.1 (mW)
     - Power, 1.2 (mW)
     - SRAMs, 1.1 / 1.2 (mW)
     - VDD / VSS at 1.25 x, 1.1
     - VDD / VSS at 1.25 x, 1.2
     - Clock-tree cells, 1.1 / 1.2
   * - random fill
     - 59.58
     - 47.70
     - 13.96 / 2.23
     - 0.361% / 0.368%
     - 0.326% / 0.331%
     - 0.725% / 0.653%
   * - 0011
     - 61.37
     - 48.53
     - 15.17 / 2.35
     - 0.368% / 0.375%
     - 0.330% / 0.335%
     - 0.738% / 0.661%
   * - 0101
     - 83.30
     - 69.07
     - 18.15 / 3.92
     - 0.517% / 0.524%
     - 0.474% / 0.480%
     - 1.031% / 0.944%

On the 1.1 layout the 0101 pattern drew 83.30 mW, 1.6% above the virus, and failed the configuration's goal. On the 1.2 layout every pattern lies under the virus's 81.98 mW, the worst (0101) by 15.7%, and the SRAMs draw 2.2 to 3.9 mW, nearly all of it on address, data and mask pins that still toggle. The rest of the block did not change (clock 6.43 to 6.44 mW, sequential and combinational power equal within 0.1 mW). The plan's estimates (doc/plan.rst, Scan mode signed off) were 3.4 to 4.6 mW above these figures before the change and 4.6 to 7.2 mW above them after. They took the logic's share from the bound, whose activity was set by hand, while these figures come from the simulated patterns.

The maps show both rails under the 0101 pattern before and after, on the colour scale from 0 to 24 mV that every map of ``scripts/ir_map.py`` shares: ``ir-shift-vdd-before.png``, ``ir-shift-vss-before.png``, ``ir-shift-vdd-after.png`` and ``ir-shift-vss-after.png``. The worst drop stays in the south band near x = 1,320 to 1,490 um, where the fitters and the output queue shift. The virus on the 1.2 layout draws 81.976 mW (sign-off's power on that layout, in ``build/signoff/shift_virus`` and again in the closing run), 0.02 mW above the 1.1 layout's, from the new gates. The configuration's goal of 81.98 mW was set from that figure.

Equivalence
-----------

The closing run's first start at 506ff04 took the resynthesized patched RTL as its synthesized netlist. Its ``equiv`` check, which compares the layout's netlist with that one register by register, left three next states undecided (``u_walk.g_lane[5].u_fitter.product_u1[23]`` to ``[25]``), since resynthesis restructured that lane's multiplier, and the solver stops at 50,000 conflicts. Every other check of that start passed, its ``rtl`` check included. The configuration now takes as synthesized netlist the 1.1 synthesized netlist with a nor2b at each of the 48 enable pins (``make shift-synth-held``, scripts/synth_hold_gates.py), which is the netlist form of the RTL patch. Against it ``equiv`` proves all 10,832 registers, and ``rtl`` proves it against the patched RTL with the note that 636 of 36,281 compare points rest on 64 random runs of 20,000 cycles. ``make shift-equiv`` proves the layout's netlist equal to the patched RTL (EQUIVALENT in 43 s). Every one of these proofs holds ``scan_en`` at 0, so none sees the new gates (doc/checks.rst). ``make shift-hold-check`` covers them: on the 1.2 netlist every pin is low in all 6,840 shift cycles and held against a high enable in 120 to 5,125 of them, and ``make shift-hold-check-fault`` fails on the 1.1 netlist with all 48 pins.

Closing run
-----------

``make signoff`` at c396095, in the working checkout with the build folder of this session (the 1.0 and 1.1 stages and the 1.2 stage were up to date by their content stamps, so it went straight to the sign-off), from 21:17 to 22:49 on 2026-12-24. The sign-off step passed, and every own check passed but the timing agreement, whose script stopped on an input line (below), so ``make signoff`` ended with exit 2:

.. code-block:: text

   SIGNOFF PASS truss_lse_shift_hold: 31 passed; not applicable: levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (closing at 4ce9597)
     - 1.2
   * - setup, slow, ``func`` and ``mbist``
     - +0.192 ns
     - +0.177 ns
   * - setup and recovery, slow, ``shift``
     - +0.313 ns (recovery)
     - +0.310 ns (recovery); setup +4.098 ns
   * - setup, typical and fast, worst mode
     - +2.035, +2.661 ns
     - +2.035, +2.660 ns
   * - hold, fast, typical, slow
     - +0.051, +0.107, +0.212 ns
     - +0.050 (``shift``, from ``scan_en``), +0.108, +0.213 ns
   * - clock insertion, skew, slow and fast
     - 2.636 / 0.495, 1.147 / 0.224 ns
     - 2.636 / 0.495, 1.147 / 0.223 ns
   * - frozen: cells added, removed, moved, resized, nets rerouted
     - 1,346, 665, 0, 0, 3,373 (against 1.0)
     - 85, 34, 0, 0, 370 (against 1.1)
   * - virus power, IR at 1.25 x (VDD, VSS, clock-tree cells)
     - 81.95 mW, 0.678%, 0.642%, 1.176%
     - 81.98 mW, 0.678%, 0.643%, 1.176%
   * - hold cells
     - 1.073%
     - 1.073% (2,062 cells)
   * - mutants, control mutants
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20

The BIST groups on the 1.2 layout (``make shift-groups`` in the closing run) draw 75.04, 75.00, 75.07, 75.02 and 72.33 mW (1.1: 75.02, 74.98, 75.06, 75.00 and 72.31 mW), the worst 8.4% under the virus, with IR at 1.25 times at most 0.536% (VDD) and 0.541% (VSS) and 1.056% at clock-tree cells (group 4), as in 1.1. The view check passed on the 1.2 views (131,720 nets in every SPEF), and ``make views-fault`` caught its three faulty inputs (doc/views.rst). Scan flush (16 chains, 10,832 flops), four-state reset, floorplan and chains (702 to 744 flops, chain 15 181), the stage's DRC and slack check, utilization and hold buffers passed.

The release run, ``signoff run signoff/truss_lse_shift_hold.toml --release`` on the same layout at 99a47ce, 30 minutes:

.. code-block:: text

   PASS  record       30 of 30 items passed, 0 s
   SIGNOFF PASS truss_lse_shift_hold: 32 passed; not applicable: levels, faults

At a release only the design's own bench counts for mutants, not the extra benches, so the two mutants drawn in the new gates (18 and 20), which only the block-level held-enable bench catches, were set aside by sign-off's rule for scan-mode changes and redrawn. The own bench caught 27 of 30 with them set aside and 18 of 20 in control logic, with survivors in the BIST controller, the walk engine, a fitter, the front end and the band buffer, none in the new logic. CI (``.ci/run`` with an empty HOME in a clean clone at d497d99) passed in 26 minutes beside the release run.

What failed or went unchecked
-----------------------------

- The timing agreement script stopped in the closing run on a line of sign-off's timing facts longer than Python's CSV field limit, the shift mode's bound from every register of a clock. The limit was raised at 5f5fa5a and ``make timing-agreement`` was run again on the closing run's output: OPEN as in 1.1, the output ports 54 ps apart at the fast corner (pending row ``timing_agreement``), every other list within 2.2 ps.
- The layout was not rebuilt from an empty build folder for this record; CI builds the whole flow through both ECOs from a clean clone (README).
- The extra DRC rules were not run on the 1.2 layout.
- The tester waveform of the benches changes ``scan_en`` and ``scan_in`` at the falling edge, 20 ns after the rising edge, outside the 0 to 10 ns window that sign-off times. In a zero-delay run this makes no difference.
- In the capture cycle the SRAM read-data registers take the macro outputs of the last read, which the shift never updates; the shift workload's random fill counts 512 to 608 such unknown captured bits per load on the 1.2 netlist and leaves them unchecked. A tester must mask them (Truss-LSE interface specification, Scan test).
