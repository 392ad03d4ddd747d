Truss-LSE layout checks
=======================

Four targets of the Truss-LSE requirements are not measured by the sign-off command as the specification states them: clock skew and insertion delay over every clock sink, the area of the hold buffers, the utilization of the floorplan's regions, and static IR drop at 1.25 times the power-virus power, per rail and at the clock-tree cells. We measure them with four scripts of our own. Each reads the final layout and the output folder of the sign-off run that judged that same layout, prints its figures, and ends with one verdict line such as ``check_ir: PASS (0 misses)``. A script exits 1 on a miss and also on any input that it cannot read.

.. list-table:: Targets
   :header-rows: 1
   :widths: 26 22 30 22

   * - Target
     - Limit
     - Source
     - Make target
   * - Clock skew over register and SRAM clock pins, at each corner and mode
     - under 0.6 ns
     - Truss-LSE requirements, Targets; design review R10 and A1
     - ``check-clock-tree``
   * - Clock insertion delay, at each corner and mode
     - under 3.0 ns
     - Truss-LSE requirements, Targets; design review R12
     - ``check-clock-tree``
   * - Hold buffers
     - under 2% of the standard-cell area
     - Truss-LSE requirements, Targets; design review R10
     - ``check-hold-buffers``
   * - Outline, shape and starting utilization
     - 7 mm2 at most, 3:2 within 1%, 62% at the start
     - Truss-LSE requirements, Size and Floorplan and supply
     - ``check-utilization``
   * - Static IR per rail at 1.25 times the virus power
     - 2% of the supply
     - Truss-LSE requirements, Targets; design review R13
     - ``check-ir``
   * - VDD drop plus VSS rise at every clock-tree cell, at 1.25 times the virus power
     - 1.5% of the supply
     - Truss-LSE requirements, Targets; design review R13
     - ``check-ir``

``make checks`` runs all four, and ``make ir-maps`` draws the drop maps. The inputs are make variables:

.. list-table:: Variables
   :header-rows: 1

   * - Variable
     - Default
     - Meaning
   * - ``LAYOUT_DEF``
     - ``build/flow/6_final.def``
     - the layout to judge
   * - ``SIGNOFF_OUT``
     - ``build/signoff/full``
     - the folder of the whole sign-off run on that layout
   * - ``SYNTH_NETLIST``
     - ``build/synth/truss_lse.v``
     - the synthesized netlist, for the starting utilization
   * - ``CLOCK_CORNERS``
     - ``slow_1p08V_125C fast_1p32V_m40C``
     - corners of the clock check
   * - ``CLOCK_WIRES``
     - ``spef``
     - ``estimate`` times an unrouted layout on wires estimated from placement
   * - ``CHECK_DIR``, ``IR_MAP_DIR``
     - ``build/checks``, ``build/checks/ir_maps``
     - where the sessions, lists and pictures go

Every script compares the SHA-256 of ``LAYOUT_DEF`` with the inputs listed in the sign-off run's ``report.json``, and fails if the run judged another layout. The parasitics, power and IR files of a run therefore always belong to the layout that is judged. A run made with ``--only`` lists no layout among its inputs. For such a run the IR scripts accept the layout only if it is the DEF named in the run's ``layout/export.tcl`` and the file has not changed since the run.

Clock tree
----------

``scripts/check_clock_tree.py`` starts one OpenROAD session for each corner and mode (``func``, ``shift`` and ``mbist``), two at a time. Each session runs ``scripts/clock_tree.tcl``, which reads the DEF, the corner's standard-cell and SRAM Liberty, the mode's SDC from ``constraints/`` and the sign-off run's ``parasitics/CORNER.spef``, with clocks propagated. The kit has no -40 C view of the SRAMs, so the fast corner takes their ``fast_1p32V_m55C`` view. From the sign-off run the check needs only ``report.json`` and the SPEF files, so a run with ``--only slack`` serves as well as a whole one.

The sinks are found by walking each clock from its port through buffers, inverters and clock gates. Register clock pins, clock-gate ``CLK`` pins and every SRAM clock pin (``A_CLK``, ``A_BIST_CLK``, and ``B_CLK`` and ``B_BIST_CLK`` on the two-port macro) are sinks. The arrival of a sink is the latest arrival of its rising edge from the clock's edge at the port, with the SDC's 5% derates. In every case the check judges two figures for each clock:

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - Figure
     - Measured over
     - Limit
   * - Insertion delay
     - the latest arrival over all sinks
     - under 3.0 ns
   * - Skew
     - the latest minus the earliest arrival over the register and SRAM clock pins
     - under 0.6 ns

A clock that reaches any other pin, a register clock pin that the walk misses, an SRAM clock pin of the LEF that gets no clock, and a sink without an arrival are each a miss as well.

The case analysis of each mode decides which clock gates pass the clock. The walk asks the timer for the constant value, if any, on every cell's output and on each gate's ``GATE`` and ``SCE`` pins, and writes each gate down as open (an enable held at 1), gated (the enable follows the logic) or off (the output held constant). Sinks behind a cell whose output is held constant are marked off. They leave the judged set and are only counted. A sink marked off that still gets an arrival from the timer, or one left on that gets none, is a miss, so the walk and the timer must agree. On the layout of sign-off run 3 nothing is held off in any mode. In ``shift`` every gate is open, because ``scan_en`` drives ``SCE``, and in ``func`` and ``mbist`` all 65 gates are gated by their enables. The figures are therefore the same in all three modes. We checked the off path once by adding a case analysis of 0 on ``u_mbist.u_capture_gate.u_cell/GATE`` to a copy of ``func.sdc``. The 736 BIST capture registers behind that gate were marked off, the timer gave them no arrival, and the check passed on the other 9,917 sinks of ``clk_core``.

Note that a clock-gate ``CLK`` pin lies upstream of the registers behind the gate, so it arrives early by the depth of the gated branch. It is a node inside the tree rather than a leaf, so it is not judged against the skew limit. The skew over all sinks, gates included, and the skew over the registers alone are printed for information.

The SRAM clock pins are taken early on purpose to give the read path more time. That lead is useful skew and is not judged on its own. Sign-off's setup and hold at both corners judge what it trades, and the skew limit above counts it. The check prints it as a figure, the mean arrival over the clock's registers minus the earliest SRAM clock pin. Next to it stands the lead at which the skew would reach 0.6 ns, which is 0.6 ns less the latest register's distance above the mean. Every sink's arrival and state is written to ``CHECK_DIR/clock/CORNER.MODE.tsv``, the five latest and five earliest sinks and the four earliest SRAM pins of each case to ``worst_sinks.txt``, and the figures to ``figures.tsv``.

``make check-clock-tree-fault`` shows the check failing on two faulty copies of the sign-off folder, which are written to ``CHECK_DIR/clock_fault``. One has no parasitics, and in the other the slow corner's SPEF is cut off halfway and timed in ``func`` alone. It takes about 20 s.

Figures on the layout of sign-off run 3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The check of commit 816841d was run on ``build/snap/base/6_final.def`` (SHA-256 ``f8ee2542...``), the frozen layout of sign-off run 3, with the parasitics of a ``signoff run --only slack`` on the same DEF in ``build/signoff/base_slack``:

.. code-block:: text

   make check-clock-tree LAYOUT_DEF=build/snap/base/6_final.def SIGNOFF_OUT=build/signoff/base_slack

It took 3 minutes and ended with ``check_clock_tree: PASS (0 misses over 6 corner and mode cases)``. Every mode gives the same figures to the picosecond, so the table gives each corner once.

.. list-table:: Clock tree on the layout of sign-off run 3, every mode (ns)
   :header-rows: 1

   * - Corner
     - Clock
     - Insertion
     - Skew, register and SRAM pins
     - Skew, registers
     - SRAM lead on the register mean
     - Lead at 0.6 ns skew
   * - slow_1p08V_125C
     - clk_core
     - 2.505
     - 0.538
     - 0.443
     - 0.268
     - 0.330
   * - fast_1p32V_m40C
     - clk_core
     - 1.140
     - 0.290
     - 0.253
     - 0.134
     - 0.444
   * - slow_1p08V_125C
     - clk_pix
     - 0.819
     - 0.057
     - 0.057
     - no SRAM
     - 0.568
   * - fast_1p32V_m40C
     - clk_pix
     - 0.347
     - 0.022
     - 0.022
     - no SRAM
     - 0.588

``clk_core`` has 10,653 sinks (10,573 registers, 32 clock gates and 48 SRAM pins) and ``clk_pix`` 214 (181 registers and 33 gates). At the slow corner the register mean of ``clk_core`` is 2.235 ns. The earliest SRAM pins are the clock pins of banks 5 and 7 of the west group at 1.967 ns, and the latest sinks are band read-data registers (``u_band.bank_rdata[331]``) at 2.505 ns.

Hold buffers
------------

The repair step names every buffer that it inserts for hold ``hold<N>``, at the clock-tree stage, after global routing and in the routed ECO. This was read in the flow scripts and confirmed against the logs: the placement's repair reported 33 hold buffers and the clock-tree stage 656 more, and the DEFs of those stages hold exactly 33 and 689 cells of that name. The routed ECO's 4 took the count from 2,400 to 2,404. ``scripts/check_hold_buffers.py`` sums the LEF area of the cells of that name, and adds every delay cell (``sg13g2_dlygate*``) of another name, since only hold repair has a use for one. Some port buffers (``input<N>``) are delay cells in the final layout, and they are counted too. The sum is compared with the area of all standard cells, fill and decap cells left out. Our cell area must agree with the ``cell_area_um2`` of sign-off's placement check within 0.5%. A layout without standard cells is a miss.

Utilization
-----------

``scripts/check_utilization.py`` finds the regions of the Truss-LSE architecture's floorplan from the macros: the north strip of line buffers, the front-end band between the line buffers and the bank groups, the west and east bank groups with their pin and bus channels, the centre between the groups, and the south band under them. For each it gives the standard-cell density (cells by their centre, over the row area in the region) and the share of cells and SRAMs over the whole region.

Only three figures are limits: the die area of at most 7 mm2, the die's 3:2 shape with the long side east-west, and the starting utilization of 62%. The starting utilization is the synthesized netlist's cells, with every flop counted as its scan twin, plus the SRAMs, over the core as the floorplan draws it (the die less its 10 um margin), within 0.5 points. The final core utilization and the region densities are figures only. The architecture's south band of 765 um and its density of about 53% at the start are estimates, and the design review's failing case had 88% there after the tree and repair. Sign-off's core is the box of the rows, without the supply bands along the north and south edges, so our final utilization over that box must agree with sign-off's ``utilisation_pct`` within 0.5 points.

IR drop
-------

Sign-off's ``ir`` check computes the static drop of each supply net at the power of the virus run (mode ``func``, typical corner, 1.2 V), fed at the five block pins of each rail on TopMetal1, and leaves three files for each net in ``SIGNOFF_OUT/ir``:

.. list-table:: Sign-off's IR files
   :header-rows: 1

   * - File
     - Contents
   * - ``NET.voltage.csv``
     - ``Instance,Terminal,Layer,X location,Y location,Voltage``: one row for each supply pin of each instance, fill cells included, in um and V
   * - ``NET.current.csv``
     - one row for each grid segment: both end nodes as layer, x and y, and the current in A
   * - ``NET.log``
     - the analysis report, with the supply (0 V for VSS), the worst-case drop and the total power

``scripts/check_ir.py`` reads the power rail and the ground rail from the DEF's special nets, takes the worst VDD drop below the supply and the worst VSS rise above 0 V from the voltage files, and multiplies them by 1.25, since static drop scales with current. Each must stay under 2% of the supply (24 mV). The worst drop from the pins must agree with the log's within 0.05 mV. Under each rail the script lists its hot spots, the worst pins at least 100 um apart (``--worst`` and ``--apart`` change that). The clock-tree cells are found by walking the clocks from their ports, and from every net that the DEF marks ``USE CLOCK``, through buffers, inverters, delay cells and clock gates. For each one the VDD drop and the VSS rise at its own supply pins are added and scaled, and must stay under 1.5% (18 mV). A clock-tree cell without a supply pin in the files is a miss.

The virus power is the ``power_mw`` figure of sign-off's power check. A run made with ``--only ir,grid`` has no power check, and then the total power in the IR logs is taken. Both logs must give the same total.

``scripts/ir_map.py`` draws ``NET.png`` for each rail from the same files: the worst drop in every 8 um square at 1.25 times the power, on a colour scale from 0 to the 24 mV limit that is the same in every picture, so that maps from before and after a repair compare. Grey is where no pin lies (the SRAMs, the supply bands). The worst point is circled, and the worst rail and clock-tree figures are written above the map. ``IR_MAP_LABEL`` adds words to the title, such as ``before repair``.

Repair in the flow
~~~~~~~~~~~~~~~~~~

The flow cannot wait for sign-off, so its IR repair stage (``make ir``, between the clock tree and routing) makes drop files of its own with the same solver, from an estimate of the virus activity scaled to the virus power of sign-off run 3. They have the columns of ``NET.voltage.csv`` and lie in ``build/flow/reports``: ``4_ir_before_NET.csv`` and ``4_ir_after_NET.csv``, with the places that the stage repaired in ``4_ir_spots.rpt`` and its figures in ``4_ir.figures``. These are the flow's own estimate and never stand in for the check above, which judges only sign-off's files. runs/ir-repair.rst describes the stage and compares the two.

Equivalence
-----------

Two proofs compare the netlists with the RTL. Sign-off's ``equiv`` check compares the final netlist with the synthesized one and its ``rtl`` check compares the synthesized netlist with the RTL, register by register. Our own ``make equiv`` (``make eco-equiv`` for release 1.1, ``make shift-equiv`` for release 1.2) proves the routed netlist equal to the RTL of its release with the equivalence checker named in tools/README.rst. That proof does not pair registers. It proves every output and every SRAM input pin equal from any start state of the netlist, with the RTL in whatever start state serves, and compares the 23 macros at their pins. Only its exit status 0 passes.

Every one of these proofs holds ``scan_en`` (and our own also ``test_mode``) at 0, because the netlist's scan flops and chains have no counterpart in the RTL. In release 1.2 the 48 gates that hold the SRAM enables low in shift therefore reduce to their enable inputs in every proof, and a netlist without them would pass just as well. The gates are checked by the gate-level run ``make shift-hold-check`` instead (tests/gate/README.rst), which fails on the 1.1 netlist (``make shift-hold-check-fault``).

Sign-off's ``rtl`` check on the release 1.1 configuration passes with a note that it is not a full proof: 732 of its 36,281 compare points, among them bits of the band writer's ``store_addr``, rest on 64 random runs of 20,000 cycles with no difference, not on a proof (10,100 of 10,832 registers' next states are proved). ``make eco-equiv`` on the same 1.1 netlist ended EQUIVALENT. Since it proves every output and every SRAM input pin, and ``store_addr`` reaches the outputs only through the banks' address pins, the behaviour of those 732 registers as seen at the outputs and at the macro pins is proved in full by it, with ``scan_en`` and ``test_mode`` at 0. Their one-to-one match with RTL registers is not, because that proof leaves the registers unpaired.

Spare cells
-----------

From release 1.3 ``make check-spares`` reads the routed DEF (``SPARE_DEF``) and the spare stage's list, and fails on a spare with an input not tied low, an output connected, a cluster short of any of its cells, a tie cell with more than 8 loads, a spare flop whose clock net does not come from ``clk_core`` or that is on a chain, and a logic cell more than 250 um (Manhattan) from the centre of a complete cluster. It prints the cluster count, the spare cells by type and the worst distance with the cell that has it. Logic cells are every standard cell but buffers, delay cells, ties, antenna cells, fill and the spares.

From release 1.4 ``SPARE_USED`` names the spare cells that the metal-only change took (the build's ``used_spares.txt``, with the two flops under their new names and the tie cell that ties an input of the ``s_pix_tready`` cone). The clusters of the taken gates and flops are reported as used and left out of the reach, their other cells are still checked as spares, and a tie net may serve the taken cells. The same reach rule is what the ECO's plan meets when it picks its clusters (scripts/input_reset_edit.py).

The chain checks set the spare flops apart by their ``spare_`` prefix and still fail on any other flop off a chain: the floorplan and chain check on the DEF, and the scan flush's netlist reader. The clock-tree check reads each mode's SDC from ``CLOCK_SDC_DIR``, so that a release's check reads the shift constraints that its sign-off reads, and fails when the sign-off run's inputs do not hold that SDC.

Failing on a bad input
----------------------

Each script was run once on a bad input, with these results:

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - Script
     - Input
     - Result
   * - clock tree
     - sign-off folder without ``parasitics/*.spef`` (``make check-clock-tree-fault``)
     - ``no parasitics for slow_1p08V_125C``, exit 1
   * - clock tree
     - slow-corner SPEF cut off halfway (``make check-clock-tree-fault``)
     - ``timing session failed with exit 1``, with ``syntax error`` from the SPEF reader in the session's log, exit 1
   * - clock tree
     - DEF cut off at 15 MB, wires estimated
     - ``timing session failed with exit 1``, exit 1
   * - hold buffers
     - the same cut DEF
     - ``has no complete COMPONENTS section or ends early``, exit 1
   * - hold buffers
     - DEF with an empty COMPONENTS section
     - ``the layout holds no standard cells``, exit 1
   * - utilization
     - sign-off folder without ``report.json``
     - ``cannot read an input``, exit 1
   * - utilization
     - the clock-tree stage's DEF against the placed layout's sign-off run
     - ``judged another layout``, exit 1
   * - IR and IR map
     - ``VDD.voltage.csv`` cut off in the middle of a line
     - ``line 146116: 5 fields, not 6``, exit 1
   * - IR
     - the placed layout's sign-off run, whose power check found no routed net
     - ``cannot read an input: KeyError('power_mw')``, exit 1
   * - IR (``make check-ir-fault``)
     - a copy of the ``--only ir,grid`` run on the layout of sign-off run 3, with ``VDD.voltage.csv`` cut after 5,000,000 bytes
     - ``line 91632: 1 fields, not 6``, exit 1, so the target passes

   * - spare check (``make check-spares-fault``)
     - the 1.2 layout, which has no spares
     - ``the layout holds no spare cells`` and ``no complete spare cluster, so none of the 108650 logic cells is within 250 um of one``, exit 1
   * - spare check (``make check-spares-fault``)
     - the 1.3 layout without the two clusters of the ``west_upper`` pin channel
     - only ``logic cells lie more than 250 um from a complete cluster``, exit 1 (figures in runs/eco-spares.rst)
   * - spare check
     - the 1.3 layout of a first stage that took two leaves of ``clk_pix`` for the flops of cluster 67
     - ``spare flop spare_67_sdfrbpq_1 is not on the clk_core tree: the tree comes from port clk_pix``, exit 1
   * - floorplan and chains (``make check-floorplan-fault``)
     - the 1.3 layout with one design flop of chain 5 taken off it
     - ``1 scan flops besides the spares are on no chain``, exit 1
   * - scan flush reader (``make scan-flush-unchain-fault``)
     - the 1.3 netlist with the same flop taken off its chain
     - ``1 scan flops besides the spares are on no chain``, then ``SCAN FLUSH FAIL: the chains could not be traced``
   * - clock tree
     - the 1.2 sign-off run with the unpatched ``constraints/shift.sdc``
     - ``the sign-off run ... timed shift with another SDC``, exit 1

Last run
--------

The same checks, with the spare check and the fault runs of the spare and chain checks, ran on the 1.3 spare layout in the closing run of release 1.3 at ed042c8 (runs/eco-spares.rst): all passed but the timing agreement, which was OPEN on 5 lists until its script read the parasitics first and on the output ports' row after; clock tree ``clk_core`` insertion 2.638 ns slow and 1.148 ns fast, skew 0.495 and 0.223 ns; hold buffers 1.051%; routed utilization 69.1%; IR at 1.25 times the virus 0.685% (VDD), 0.649% (VSS) and 1.187% at the clock-tree cells. The same checks ran on the 1.2 ECO layout in the closing run of release 1.2 at c396095 (runs/eco-shift-hold.rst): the clock tree passed in every corner and mode (``clk_core`` insertion 2.636 ns slow and 1.147 ns fast, skew 0.495 and 0.223 ns), hold buffers are 1.073% of the cell area (2,062 cells), utilization passed, and IR passed at 1.25 times the virus's 81.98 mW (VDD 0.678%, VSS 0.643%, clock-tree cells 1.176%), at 1.25 times each BIST group's power (``make shift-groups``) and at 1.25 times each shift pattern's power (``make shift-patterns``, at most 0.480% per rail and 0.944% at clock-tree cells). The timing agreement's script stopped on a line of sign-off's timing facts longer than Python's CSV field limit, which the 1.2 shift constraints' bound from every register of a clock writes; after the limit was raised it ended OPEN on the output ports, as in 1.1. The same checks ran on the ECO layout in the closing run of release 1.1 at 4ce9597 (runs/closing-signoff-1.1.rst): the clock tree passed in every corner and mode (``clk_core`` insertion 2.636 ns slow and 1.147 ns fast, skew 0.495 and 0.224 ns), hold buffers are 1.073% of the cell area (2,063 cells), utilization passed, and IR passed at 1.25 times the virus's 81.95 mW (VDD 0.678%, VSS 0.642%, clock-tree cells 1.176%) and at 1.25 times each BIST group's power (``make bist-groups``). The figures below are those of release 1.0's closing run.

The figures below come from the closing sign-off run at commit 21b2688, a ``make signoff`` in a clean clone of the repository with an empty build folder (runs/closing-signoff.rst). After the whole sign-off had passed, the run called

.. code-block:: text

   make -k check-floorplan scan-flush reset-x checks timing-agreement ir-maps views SIGNOFF_OUT=build/signoff/full

The four scripts of this document judged the final layout ``build/flow/6_final.def`` (SHA-256 ``36e13110...``) against the sign-off run on that same DEF in ``build/signoff/full``. Sign-off computed 81.20 mW of virus power, so the IR figures are for 101.5 mW. Every check passed except the timing agreement, which is described at the end of this section.

.. list-table:: Clock tree, identical in func, shift and mbist (ns)
   :header-rows: 1

   * - Corner
     - Clock
     - Insertion
     - Skew, register and SRAM pins
     - Skew, registers
     - Skew, all sinks
     - SRAM lead on the register mean
     - Lead at 0.6 ns skew
   * - slow_1p08V_125C
     - clk_core
     - 2.582
     - 0.464
     - 0.348
     - 1.706
     - 0.274
     - 0.410
   * - fast_1p32V_m40C
     - clk_core
     - 1.133
     - 0.220
     - 0.181
     - 0.744
     - 0.118
     - 0.498
   * - slow_1p08V_125C
     - clk_pix
     - 0.762
     - 0.035
     - 0.035
     - 0.393
     - no SRAM
     - 0.584
   * - fast_1p32V_m40C
     - clk_pix
     - 0.323
     - 0.013
     - 0.013
     - 0.169
     - no SRAM
     - 0.595

The check ended with ``check_clock_tree: PASS (0 misses over 6 corner and mode cases)``. The three modes give the same figures to the picosecond, and no sink is held off in any of them. In ``shift`` all 65 clock gates are open, and in ``func`` and ``mbist`` they are gated by their enables. ``clk_core`` has 10,653 sinks (10,573 registers, 32 clock gates and 48 SRAM pins) and ``clk_pix`` 214 (181 registers and 33 gates).

At the slow corner the register mean of ``clk_core`` is 2.392 ns. The latest sinks are BIST data registers at the east bank group (``u_mbist.bank_data[431]`` at x = 2,598, y = 885 um, 2.582 ns), and the earliest SRAM pins are those of the two smoothed line buffers at 2.118 ns. The BIST capture gate (``u_mbist.u_capture_gate.u_cell/CLK``) arrives first of all sinks at 0.876 ns, 0.389 ns at the fast corner, and it sets the skew over all sinks, which is printed but not judged. The latest late arrival against the earliest early one over all sinks is 1.790 ns at the slow corner and 0.781 ns at the fast one.

.. list-table:: Hold buffers, utilization and IR
   :header-rows: 1

   * - Figure
     - Result
     - Limit
   * - Hold cells
     - 2,033 (1,704 named by repair, 329 other delay cells), 19,122 um2, 1.063% of 1,798,629 um2
     - under 2%
   * - Die
     - 2,826.7 x 1,893.8 um, 5.353 mm2, aspect 1.493
     - 7 mm2, 3:2
   * - Starting utilization
     - 61.9% (107,417 synthesized cells, over the drawn core of 5,259,176 um2)
     - 62%
   * - Core utilization
     - 68.1% over the rows' core (sign-off 68.1%), 65.8% over the drawn core
     - figure only
   * - VDD drop at 1.25 times the power
     - 8.07 mV (0.672%) at (1,622, 1,134) um, in the centre
     - 24 mV (2%)
   * - VSS rise at 1.25 times the power
     - 7.65 mV (0.638%) at (1,594, 1,138) um, in the centre
     - 24 mV (2%)
   * - VDD drop plus VSS rise at a clock-tree cell
     - 14.04 mV (1.170%) at ``clkbuf_8_90_0_clk_core_trunk031165`` (sg13g2_buf_8), (982, 1,088) um, over 3,940 cells
     - 18 mV (1.5%)

The hold cells are 1,517 sg13g2_buf_1, 44 sg13g2_buf_2, one sg13g2_buf_4, one sg13g2_buf_8 and 470 sg13g2_dlygate4sd3_1. Our standard-cell area is the same as that of sign-off's placement check. The utilization script gave each region of the floorplan these figures:

.. list-table:: Regions of the final layout
   :header-rows: 1

   * - Region
     - x (um)
     - y (um)
     - Standard-cell density
     - Cells and SRAMs over the region
   * - North strip
     - 10 to 2,817
     - 1,761 to 1,852
     - 51.6%
     - 94.4%
   * - Front-end band
     - 10 to 2,817
     - 1,579 to 1,761
     - 52.8%
     - 49.7%
   * - West bank group, with its channels
     - 10 to 853
     - 662 to 1,579
     - 55.2%
     - 89.3%
   * - Centre
     - 853 to 1,974
     - 662 to 1,579
     - 52.7%
     - 56.2%
   * - East bank group, with its channels
     - 1,974 to 2,817
     - 662 to 1,579
     - 53.3%
     - 89.0%
   * - South band
     - 10 to 2,817
     - 42 to 662
     - 54.3%
     - 53.9%

The south band is 620 um high, against the architecture's estimate of 765 um. Its density of 54.3% is close to the 53% estimated at the start and far from the 88% of the design review's failing case.

At sign-off's own power the worst VDD drop is 6.45 mV and the worst VSS rise 6.12 mV, which are sign-off's ``ir`` figures of 0.538% and 0.510% of the supply. The hot spots of both rails lie in the centre, around the through bus's second stage (``u_feed.stage2``, near x = 950 to 1,060 um) and a few buffers near x = 1,600 um. The worst clock-tree cell stands among the bus registers, and no clock-tree cell is over 18 mV. ``make ir-maps`` drew ``VDD.png`` and ``VSS.png`` in ``build/checks/ir_maps`` and ended with ``ir_map: PASS (2 pictures)``.

The floorplan check and the two gate-level runs (tests/gate/README.rst) passed as well:

.. list-table:: Floorplan, scan and reset
   :header-rows: 1
   :widths: 22 26 52

   * - Check
     - Input
     - Result
   * - Floorplan and scan targets (``make check-floorplan``)
     - placed layout ``build/flow/3_place.def``
     - ``check_floorplan: PASS (0 failures)``, die 2,826.7 x 1,893.8 um, core 2,806.6 x 1,871.1 um, 63.6% of the core in cells and SRAMs, 15 chains of 704 or 705 flops on ``clk_core`` and one of 181 flops on ``clk_pix``
   * - Scan flush (``make scan-flush``)
     - routed netlist ``build/flow/6_final.v``
     - ``SCAN FLUSH PASS: 16 chains, 10754 flops, 1538 shift cycles``, every chain as long as the netlist's
   * - Four-state reset (``make reset-x``)
     - routed netlist ``build/flow/6_final.v``
     - ``RESET X PASS: no control output unknown in 2000 core cycles after release``

In the reset run every control output was unknown before reset. Both resets were asserted at 40.37 ns and released at 200.37 ns (16 ``clk_pix`` cycles). After the release no sample of ``m_seg_tvalid``, ``m_seg_tlast``, ``s_pix_tready``, ``mbist_done``, ``mbist_fail``, ``feed_out``, the scan outputs or the SRAM enables and addresses was unknown, and neither was ``m_seg_tdata`` in its one sample with ``m_seg_tvalid`` high.

Timing agreement
~~~~~~~~~~~~~~~~

``make timing-agreement`` times each mode and corner of the final database in a session of the router on the flow's own SPEF files, and compares the 20 worst setup and the 20 worst hold endpoints of each sign-off list with those figures, within 25 ps. In ``make signoff`` the target failed before comparing anything, because make read the agreement rules before the check folder had a value, so the sessions tried to write to ``/agreement``. Commit 7fbc2d2 gives the rules their own defaults. The figures below come from the target run again by hand in the closing clone on the same layout, and ``build/checks/agreement/endpoints.csv`` holds every endpoint. Differences are the flow's slack less sign-off's, and ``func`` and ``mbist`` gave the same endpoints and figures, so they share their rows.

Each session reads the parasitics before the constraints and again after them, as sign-off does, because the port budgets take their reference register from the clock arrivals when the SDC is read. Until release 1.3 the sessions read the SDC first, on a layout without wires, and on the 1.3 layout that chose a register 32 ps later than sign-off's for the input ports, which showed as fast-corner hold apart by 32 ps. The output ports still differ (pending row ``timing_agreement``, 74 ps on the 1.3 layout).

.. list-table:: Flow against sign-off, worst 20 endpoints of each list
   :header-rows: 1

   * - Mode
     - Corner
     - Check
     - Worst slack at sign-off
     - Mean difference
     - Largest difference
   * - func and mbist
     - slow
     - setup
     - +0.224 ns
     - -0.8 ps
     - 2.4 ps
   * - func and mbist
     - slow
     - hold
     - +0.206 ns
     - +0.1 ps
     - 0.7 ps
   * - func and mbist
     - fast
     - setup
     - +2.672 ns
     - -53.7 ps
     - 54.7 ps, over
   * - func and mbist
     - fast
     - hold
     - +0.046 ns
     - +0.9 ps
     - 20.1 ps
   * - shift
     - slow
     - setup
     - +4.101 ns
     - 0.0 ps
     - 0.4 ps
   * - shift
     - slow
     - hold
     - +0.206 ns
     - +0.1 ps
     - 0.7 ps
   * - shift
     - fast
     - setup
     - +6.334 ns
     - 0.0 ps
     - 0.1 ps
   * - shift
     - fast
     - hold
     - +0.046 ns
     - +0.9 ps
     - 20.1 ps

The check fails, with 2 of its 12 lists over 25 ps. Every endpoint of the two fast setup lists is a ``feed_out`` output, and the flow reads them 52.9 to 54.7 ps worse than sign-off, with about 2.6 ns of slack on both sides. Port budgets count from a reference register that sign-off's SDC helper picks for the mean clock arrival, and the helper picks it by another rule in the router's timer than in OpenROAD. The 20.1 ps entry of the fast hold lists is also a port path, the scan flop ``u_walk.g_lane[1].u_fitter.residual_base[27]`` fed from ``scan_in[11]``, which the flow reads better than sign-off (+0.069 ns against +0.049 ns). Every other endpoint of the lists agrees within 2.4 ps. The miss stands in signoff/pending as ``timing_agreement``.

Earlier layouts
~~~~~~~~~~~~~~~

At commit bcee332 the checks judged the final layout of the first clock tree and route, with the whole sign-off run on it in ``build/signoff/full_r1`` (72.5 mW of virus power). Hold cells took 1.374% there, the core utilization was 66.8%, and the worst clock-tree cell saw 13.20 mV (1.100%) at 1.25 times the power. The clock check failed with 57 misses, on the skew over all sinks with the clock gates (1.598 ns at the slow corner and 0.704 ns at the fast one) and on 16 early SRAM clock pins, which the check judged at that time.

The scripts were first run on the placed layout of the flow at ecbd4a6. There the clock tree is not built, so with estimated wires the check gave 64.5 ns of insertion and failed as it should, the hold check found the 33 hold buffers of the placement's repair (0.016%), and utilization was 65.6% with a south band at 50.1%. Sign-off's power check finds no routed net in a placed layout, so no IR files exist for it. On the clock-tree stage's layout, with estimated wires, insertion was 3.070 ns at the slow corner, and hold cells took 0.456%.

Not checked
-----------

The clock check does not judge clock gates' enable timing, which sign-off's slack check covers, and it compares late arrivals only, so on-chip variation between early and late paths shows only in the printed spread. The IR check finds clock-tree cells by their structure from the clock ports, so a clock buffer left hanging off the tree would not be counted. The hold check relies on the repair's naming, and a hold buffer of a plain buffer master under another name would be missed. The IR limits are the block's own share: the chip's TopMetal2 grid above the taps adds to them, as the Truss-LSE integration notes say.
