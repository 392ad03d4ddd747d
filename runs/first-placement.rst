First placement
===============

This was the first run of the whole block through synthesis, floorplan and placement, at ``LANES`` = 6. The RTL was that of commit ffcf02b, with the band buffer, band writer, frame control and front end still being edited in the working tree, so the figures will move a little with the finished units.

Synthesis
---------

Synthesis gave 106,610 cells, 101,076 of them logic cells (buffers, delay cells and ties left out), and 1,427,929 um2 of standard cells, with 10,683 registers. Its own layout estimate met 7.692 ns with 0.21 ns to spare. The 49 registers with an asynchronous set are stored inverted on the kit's clear-only flops, since the only flop with a set pin is a scan flop that synthesis does not map to.

With the scan twins counted, the cells take 1,588,262 um2 and the core comes out at 2,801.8 x 1,871.1 um, a die of 2,821.9 x 1,893.8 um (5.34 mm2). All 10,683 flops were swapped to scan flops, and 34 clock-gate test enables were moved onto ``scan_en``. The chains hold 700 flops each on ``clk_core`` (chains 0 to 14) and 181 on ``clk_pix`` (chain 15).

Plain placement
---------------

Global placement with timing, design repair and legal placement alone left the block 1.65 ns short:

::

    Startpoint: u_walk.g_lane[3].u_lane.neighbour_in_half[1]$_DFFE_PP0P_
    Endpoint:   u_walk.g_lane[3].u_lane.mask[5]$_DFFE_PP0P_
         3    0.17    1.04    1.01    1.01 ^ .../neighbour_in_half[1]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
         1    0.19    1.27    1.13    2.94 ^ _104537_/Y (sg13g2_a21oi_2)
         1    0.07    1.38    1.33    7.29 ^ _187803_/Y (sg13g2_a221oi_1)
                                    -1.65   slack (VIOLATED)

The worst paths, in the lanes and from the lanes through the crossbar to the bank addresses, had gates of the smallest size driving 0.07 to 0.19 pF with slews over 1 ns. The logic itself fits the period. What was missing was sizing and buffering against the placed wires, which the flow leaves to the clock-tree stage by default.

Setup repair at placement
-------------------------

With ``repair_timing -setup`` after the design repair, the worst slack rose to +0.026 ns. The worst paths were then the SRAM read paths and the crossbar's return to the anchor scanner. A read path looked like this, with the register some 600 um from its bank, since global placement had pulled it towards the crossbar that reads it:

::

    u_band.g_bank[14].u_bank.u_ram/A_DOUT[20]   6.77   (clock to output, 5% derate)
    rebuffer27137/Y (sg13g2_inv_8)               6.86
    rebuffer27138/Y (sg13g2_inv_8)               7.02
    u_band.bank_rdata[468]$_DFF_PP0_/D           7.07   slack 0.04

Read registers beside their SRAM
--------------------------------

The plan wants SRAM read data registered within 60 um of the pins. Every flop that takes an SRAM output on D, directly or through buffers, is now set beside its pin in the pin channel and held fixed through global placement, then released for legal placement (751 flops, the BIST compare registers included). The read paths gained 0.25 ns, and the worst path of the block moved to a reset recovery path into a fitter.

.. list-table:: Placed timing, functional mode, slow corner, ideal clocks
   :header-rows: 1

   * - Run
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Cell area (um2)
     - Worst path
   * - plain
     - -1.646
     - -24.656
     - -0.460
     - 1,671,948
     - lane 3, neighbour flag to mask
   * - setup repair
     - +0.026
     - 0
     - -0.467
     - 1,662,727
     - crossbar return to anchor scanner
   * - setup repair, read registers placed
     - +0.250
     - 0
     - -0.479
     - 1,661,952
     - reset release to a fitter register (recovery)

In the last run the worst setup paths by unit were the fitter reset recovery (+0.25 ns), the bank read paths (+0.41 ns), the BIST compare and anchor FIFO reads (+0.42 ns) and the fitters' products (+0.42 ns). The target at placement was -0.38 ns. The early sign-off (``--early`` on this placed DEF) passed lock, sdc, constrained and exceptions in all three modes. The floorplan check passed.

Not checked here
----------------

The clocks are ideal, so the early macro leaves of the plan and the real skew are not in these figures, and the hold figures mean little before the tree. The hold misses are on SRAM inputs, as the plan expects. No routing was run, so congestion in the pin and bus channels is unknown. The crossings, structure and equivalence checks were not run on this netlist.
