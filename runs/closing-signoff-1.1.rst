Closing sign-off run of release 1.1
===================================

Release 1.1 was closed twice. The first closing, at e111c8f, gave SIGNOFF PASS but its view check failed on two nets without a load that the ECO left. Commit 4ce9597 makes the ECO stage remove the dropped registers' data cones too and count such nets, and the second closing, at 4ce9597, is the one that the README's figures come from.

Closing run at 4ce9597
----------------------

``make signoff`` in a clean clone at 4ce9597 with an empty build folder, at the default eight threads. It rebuilt the 1.0 database from the 1.0 scripts, applied the patches, ran the ECO stage (its DEF is byte for byte the working tree's own build of the same commit) and started the sign-off with ``--record``. The out-of-memory killer ended that sign-off in its IR step, because the kit's extra DRC rules had been started beside it on the working tree's copy of the layout. Both were stopped, and ``make signoff`` was started again in the same clone. It found every stage up to date, ran the sign-off and ``make eco-checks`` on the same layout, and ended with exit 0 after 94 minutes:

.. code-block:: text

   SIGNOFF PASS truss_lse_bist_groups: 31 passed; not applicable: levels, faults, record
   check_flow: PASS                      (loadless nets 0)
   check_floorplan: PASS (0 failures)
   SCAN FLUSH PASS: 16 chains, 10832 flops, 1616 shift cycles
   RESET X PASS: no control output unknown in 2000 core cycles after release
   check_clock_tree: PASS (0 misses over 6 corner and mode cases)
   check_hold_buffers: PASS (0 misses)
   check_utilization: PASS (0 misses)
   check_ir: PASS (0 misses)
   timing_agreement: OPEN (2 of 12 lists differ by over 25 ps on their worst 20 endpoints, listed in signoff/pending)
   VIEWS PASS
   group runs 0 to 4: goals 3 of 3 and check_ir: PASS in each

The view check now finds 131,669 nets in each corner's SPEF, every net of the DEF.

.. list-table:: Worst slack at sign-off, 4ce9597 (ns); TNS 0 everywhere
   :header-rows: 1

   * - Mode
     - Setup slow / typical / fast
     - Hold slow / typical / fast
   * - func
     - +0.192 / +2.035 / +2.661
     - +0.212 / +0.107 / +0.051
   * - shift
     - +0.313 / +3.127 / +4.699
     - +0.212 / +0.107 / +0.051
   * - mbist
     - +0.192 / +2.035 / +2.661
     - +0.212 / +0.107 / +0.051

.. list-table:: Power and IR at 1.25 times each run's power, 4ce9597
   :header-rows: 1

   * - Run
     - power_mw
     - SRAMs (mW)
     - VDD / VSS
     - Worst clock-tree cell
   * - virus
     - 81.95
     - 10.05
     - 0.678% / 0.642%
     - 1.176%
   * - group 0
     - 75.02
     - 17.48
     - 0.515% / 0.539%
     - 1.022%
   * - group 1
     - 74.98
     - 17.48
     - 0.523% / 0.525%
     - 1.038%
   * - group 2
     - 75.06
     - 17.48
     - 0.517% / 0.541%
     - 1.027%
   * - group 3
     - 75.00
     - 17.48
     - 0.526% / 0.526%
     - 1.046%
   * - group 4
     - 72.31
     - 14.99
     - 0.535% / 0.526%
     - 1.056%

The worst group is group 2, 6.89 mW or 8.4% under the virus. The configuration's goal holds each group to 81.96 mW, the first closing's virus rounded up; on this layout the virus reads 81.95 mW, so the goal is 0.01 mW above it, and every group is over 6.8 mW under both.

Other figures: frozen check cells_added 1,346, cells_removed 665 (the first closing's 663 and the two cells above), cells_moved 0, cells_resized 0, nets_rerouted 3,373. Clock tree of ``clk_core`` in every mode: insertion 2.636 ns slow and 1.147 ns fast, skew 0.495 and 0.224 ns. Hold cells 2,063, 1.073% of the cell area. Chains 702 to 744 flops (chain 15, 181). Timing agreement: within 2.2 ps on the worst 20 setup endpoints at the slow corner; at the fast corner the output ports differ by 54 ps, as before (``tool:`` row, tried again with sign-off 1.6d). ``make eco-equiv`` in the working tree at 4ce9597: EQUIVALENT, 27 s.

Release run at 4ce9597: ``signoff run signoff/truss_lse_bist_groups.toml --release`` in the closing clone after the record, 28 minutes, ``PASS  record  30 of 30 items passed`` and ``SIGNOFF PASS truss_lse_bist_groups: 32 passed; not applicable: levels, faults``.

Extra DRC rules at 4ce9597: ``signoff run signoff/truss_lse_bist_groups_extra_rules.toml --only drc`` in the closing clone on its layout, beside the group runs, 58 minutes: ``PASS  drc  3 of 3 items passed, 3480 s``, density not checked.

First closing run, at e111c8f
-----------------------------

The closing run of release 1.1 is ``make signoff`` in a clean clone of the repository at commit e111c8f with an empty build folder, on this machine at the default eight threads. It synthesized the frozen 1.0 RTL and rebuilt the 1.0 database from the 1.0 scripts, applied both patches to a copy, synthesized the copy, ran the BIST groups ECO on the routed 1.0 database, and went on to the sign-off of ``signoff/truss_lse_bist_groups.toml`` with its record. The 1.0 final DEF and the ECO DEF it built are byte for byte those of the working tree's own build of the same commit.

The machine's out-of-memory killer ended that first sign-off in its IR check, after 18 minutes, while a CI run, the kit's extra DRC rules and a power run shared the 47 GB. ``make signoff`` then went on to its own checks, which found no sign-off report. We stopped the make, stopped the other heavy runs, and ran the remaining steps of ``make signoff`` by hand in the same clone with the same commands: the sign-off with ``--record``, then ``make bist-group-0`` to ``bist-group-4`` one after another, and ``make eco-checks``'s other targets with ``ECO_CHECK_VARS``. The layout was not rebuilt in between.

.. code-block:: text

   SIGNOFF PASS truss_lse_bist_groups: 31 passed; not applicable: levels, faults, record
   check_flow: PASS
   check_floorplan: PASS (0 failures)
   SCAN FLUSH PASS: 16 chains, 10832 flops, 1616 shift cycles
   RESET X PASS: no control output unknown in 2000 core cycles after release
   check_clock_tree: PASS (0 misses over 6 corner and mode cases)
   check_hold_buffers: PASS (0 misses)
   check_utilization: PASS (0 misses)
   check_ir: PASS (0 misses)
   timing_agreement: OPEN (2 of 12 lists differ by over 25 ps on their worst 20 endpoints, listed in signoff/pending)
   VIEWS FAIL: 3 problems

The view check's three problems are the SPEF net counts (131,656 against 131,658 in the DEF at each corner). The ECO left two 1.0 cells that fed only the dropped ``access`` registers driving single-pin nets, which extraction does not write (runs/eco-bist-groups.rst). This is listed in signoff/pending as ``views``.

Timing, first closing
~~~~~~~~~~~~~~~~~~~~~

Worst slack of each mode and corner at sign-off. No endpoint misses anywhere, so TNS is 0 in every case.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slow / typical / fast (ns)
     - Hold slow / typical / fast (ns)
   * - func
     - +0.169 / +2.051 / +2.670
     - +0.215 / +0.109 / +0.052
   * - shift
     - +0.309 / +3.125 / +4.698
     - +0.215 / +0.109 / +0.052
   * - mbist
     - +0.169 / +2.051 / +2.670
     - +0.215 / +0.109 / +0.052

Release 1.0 had +0.224 ns of setup in func and mbist and +0.046 ns of hold at the fast corner. The worst setup path is now the BIST controller's own (``u_mbist.element`` to ``u_mbist.address``). The flow's last reading agrees with sign-off within 2.3 ps on the worst 20 setup endpoints at the slow corner and 0.9 ps on hold there. At the fast corner the output ports differ by 53 ps as in 1.0 (``tool:`` row ``timing_agreement``).

Clock tree, ``clk_core``, every mode: insertion 2.632 ns slow and 1.146 ns fast, skew over register and SRAM pins 0.493 and 0.223 ns, SRAM lead 0.260 and 0.111 ns (1.0: 2.582, 1.133, 0.464, 0.220). ``clk_pix``: 0.762 ns insertion, 0.034 ns skew. Hold cells: 2,063, 1.074% of the cell area.

Power and IR, first closing
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's power at the typical corner, and ``scripts/check_ir.py`` at 1.25 times each run's power. The virus is the main run's. Each group is ``make bist-group-G``, which runs sign-off's bench, placement, power, IR and goals on the group's window of the BIST run. The configuration's goal holds each group's power at or below 81.96 mW, the virus's on this layout rounded up.

.. list-table::
   :header-rows: 1

   * - Run
     - Window (ns)
     - power_mw
     - SRAMs (mW)
     - VDD / VSS at 1.25 x
     - Worst clock-tree cell at 1.25 x
     - Goal
   * - virus
     - 478 to 429,410
     - 81.94
     - 10.05
     - 0.678% / 0.642%
     - 1.175%
     - pass
   * - group 0 (banks 0, 4, 8, 12)
     - 434.6 to 79,193
     - 75.00
     - 17.48
     - 0.515% / 0.539%
     - 1.022%
     - pass
   * - group 1 (banks 1, 5, 9, 13)
     - 79,201 to 157,959
     - 74.98
     - 17.48
     - 0.523% / 0.524%
     - 1.038%
     - pass
   * - group 2 (banks 2, 6, 10, 14)
     - 157,967 to 236,725
     - 75.02
     - 17.48
     - 0.517% / 0.540%
     - 1.026%
     - pass
   * - group 3 (banks 3, 7, 11, 15)
     - 236,733 to 315,491
     - 74.99
     - 17.48
     - 0.526% / 0.526%
     - 1.046%
     - pass
   * - group 4 (queue and six line buffers)
     - 315,499 to 394,257
     - 72.30
     - 14.99
     - 0.535% / 0.526%
     - 1.056%
     - pass

Every group passes every IR target, and the worst group is group 2 at 75.02 mW, 6.92 mW or 8.4% under the virus. Group 4, without banks, draws 72.30 mW. Each bank group's SRAM power is 17.48 mW (four banks at 4.369 mW), exactly the plan's estimate from the Liberty energies, and the rest of the block draws 57.5 mW in every group. The four-group layout's figures and the 1.0 BIST run, with the maps before and after, are in runs/bist-groups-power.rst.

Function, logic and layout, first closing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The patched copy's testbench passes its 12 runs and the four port-level benches (bench 16 of 16). Coverage is 100% of lines and branches, mutants 29 of 30 and 18 of 20 in control logic, with the same three survivors as release 1.0 outside the BIST logic (tb/README.rst). The gate-level runs pass on the resynthesized and the ECO netlists from four starts each, the BIST run among them, with ``mbist_done`` at count 51,210. Equivalence of the ECO netlist with the resynthesized netlist (equiv) and with the patched RTL (rtl) passes, and ``make eco-equiv`` proved it against the patched RTL in 50 s (EQUIVALENT, exit 0). The frozen check keeps ports, pins, pin order, outline, placement and clock tree of the 1.0 database but for the named exceptions: 1,333 cells added, 663 removed, 0 moved, 0 resized, 3,395 nets rerouted. Router DRC, antennas, LVS and the kit's main DRC deck are clean.

Release run, first closing
~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/truss_lse_bist_groups.toml --release`` ran in the closing clone on the same layout after the record was written, and took 26 minutes:

.. code-block:: text

   PASS  record       30 of 30 items passed, 0 s
   SIGNOFF PASS truss_lse_bist_groups: 32 passed; not applicable: levels, faults

At a release only the design's own testbench binds the coverage and mutant bars, and they pass with it alone.

Extra DRC rules, first closing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The kit's extra DRC rules (``signoff/truss_lse_bist_groups_extra_rules.toml``, ``--only drc``) passed on the five-group layout in a run of their own, after two starts had been stopped when the machine ran short of memory beside the sign-off runs. It took an hour, with every deck's report empty (``PASS  drc          3 of 3 items passed, 3214 s``). Density was not checked.
