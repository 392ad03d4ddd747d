Anchor FIFO position
====================

The first placement put the anchor FIFO's SRAM at the top of the centre column, under the front-end band, facing south. A global route of that placement (a trial session with the layer adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 above, not yet a stage of the flow) found the demand over the adjusted capacity on 5,463 gcell edges, by 13,307 tracks in all, though every edge still had free tracks. Most of it lay west of the FIFO, between it and the mouth of the west group's upper pin channel, at about x = 900 to 1,200 um and y = 1,200 to 1,500 um, where the lanes and the crossbar reach the four upper west banks.

The idea was that the FIFO there narrows the way from the lanes to the upper pin channels, so it was moved to the bottom of the centre column, level with the lowest bank row and facing north to the lanes. Nothing else changed.

.. list-table:: Same netlist and settings, slow corner, ideal clocks
   :header-rows: 1

   * - FIFO
     - Placed WNS (ns)
     - Congested edges
     - Tracks over adjusted capacity
     - WNS after global route (ns)
     - TNS after global route (ns)
   * - top of the centre, R0
     - +0.250
     - 5,463
     - 13,307
     - -0.52
     - -2.10
   * - bottom of the centre, MX
     - +0.334
     - 9,640
     - 23,458
     - -0.74
     - -28.97

With the FIFO low, the crowding moved down to the lower west pin channel and spread over the centre, and both the congestion and the slack after global route got worse. The FIFO stays at the top of the centre column.

Slack after global route is read on global-route parasitics before the clock tree, which reads some tenths of a nanosecond worse than after the tree. Detailed routing was not run, so whether the west channel mouth routes clean is still open.
