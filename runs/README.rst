Runs
====

``runs.csv`` lists the runs of the flow that decided something, with a record of each in this folder. Slack is taken at the slow corner (slow_1p08V_125C) in the functional mode, with the 5% derate and 0.23 ns of setup uncertainty of the constraints. Until the clock tree is built, clocks are ideal and wires are estimated from the placement, so hold figures before the tree mean little. Overflow and the DRC count come from global and detailed routing and read "not run" until those steps exist. Area is the standard-cell area without the SRAMs, scan flops and repair buffers included once placed.

.. list-table::
   :header-rows: 1

   * - Record
     - What it decided
   * - ``first-placement.rst``
     - First synthesis and placement of the whole block. Setup repair runs at placement, and the SRAM read registers are placed beside their pins before global placement.
   * - ``floorplan-check-fault.rst``
     - The floorplan check fails on a placed design with one bank turned by 90 degrees.
   * - ``anchor-fifo-position.rst``
     - The anchor FIFO stays at the top of the centre column, since moving it to the bottom made the global route more crowded and slower.
   * - ``mutant-reader.rst``
     - The testbench failed on the netlist that the mutant check reads, because of five writes at computed places. They now use fixed places, and the mutant check passes.
   * - ``lanes-choice.rst``
     - ``LANES`` stays at 6, whose logic cell count comes nearest 105,000.
   * - ``first-route.rst``
     - The clock tree is built from the ports with the hand-built trunk kept, and the north and south pins are spread, so that the block routes with no router DRC violation.
   * - ``first-signoff.rst``
     - The first whole sign-off runs. Repairs keep margin for sign-off's slow capacitance, the scan port buffers are kept, and a later clock for the SRAMs was tried and dropped. Holds the IR maps of the virus run (``ir-virus-vdd.png``, ``ir-virus-vss.png``).
   * - ``closing-signoff.rst``
     - The closing run, ``make signoff`` from a clean clone at 21b2688: SIGNOFF PASS, every own check passing but the timing agreement at the output ports, and memory BIST on the final netlist.
   * - ``closure-setup.rst``
     - The flow times every stage with sign-off's corner parasitics and repairs the routed layout on OpenROAD's extraction, and the bank store registers carry their hold delay ahead of the muxes. Setup into the bank addresses is met.
   * - ``ir-repair.rst``
     - The IR repair stage between the clock tree and routing: local straps with via arrays to the SRAM grids and spread clock buffers, and the before and after maps of both rails (``ir-virus-*-before.png``, ``ir-virus-*-after.png``).
   * - ``power-virus.rst``
     - The power virus is walked at scan interval 1, which gave the most power of three attempts (80.47 mW). The memory BIST run draws more (138.67 mW).
   * - ``rtl-freeze.rst``
     - The RTL is frozen at 872d566.
   * - ``eco-bist-groups.rst``
     - Release 1.1's BIST groups ECO on the routed 1.0 database: the stage, the trials that set its placement and clock rules, and its figures.
   * - ``bist-groups-power.rst``
     - Power and IR of each BIST group's window on the four-group ECO layout, with the maps before and after (``ir-bist-*-before.png``, ``ir-bist-*-after.png``). The worst group was 3.8% under the virus, so release 1.1 went to five groups. The five-group figures are in ``closing-signoff-1.1.rst``.
   * - ``closing-signoff-1.1.rst``
     - The closing run of release 1.1: SIGNOFF PASS on the ECO configuration, every BIST group under the virus and within the IR targets, and every own check passing but the views' SPEF net count.
   * - ``eco-shift-hold.rst``
     - Release 1.2's shift hold ECO on the routed 1.1 database: the stage, the slack of the SRAM inputs before and after, the timing of ``scan_en``, shift power and IR before and after with the 0101 maps (``ir-shift-*-before.png``, ``ir-shift-*-after.png``), the equivalence reference, and the closing run: SIGNOFF PASS, every shift pattern and BIST group under the virus.

   * - ``eco-spares.rst``
     - Release 1.3's spare cells on the routed 1.2 database: the plan's counts and the distance rule, the clock leaves of the spare flops, why the held-wiring route failed and the incremental route stands in, every endpoint that lost more than 10 ps traced to the wire that moved, the trace of release 1.2's loss at bank 14's ``A_ADDR[6]``, and the closing run.
   * - ``eco-input-reset.rst``
     - Release 1.4's metal-only change of the pixel FIFO under resets on the routed 1.3.1 database: the three faults, the change in gates and its proof, the choice of spare clusters by reach, the routing trials and their slack, and the closing and release runs.

``signoff.csv`` holds the figures that the whole sign-off run writes with ``--record``: the rows named ``truss_lse`` come from the 1.0 closing run (closing-signoff.rst), those named ``truss_lse_bist_groups`` from the 1.1 closing run (closing-signoff-1.1.rst), those named ``truss_lse_shift_hold`` from the 1.2 closing run (eco-shift-hold.rst), those named ``truss_lse_spares`` from the 1.3.1 closing run (eco-spares.rst), and those named ``truss_lse_input_reset`` from the 1.4 closing run (eco-input-reset.rst). ``final.png`` is the routed layout of release 1.4, with a red box round each spare cluster.
