Choice of LANES
===============

The plan sets ``LANES`` within 2 to 7 to bring the first synthesized netlist's logic cells (buffers, delay cells and ties left out) nearest 105,000, provided that the reference model meets the walk-rate goal at that count. Trial synthesis (``make trial LANES=N``) ran on the RTL of commit 1fa8da5, with the band writer still being edited in the working tree.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Synthesized cells
     - Logic cells
     - Standard-cell area (um2)
     - Distance from 105,000
     - Model walk rate x 8 / ``LANES``
   * - 5
     - 91,059
     - 85,944
     - 1,235,389
     - -18.1%
     - 1.44
   * - 6
     - 106,846
     - 101,101
     - 1,432,191
     - -3.7%
     - 1.30
   * - 7
     - 124,258
     - 115,418
     - 1,644,423
     - +9.9%
     - 1.18

Six lanes come nearest, and the model meets the goal there with room (the walk rates are the plan's table, from the dense-texture frame). ``LANES`` stays at 6. A lane with its fitter costs 14,300 to 15,200 logic cells, more than the plan's 10,800, because the crossbar and the lanes came in at about 14,600 and 3,300 cells against estimates of 9,000 and 1,800. At commit 76ecd6c the count is 101,817. Two and three lanes were not synthesized, since they lie further from the goal than five.
