First clock tree and route
==========================

These runs took the placed block at 946016d (the RTL is unchanged since) through the clock tree, routing and the routed ECO to a merged GDS, with the flow of commits d49ee46 to a5a322f and 8 threads. Timing is at the slow corner in the functional mode, with both corners loaded for hold.

Clock tree
----------

The first tree was built with the trunk in place and the tree builder given the root net and the 65 gated nets as its list. Built that way, the branches behind the clock gates were not balanced against the rest: the registers behind the BIST capture gate were clocked at 3.31 ns and the band's read registers at 1.61 ns. Hold then missed by 1.10 ns on scan paths between the two (``u_mbist.bank_data[289]/SCD``), and hold repair needed 3,467 buffers (1.4% of area).

.. code-block:: text

   [INFO CTS-0901]  Latency 975.3 - 1235.7 ps, skew 260.4 ps          (root net only)
      3.31 source latency u_mbist.bank_data[342]$_DFF_PP0_/CLK ^
     -1.61 target latency u_band.bank_rdata[337]$_DFF_PP0_/CLK ^

The tree is now built from the clock ports, with the three trunk buffers kept under dont_touch. The builder then follows the trunk, builds from the root at the centre, and balances the gated branches with the rest. The trunk buffers stayed where they were placed (x = 1,410 to 1,421 um at y = 42, 476 and 949 um).

.. code-block:: text

   [INFO CTS-0901]  Latency 1893.8 - 2137.3 ps, skew 243.5 ps   (clk_core, 10,621 sinks)
   [INFO CTS-0901]  Latency 723.6 - 769.2 ps, skew 45.6 ps      (clk_pix, 181 sinks)

These are the tree builder's figures on estimated wires. Skew and insertion over every sink on the routed layout, macro pins included, are for the project's clock-tree script.

Routing
-------

The first detailed route ended with 12 Metal3 spacing faults that it could not clear, all at the south edge between neighbouring ``m_seg_tdata`` pins. The pin placer had put the segment pins on adjacent Metal2 tracks next to their registers, and the router could not enter them without Metal3 jogs that touched. The north and south pins are now spread evenly over their stretch of the edge, on Metal2 and Metal4 in turn, and split around the clock pins. The next route was clean.

Global routing leaves 4,474 gcell edges over the adjusted capacity by 7,675 tracks, but every one of them has free tracks, so nothing overflows the real capacity. The crowded edges are at the inner side of the west bank group (x = 820 to 835 um), where the band's read data leave for the crossbar.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Router DRC
   * - Clock tree (estimated wires)
     - +0.270
     - 0
     - +0.100
     - not run
   * - Global route, after repair
     - -0.513
     - -16.79
     - +0.006
     - not run
   * - Detailed route (extracted)
     - -0.152
     - -0.62
     - +0.012
     - 0
   * - Routed ECO, final
     - +0.049
     - 0
     - +0.056
     - 0

The routed ECO resized 19 cells and added 4 hold buffers in one round. Antenna repair added 24 diodes on global routes, and the final check finds no antenna, wiring or unrouted-net fault. Standard-cell area is 1,735,236 um2 in 124,514 cells, with taps and clock buffers and without fillers. Hold repair added 751 buffers at the tree stage (against 3,467 with the first tree) and about 2,370 over all stages. The whole flow from synthesis to GDS takes about 25 minutes at 8 threads, and a second run gave the same DEF.

These are the flow's own figures. The sign-off run on this layout is recorded separately.
