Anchor FIFO position
====================

The first placement put the anchor FIFO's SRAM at the top of the centre column, under the front-end band, facing south. A global route of that placement (a trial session with the layer adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 above, not yet a stage of the flow) found the demand over the adjusted capacity on 10,333 gcell edges, by 18,527 tracks in all, though every edge still had free tracks. Most of it lay beside the FIFO, between it and the mouths of the upper pin channels of both groups, at about y = 1,200 to 1,500 um, where the lanes and the crossbar reach the upper banks.

The idea was that the FIFO there narrows the way from the lanes to the upper pin channels, so it was moved to the bottom of the centre column, level with the lowest bank row and facing north to the lanes. Nothing else changed. Both runs used the same netlist (RTL of commit 1fa8da5 with the band writer still being edited, 101,101 logic cells) and the same die of 2,823.8 x 1,893.8 um.

.. list-table:: Slow corner, ideal clocks
   :header-rows: 1

   * - FIFO
     - Placed WNS (ns)
     - Congested edges
     - Tracks over adjusted capacity
     - WNS after global route (ns)
     - TNS after global route (ns)
   * - top of the centre, R0
     - +0.154
     - 10,333
     - 18,527
     - -0.50
     - -5.09
   * - bottom of the centre, MX
     - +0.334
     - 9,640
     - 23,458
     - -0.74
     - -28.97

With the FIFO low, the crowding moved down to the lower west pin channel and grew, and the slack after global route got worse, though the placed slack was better. The FIFO stays at the top of the centre column.

Slack after global route is read on global-route parasitics before the clock tree, which reads some tenths of a nanosecond worse than after the tree. Detailed routing was not run, so whether the channel mouths route clean is still open.
