BIST groups ECO on the 1.0 layout
=================================

Release 1.0 runs March C- on all 23 SRAMs at once. Its BIST run drew 138.67 mW against the power virus's 80.47 mW, and at 1.25 times that power 289 clock-tree cells near the west edge saw 1.764% of static drop against the 1.5% target, so the IR sign-off on the virus did not cover BIST mode (pending row ``virus_below_mbist``). Release 1.1 tests the SRAMs in four groups, one after another, each with one bank from every pin channel (Truss-LSE interface specification, Memory BIST). The RTL change is eco/bist_groups/rtl.patch and the test change eco/bist_groups/test.patch, applied to a copy by ``make eco-copy``. The layout change is a scripted stage on the routed 1.0 database, ``make eco-layout`` (flow/truss_lse/bist_groups.tcl), which make rebuilds from the committed 1.0 scripts first.

How the stage works
-------------------

``make eco-cones`` reads the resynthesized netlist of the patched copy and writes the fan-in cones of every controller register whose next state changes or that is new (the March position, the group and its read tag, the per-group access registers and ``mbist_fail``) and of every macro BIST pin that now takes a per-group register. The cones end at registers, macro outputs and ports, which the stage finds in the 1.0 database by name.

The stage then works on ``build/flow/6_final.odb``:

1. It walks the 1.0 cones back from the same endpoints and removes every cell that feeds nothing else, together with the dropped registers (``access_all``, ``access_write``, ``access_address``). That is 651 gates and repeaters and 11 register bits. The dropped registers' chain neighbours are joined again, in repeated passes, since dropped registers can follow each other in a chain.
2. It copies the new cones in (323 gates and 89 register bits for five groups, the registers as scan flops under the resynthesized netlist's names) and places each new cell at the mean place of the cells it connects to, macros aside, with one free site on each side and every 1.0 cell locked.
3. Each new register takes the nearest leaf of the free-running ``clk_core`` tree whose registers have at least 0.5 ns of setup slack as launch and 0.1 ns of hold slack as capture, at most two new registers a leaf and six sinks in all. It joins the chain of its nearest ``clk_core`` scan flop, never chain 15, and takes the reset of its nearest controller register.
4. Repair runs with every 1.0 cell and every untouched net held (``dont_touch``), so it sizes and buffers only the ECO's cells and nets: slew and load with 20% in hand (868 repeaters on 140 nets), then setup to 0.3 ns and hold on estimated wires. The touched nets are routed again incrementally. Then up to three rounds read sign-off's corner parasitics and repair slew, load, setup (to 0.15 ns, since nothing else can change) and hold on the ECO's nets. A macro pin still over its slew limit after that gets a buffer beside it.
5. It writes the frozen check's exceptions (signoff/truss_lse_bist_groups.frozen.toml, committed from ``make eco-frozen``): every removed 1.0 cell, every new register, and as comments the clock leaves that gain a new register.

Trials
------

The stage settings came from runs on the four-group RTL, each judged on its first routed timing and on the router's progress. The first row is the stage run on the 1.0 netlist itself, as a test that it puts equal cones back.

.. list-table::
   :header-rows: 1

   * - Trial
     - New cells' places
     - Clock of the new registers
     - Overflow after incremental global route
     - First routed setup / hold (ns)
     - Outcome
   * - 1.0 netlist
     - mean of all connections
     - existing leaves, nearest
     - 499
     - +0.232 / +0.004
     - equal cones put back (651 cells out, 640 in), no DRC
   * - a
     - mean of all connections
     - existing leaves, nearest
     - 2,507
     - +0.059 / -0.076
     - the lane-mask leaf gained two registers and the scanner-to-bank path lost 0.14 ns
   * - b
     - within 300 um of the controller
     - new leaf buffers on branch nets of any depth
     - 4,106
     - -1.022 / -0.025
     - branch nets rerouted under hundreds of 1.0 registers, 20 DRC markers, stopped
   * - c
     - within 300 um
     - new leaf buffers at the state register's branch depth
     - 4,196
     - -1.420 / -0.004
     - 25 DRC markers, stopped
   * - d
     - within 300 um, one free site each side
     - existing leaves with slack to spare
     - 4,241
     - not reached
     - detailed routing still running after 20 minutes, stopped
   * - e
     - mean of all connections, one free site each side
     - existing leaves with slack to spare
     - 2,563
     - +0.036 / -0.106
     - clean; the controller's own path from ``address`` to ``state`` kept only +0.036 ns, so ECO paths are now repaired to 0.15 ns
   * - f
     - as e
     - as e
     - 2,665
     - +0.089 / -0.057
     - +0.206 / +0.051 after two rounds, but sign-off found an undriven scan input and five ECO repeaters over 300 fF on the layout of e

Drawing the new logic tightly round the controller packed an area that already sat at about 68% and nearly doubled the overflow, and new leaf buffers meant rerouting clock branch nets under hundreds of 1.0 registers. So the kept stage leaves the branch nets alone and changes only leaf nets whose registers have slack to spare. Sign-off's structure check found the undriven scan input (``u_mbist.data_even`` SCD) that a single splice pass left where two dropped registers followed each other in a chain, and its electrical check found five ECO repeaters driving up to 323.7 fF against the 300 fF limit at the slow corner, because long ECO nets routed longer than placement had foretold. The splice now repeats, the first buffering keeps 20% in hand, the routed rounds repair slew and load too, and a round runs while any such limit is missed.

Four groups, then five
----------------------

Sign-off's power on the four-group layout gave the power virus 81.83 mW and group 0 78.59 mW, 3.8% under the virus for the worst group, below the about 5% at which the plan raises the group count (runs/bist-groups-power.rst). Release 1.1 therefore tests five groups: four bank groups of one bank from each pin channel and a fifth of the anchor queue and the six line buffers. The stage needed no change for it beyond the cones it reads.

Result
------

The kept stage on the five-group RTL, from its log (``build/eco/bist_groups/flow/7_eco.log``) and the closing run's sign-off of ``signoff/truss_lse_bist_groups.toml`` at e111c8f:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - registers dropped, added
     - 11, 89
   * - repeaters of the first repair
     - 868 on 140 nets
   * - overflow after the incremental global route
     - 2,471 tracks, then no router DRC
   * - routed rounds
     - round 1 from setup +0.168 ns, hold +0.023 ns, 4 slew and load misses; round 2 from +0.168 ns, +0.052 ns, none
   * - sign-off frozen: cells_added, cells_removed
     - 1,333, 663 (651 gates and repeaters, 11 register bits and one clock leaf left without a sink)
   * - cells_resized, cells_moved
     - 0, 0
   * - nets_rerouted
     - 3,395
   * - clock leaves that gain a register
     - 57
   * - sign-off setup, slow corner
     - +0.169 ns func and mbist, +0.309 ns shift (1.0: +0.224 and +0.363)
   * - sign-off hold, fast corner
     - +0.052 ns in every mode (1.0: +0.046)
   * - clock insertion and skew, slow corner
     - 2.632 ns and 0.493 ns (1.0: 2.582 and 0.464)

The worst setup path is now the controller's own, from ``u_mbist.element`` to ``u_mbist.address``, which the ECO's repair left at +0.169 ns. The 1.0 layout's worst path, from the scanner's ``pending`` register to bank 11, reads +0.19 ns in the flow against +0.22 ns before the ECO. No leaf whose registers launch with less than 0.5 ns took a new register, and we did not trace the 30 ps further; the incremental router moved 3,395 nets round the ECO's. Insertion delay rose by 50 ps at the slow corner where leaves gained registers, and stays 0.37 ns inside the limit.

The first closing's layout (e111c8f) left two 1.0 cells that fed only the dropped ``access`` registers (``_102256_`` and ``rebuffer17504``) driving nets without a load, because the stage walked back the cones of changed and new registers but not those of dropped ones. Sign-off's structure check passed with them; the view check counted their nets in the DEF and not in the SPEF. Since 4ce9597 the stage also walks the dropped registers' data inputs, keeps what feeds kept logic and removes the rest, and writes ``loadless_nets`` among its figures, which ``make eco-check-flow`` requires to be 0. On the old layout's figures that check fails (the figure is missing), and on a copy with ``loadless_nets 2`` it reports FAIL. The stage at 4ce9597 removes 664 cells and the sinkless clock leaf is counted among sign-off's 665; the flow reads setup +0.190 ns and hold +0.050 ns, and sign-off +0.192 ns and +0.051 ns (runs/closing-signoff-1.1.rst). The table above is the first closing's.
