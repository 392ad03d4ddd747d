First whole sign-off runs
=========================

Three whole runs of ``signoff run signoff/truss_lse.toml`` judged the first routed layouts of the frozen RTL (872d566). Each judged a copy of the flow's final DEF and GDS (``-D final=...``), so that the flow could go on meanwhile. A run takes about 47 minutes on this machine, with the IHP extra rules left out as a release run of a block of this size does.

Run 1: every check but slack
----------------------------

The layout of first-route.rst (flow of a5a322f) passed every check of the design and the layout: bench, coverage, mutants, gate-level runs, equivalence, the RTL proof, crossings, structure, placement, macros, grid, antennas, routing, DRC, LVS, parasitics, corners, electrical, clocks, power and IR. Those checks failed only because their pending rows, written before the first layout, now listed nothing that failed. Setup missed at the slow corner in the functional and BIST modes.

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.30971 ns (at least 0), u_walk.u_scanner.mask[10]$_DFFE_PP0P_/Q
        to u_band.g_bank[8].u_bank.u_ram/A_ADDR[4]; 27 of 24069 endpoints miss, by 2.749 ns in all

The flow had read +0.049 ns on the same path. Sign-off's slow corner takes the extracted capacitance 12% higher than nominal (``*C_UNIT 1.12 PF`` in its SPEF), and a copy of the flow's own extraction with that unit gave -0.290 ns, within 20 ps of sign-off. The failing paths all end at bank address pins, from lane and scanner registers through the crossbar, and carry long wires across the centre. The global-route and routed repairs now keep 0.3 and 0.35 ns in hand for that difference.

Run 2: slack met, one port buffer lost
--------------------------------------

With the margins, the routed ECO ended at +0.297 ns on nominal wires and sign-off read +0.090 ns setup and +0.027 ns hold. One check failed:

.. code-block:: text

   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[14]

Setup repair had removed the buffer that scan stitching puts behind ``scan_in[14]``. The chains' port buffers are now marked dont_touch when they are created, and all 32 stay to the end.

A trial between runs 2 and 3 put one ``sg13g2_buf_1`` on the clock pins of each SRAM, since the own clock-tree check found 8 of the 23 SRAMs clocked up to 0.202 ns before the register mean, against 0.15 ns. The tree builder gives the SRAMs that lead because their read paths are the longest in the block. Clocked later, the SRAM inputs needed more hold padding (967 hold buffers at the tree stage against 708), and the bank address paths, which carry that padding, lost 0.18 ns: the scaled copy of the flow's extraction read -0.094 ns setup. The trial was not kept, and the SRAM lead stays open in signoff/pending. Whether the trial met the 0.15 ns limit was not measured.

Run 3
-----

Run 3 judged the layout with the port buffers kept (flow of db354e1). Every check passed but slack. The flow had read +0.327 ns with nominal capacitance, more than in run 2, yet sign-off found three bank address endpoints short:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.055402 ns (at least 0), u_walk.g_lane[5].u_lane.mask[1]$_DFFE_PP0P_/Q
        to u_band.g_bank[0].u_bank.u_ram/A_ADDR[4]; 3 of 24068 endpoints miss, by 0.08588 ns in all

These paths run from the lane registers through the crossbar to the far bank group, and they also carry the hold padding that the SRAM inputs need, up to 0.76 ns of it on one path. The margin of the routed repair covers the capacitance difference on average, but not on these paths, whose share of wire is larger. Run 3's record row in ``runs/signoff.csv`` failed only because the pending row for the record was still listed when it started. This layout is the best routed database so far, and the miss stays listed in signoff/pending.

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Setup (ns)
     - Hold (ns)
     - Failed checks
   * - 1
     - first-route.rst
     - -0.310
     - +0.028
     - slack
   * - 2
     - repair margins
     - +0.090
     - +0.027
     - electrical (scan_in[14] unbuffered)
   * - 3
     - scan port buffers kept
     - -0.055
     - +0.037
     - slack (3 endpoints, TNS -0.086 ns)

Own checks on the layouts
-------------------------

The power-virus IR maps of run 1 are ``ir-virus-vdd.png`` and ``ir-virus-vss.png`` here. They are the maps before any repair, and none was needed: at 1.25 times the virus power (90.7 mW from sign-off's 72.5 mW) the worst VDD drop is 10.37 mV (0.864%) and the worst VSS rise 7.79 mV (0.650%), against 2%, and the worst VDD drop plus VSS rise at a clock-tree cell is 13.20 mV (1.100%) against 1.5%. The worst drop is at the west end of the bus channel, where the rows between the bank pairs reach the TopMetal1 straps only at their ends, and not in the south corners that the plan's mesh estimate named.

.. list-table::
   :header-rows: 1

   * - Check (make target)
     - Run 1
     - Run 3
     - Limit
   * - Insertion delay, clk_core, slow and fast (check-clock-tree)
     - 2.453 and 1.088 ns
     - 2.505 and 1.140 ns
     - 3.0 ns
   * - Skew over register and SRAM clock pins, slow and fast
     - 0.397 and 0.210 ns
     - 0.538 and 0.290 ns
     - 0.6 ns
   * - Earliest SRAM clock pin against the register mean, slow
     - 0.202 ns early
     - 0.268 ns early
     - 0.15 ns
   * - Hold cells (check-hold-buffers)
     - 2,427 cells, 1.374% of cell area
     - 2,015 cells, 1.150%
     - 2%
   * - Starting utilization, south band density (check-utilization)
     - 61.9%, 51.4%
     - 61.9%, 51.8%
     - 62%
   * - IR per rail and at clock-tree cells at 1.25 times power (check-ir)
     - 0.864% VDD, 0.650% VSS, 1.100%
     - 0.828% VDD, 0.649% VSS, 1.093%
     - 2%, 1.5%

The clock gates' own clock pins reach 0.855 ns at the earliest, so the skew over all sinks with them is 1.598 ns. A gate's clock pin is a node inside the tree, early by the depth of its gated branch, so the skew limit is judged over the leaves.
