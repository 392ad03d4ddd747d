Truss-LSE plan
==============

Truss-LSE finds straight line segments in grey-scale video. Pixels arrive on an 8-bit AXI4-Stream in the ``clk_pix`` domain and cross into ``clk_core`` through a small asynchronous FIFO. A front end smooths and differentiates them with six line buffers and writes one 10-bit entry per pixel (magnitude, direction and a used flag) into a band buffer of sixteen SRAM banks that holds 32 rows. While one 16-row half of the band fills, the other half is scanned for anchors, and ``LANES`` walk lanes follow the gradient ridge from each anchor, mark the pixels they take and feed one line fitter each. Segments leave on a 64-bit AXI4-Stream, and every frame ends with a trailer word. A 144-bit bus of a neighbouring block crosses the block from west to east through two register stages.

The block is one flat level, ``truss_lse``, built in IHP SG13G2 at 130 MHz with 23 kit SRAMs and about 105,000 cells. What the ports show, cycle by cycle wherever the result depends on it, is fixed in the Truss-LSE interface specification, and this plan follows it. Here we describe the units behind it, the floorplan and clocking, and the budgets that the flow has to meet. Every target named below is the specification's, as locked in the sign-off configuration.

Units and data flow
-------------------

Data flows north to south. The pixel stream enters at the centre of the north edge, the front end and its line buffers sit along that edge, the band buffer and the walk engine fill the middle, and the fitters and the segment output sit in the south band above the segment pins. Each unit is one module in its own file. ``LANES`` in ``truss_pkg`` is the sizing parameter, and a walk lane and a line fitter are instantiated for each lane.

.. list-table:: Units
   :header-rows: 1
   :widths: 14 18 12 40 8 8

   * - Unit
     - Module
     - Clock
     - Job
     - Cells (estimate)
     - Cells (measured)
   * - Pixel FIFO
     - ``pix_fifo``
     - ``clk_pix``, ``clk_core``
     - 16 entries of 10 bits, Gray pointers, the stop handshake between its sides under a reset of either, and the emptying of the FIFO after a pixel reset
     - 600
     - to be measured at first synthesis
   * - Stream control
     - ``frame_control``
     - ``clk_core``
     - splits configuration packets from pixels, accepts only a complete eight-beat packet, counts lines to the frame height, drops beats after a reset up to the next packet
     - 1,500
     - to be measured at first synthesis
   * - Front end
     - ``front_end``, ``gauss5``, ``sobel3``
     - ``clk_core``
     - 5x5 Gaussian from four raw line buffers, Sobel from two smoothed ones, magnitude, direction and threshold, clamped rows at both frame ends
     - 7,000
     - to be measured at first synthesis
   * - Band buffer
     - ``band_buffer``, ``band_writer``
     - ``clk_core``
     - sixteen banks, the store of the filling half in its reserved slot (up to 16 entries waiting), the configuration tagged on each half
     - 2,500
     - to be measured at first synthesis
   * - Walk control
     - ``walk_control``
     - ``clk_core``
     - walk cycle count, reserved bank, lane order, start and end of a half's walk, freeze, trailer counts
     - 1,000
     - to be measured at first synthesis
   * - Anchor scanner
     - ``anchor_scanner``
     - ``clk_core``
     - five-bank read of every scan-grid position, anchor test, queue limit
     - 2,000
     - to be measured at first synthesis
   * - Anchor queue
     - ``anchor_fifo``
     - ``clk_core``
     - control of the two-port 512x16 SRAM, oldest anchor to the lowest idle lane
     - 500
     - to be measured at first synthesis
   * - Bank crossbar
     - ``bank_crossbar``
     - ``clk_core``
     - one priority order for all clients, whole-step grants, request crossbar to 16 banks and return crossbar to the clients
     - 9,000
     - to be measured at first synthesis
   * - Walk lane
     - ``walk_lane``
     - ``clk_core``
     - one walk at a time in both directions, pick list, claims and choice
     - 1,800 each
     - to be measured at first synthesis
   * - Line fitter
     - ``line_fitter``
     - ``clk_core``
     - running sums, fit test, segment ends, merge at the anchor
     - 9,000 each
     - to be measured at first synthesis
   * - Walk engine
     - ``walk_engine``
     - ``clk_core``
     - holds the scanner, queue, crossbar, lanes, fitters and walk control
     - none of its own
     -
   * - Segment output
     - ``segment_output``
     - ``clk_core``
     - collects segment words, output FIFO, frame trailer, zero trailer after a core reset, freeze request
     - 3,000
     - to be measured at first synthesis
   * - Memory BIST
     - ``mbist_controller``
     - ``clk_core``
     - March C- over all 23 macros through their BIST ports, in four groups from release 1.1
     - 3,000
     - to be measured at first synthesis
   * - Through bus
     - ``feed_pipe``
     - ``clk_core``
     - two 144-bit stages without reset
     - 600
     - to be measured at first synthesis
   * - Wrappers
     - ``sram_256x32``, ``sram_512x32``, ``sram_2p_512x16``, ``clock_gate``, ``sync_cell``, ``reset_sync``
     - both
     - kit macros and cells behind one interface each
     - few
     -

At six lanes the estimates add up to about 95,500 cells, and each further lane adds about 10,800, so seven lanes come to about 106,300. These are estimates and the choice is made on the first synthesized netlist. Its cell count with buffers and ties left out (the figure that sign-off calls ``logic_cells``) is compared with 105,000, and ``LANES`` is set within 2 to 7 to come nearest, provided that the reference model still meets the walk-rate goal at that count. If the count still misses by more than a tenth, the planned size in this plan is corrected. Logic is never added to reach a size.

The line fitter is the largest unit and is written first. It keeps ``n``, ``Su``, ``Sv``, ``Suu`` and ``Suv`` relative to the segment's origin and tests each pixel with the division-free test of the Truss-LSE interface specification (Fitting). Segments carry their first and last pixels, so there is no endpoint projection and no divider. A walk never leaves its 16-row half, so a horizontal fit has ``|v| <= 15`` and at most 640 pixels with distinct ``u`` between -639 and 639. A vertical fit has at most 16 pixels. The horizontal case therefore sets the widths, and loose bounds are:

.. list-table:: Fitter widths (bounds from the walk geometry)
   :header-rows: 1

   * - Quantity
     - Largest magnitude
     - Bits, sign included
   * - ``n``
     - 640
     - 10 (unsigned)
   * - ``Su``
     - 204,480
     - 19
   * - ``Suu``
     - 152,610,240
     - 28 (unsigned)
   * - ``Suv``
     - 4,603,200
     - 24
   * - ``D``
     - 9.77e10
     - 37 (unsigned)
   * - ``e``
     - 7.01e12
     - 44
   * - ``fit_error x D``, ``4|e|``
     - 2.8e13
     - 45 (unsigned)

A fitter accepts one pixel every four cycles, which is the fastest a lane can walk, so the products can share one multiplier over the four cycles.

Walk engine
-----------

The walk engine follows the schedule of the Truss-LSE interface specification (Walk engine) exactly, because the testbench compares every frame's segment words and trailer with the reference model's. The segment words are compared as a set, since their order within a frame is free, and the trailer's counts exactly. In short, the entry of ``(x, r)`` lies in bank ``(x + 3r) mod 16``, so a pixel and its three forward neighbours fall in four different banks in every direction, and a scan-grid pixel and its four neighbours fall in five. Bank ``5c mod 16`` is reserved for the store in walk cycle ``c``, a step of 5 so that the reserved bank does not travel with the scanner. Requests are granted whole in one priority order that rotates among the lanes with the walk cycle, and the scanner goes last unless the anchor queue is low. A step granted in walk cycle ``c`` has its data in ``c + 3`` and the lane's next request in ``c + 4``. Walk cycles restart at 0 when a half's walk starts and stop while the engine is frozen, so the bank slot and the lane order depend only on the walk cycle and never on when pixels arrived or when segments were taken.

Sizing
~~~~~~

A lane takes at most one pixel per four-cycle step, so ``LANES`` lanes can walk at most ``LANES/4`` pixels a cycle. The goal is half of that, ``LANES/8`` edge pixels per walk cycle on the 48-line dense-texture frame, which leaves room for refused and repeated requests, anchor dispatch and the scanner. A model of the arbiters alone (saturated lanes, store slot taken) gave about 1.25 steps a cycle at six lanes and 1.39 at seven, against goals of 0.75 and 0.875. That is an early estimate without anchor dispatch or the scanner. The figures that decide ``LANES`` come from the reference model on the dense-texture frame.

The walk must also keep pace with the store. Filling a half takes 16 x 640 = 10,240 pixels, which at the full pixel rate of 100 MHz is 102.4 us or 13,312 core cycles. At the goal rate of six lanes (0.75) a half can hold up to 0.75 x 13,312 = 9,984 edge pixels before its walk outlasts the next half's store. A dense half of about 4,000 edge pixels (estimate) takes about 5,300 walk cycles. The power virus scans every pixel, and its walk takes 12,800 to 13,300 walk cycles a half, about the store's time. Where a walk does outlast the store, ``s_pix_tready`` slows the source, which is allowed because no result depends on it.

The dense-texture frame is the reference model's ``dense`` case (``tests/cases/dense.beats``), 48 lines of plates, boxes, bars, wires and holes at random places, angles and grey levels over an uneven background, with a little sensor noise. It is walked with ``grad_threshold`` 6, ``anchor_threshold`` 2, ``scan_interval`` 4, ``fit_error`` 4 and ``min_length`` 10. About 70% of its pixels are edge pixels, because the Gaussian widens every edge, and the walks take about 6,000 of them, 1,200 to 2,500 a half.

.. list-table:: Walk rate of the reference model on the dense-texture frame
   :header-rows: 1

   * - ``LANES``
     - Goal (``LANES/8``)
     - Edge pixels walked
     - Walk cycles
     - Model walk rate
     - Walk rate x 8 / ``LANES``
   * - 2
     - 0.250
     - 5,539
     - 12,498
     - 0.443
     - 1.77
   * - 3
     - 0.375
     - 5,837
     - 9,146
     - 0.638
     - 1.70
   * - 4
     - 0.500
     - 5,915
     - 7,308
     - 0.809
     - 1.62
   * - 5
     - 0.625
     - 5,856
     - 6,509
     - 0.900
     - 1.44
   * - 6
     - 0.750
     - 6,027
     - 6,194
     - 0.973
     - 1.30
   * - 7
     - 0.875
     - 6,175
     - 5,958
     - 1.036
     - 1.18

Every count from two to seven lanes meets the goal on this frame, so the walk rate does not limit ``LANES``. The pixel count changes a little with ``LANES`` because the order in which walks reach a ridge decides which flank pixels they take.

The rate depends more on ``scan_interval`` than on the lanes, because the scanner needs at least one walk cycle for each grid position. At six lanes the same frame gives 0.359 at ``scan_interval`` 1, where the scan alone takes 10,240 walk cycles a half, 0.730 at 2, 0.936 at 3 and 1.023 at 5. The goal holds for a scan interval of 3 or more on this frame.

The power virus is a 48-line frame of pixels that are 0 or 255 at random, walked with ``grad_threshold`` 1, ``anchor_threshold`` 0, ``scan_interval`` 1, ``fit_error`` 2 and ``min_length`` 3. Nearly every pixel is an edge pixel, and with a scan interval of 1 every pixel is also a grid pixel. The scanner reads five banks for each of the 10,240 pixels of a half and needs at least that many walk cycles, so a half takes 12,800 to 13,300 walk cycles and the walk engine is active for about two thirds of the frame. Each bank is enabled in about a third of the frame's cycles, twice as often as with an interval of 3. Only 37% of the grid pixels of a freshly stored half pass the anchor test, because an anchor must be a maximum of the gradient across its edge, and on random noise only about a third of the pixels are. Walks mark most pixels before the scanner reaches them, so 8.8% of the grid pixels are pushed. The lanes are busy in 76% of the walk cycles and the crossbar grants 0.67 steps a cycle, because the scanner goes first whenever the anchor queue runs low. An interval of 3 pushes 20% of its grid and keeps the lanes busy in 99% of the walk cycles, and a noise grain of 4 pixels on a grid of 4 pushes 28%, but both give less power, since the walk engine then idles for two thirds of the frame or more (runs/power-virus.rst).

The logic cell count of each ``LANES`` at first synthesis is recorded in the run records, and the choice is made there.

The rate is the trailer's edge pixels walked divided by its walk cycles, over the whole frame. The testbench's dense run prints the same figure for the RTL, and sign-off holds it to the goal ``walk_rate_per_lane`` of at least 1.0.

Memories
--------

.. list-table:: SRAM macros
   :header-rows: 1
   :widths: 6 14 24 14 10 20 12

   * - Count
     - Wrapper, parent
     - Kit macro
     - Size (um)
     - Area (mm2)
     - Use
     - Words used
   * - 6
     - ``sram_256x32`` in ``front_end``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 416.64 x 118.78
     - 0.0495 each
     - four raw and two smoothed lines, four 8-bit pixels a word
     - 160 of 256
   * - 16
     - ``sram_512x32`` in ``band_buffer``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 416.64 x 191.34
     - 0.0797 each
     - band buffer, three 10-bit entries a word, both halves in every bank
     - 428 of 512
   * - 1
     - ``sram_2p_512x16`` in ``anchor_fifo``
     - RM_IHPSG13_2P_512x16_c2_bm_bist
     - 402.61 x 219.77
     - 0.0885
     - anchor queue, ``x`` (10 bits), ``r`` (4) and ``dir`` (1)
     - 512 of 512

The sizes are the SIZE lines of the kit's LEF views of these three macros. The total is

    6 x 416.64 x 118.78 + 16 x 416.64 x 191.34 + 402.61 x 219.77
    = 296,931 + 1,275,518 + 88,482 um2 = 1.661 mm2.

The requirement's figure of about 2.8 mm2 for the macros was an estimate, and we use the LEF figure everywhere below.

A line is 640 pixels, so a line buffer uses 640 / 4 = 160 words. A half has 16 x 640 = 10,240 entries, spread evenly over the sixteen banks, which is 640 entries a bank. At three entries a word that is 214 words a half, and 428 for both halves. A mark writes the used flag alone under the bit mask, and the store writes one entry under the bit mask, so neither needs a read first. The anchor queue holds the specification's 512 anchors.

Each wrapper ties ``A_DLY`` (and ``B_DLY``) high, as the kit's datasheet recommends, and brings out the BIST port. ``A_CLK`` and ``A_BIST_CLK`` of a macro are on one net, because the kit's Liberty times ``A_DOUT`` from ``A_CLK`` only, and a BIST read clocked by ``A_BIST_CLK`` alone would go untimed in the ``mbist`` mode.

Clocks, resets and modes
------------------------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Pin
     - Period
     - Drives
   * - ``clk_core``
     - south edge, centre
     - 7.692 ns (130 MHz)
     - everything except the pixel FIFO's write side
   * - ``clk_pix``
     - north edge, centre
     - 10.0 ns (100 MHz), asynchronous to ``clk_core``
     - the pixel FIFO's write side and its reset synchronizer

Only the pixel FIFO crosses between the clocks. Its Gray pointers, the stop and go flags of its reset handshake and the pixel domain's synchronized reset pass through ``sync_cell`` chains of two flops, and a data word is read only after the synchronized pointer shows it. ``mbist_en`` is read only in the ``clk_core`` domain, where it is static while ``rst_core_n`` is high. The constraints bound every crossing to one core period (7.692 ns) with a written reason, and the testbench and sign-off's crossing check cover the rest. Clock gates are ``clock_gate`` wrappers around sg13g2_slgcp_1, with ``scan_en`` on the test enable.

.. list-table:: Resets
   :header-rows: 1

   * - Reset
     - Domain
     - Assertion
     - Release
     - Clears
   * - ``rst_core_n``
     - ``clk_core``
     - asynchronous
     - ``reset_sync``, after two ``clk_core`` edges
     - every ``clk_core`` register except the through bus and the FIFO's read pointer, which is reset only with both resets low
   * - ``rst_pix_n``
     - ``clk_pix``
     - asynchronous
     - ``reset_sync``, after two ``clk_pix`` edges
     - every ``clk_pix`` register except the FIFO's write pointer and storage, which are reset only with both resets low

Each reset must be held for at least 16 ``clk_pix`` cycles (160 ns) with both clocks running, as the Truss-LSE interface specification (Resets) states. That length covers the FIFO's handshake and the emptying of a full FIFO after a pixel reset. Here is the count for ``rst_pix_n`` alone, with two-flop synchronizers and a full cycle of phase at each crossing:

.. list-table:: Pixel reset alone
   :header-rows: 1

   * - Step
     - Empty FIFO (ns)
     - Full FIFO (ns)
   * - write side stops, ``s_pix_tready`` low at once
     - 0
     - 0
   * - stop seen in ``clk_core`` (3 cycles of 7.692 ns), read side stops passing words on
     - 23.1
     - 23.1
   * - read side steps its pointer up to the write pointer, one word a cycle
     - 23.1
     - 146.2
   * - read side sees the FIFO empty and gives its go (1 cycle)
     - 30.8
     - 153.8
   * - go seen in ``clk_pix`` (3 cycles of 10 ns)
     - 60.8
     - 183.8
   * - write side stays stopped until its release (1 cycle)
     - 70.8
     - 193.8

The read side steps only while it sees the pixel domain in reset, through ``u_run_sync``, a two-flop synchronizer in ``clk_core`` of the pixel domain's synchronized reset. The steps start once the stop has crossed, about 3 core cycles in, so a full FIFO is empty about 19 core cycles (146 ns) into the reset, inside the 160 ns minimum. After a minimum-length reset the go of a full FIFO can reach the write side after the pin is released. Counted in edges, the core gives its go at the 20th ``clk_core`` edge after the fall at the latest (153.8 ns), or at the 21st (161.5 ns) if the first stage of ``u_stop_sync`` or ``u_run_sync`` settles late. ``s_pix_tready`` is then high as sampled at the 5th rising edge of ``clk_pix`` after the pin rises at the latest, or at the 7th if first stages settle late, within the 8th of the specification.

From release 1.4 a core reset alone keeps the FIFO's contents. The core clears its go at once, the write side sees that through ``u_go_sync`` and lowers ``s_pix_tready`` at the next edge, and then reports stopped:

.. list-table:: Core reset alone
   :header-rows: 1

   * - Step
     - Time (ns)
   * - read side stops, go low at once
     - 0
   * - go's fall seen in ``clk_pix`` (3 cycles of 10 ns)
     - 30
   * - ``s_pix_tready`` low (1 cycle)
     - 40
   * - write side reports stopped (1 cycle)
     - 50
   * - stop seen in ``clk_core`` and settled (4 cycles of 7.692 ns)
     - 80.8

Counted in edges, ``s_pix_tready`` can still be high as sampled at the first three rising edges of ``clk_pix`` after the pin falls, and is low from the 4th, or from the 5th if the first stage of ``u_go_sync`` settles late. The read side does not step, because the pixel domain is running, so every beat in the FIFO waits for the core, those accepted after the pin fell included. After the release the reset synchronizer lets go at the second ``clk_core`` edge, and at the third the core gives its go if the stop has settled and ``mbist_en`` is low, whether or not the FIFO is empty. With the pixel side running the read side goes straight to run and passes the kept words on from the next edge, and ``frame_control`` drops beats up to the next complete configuration packet. In run only a stop with the pixel side in reset ends the run, so the stop flag that the write side still holds until the go has crossed does not. The go crosses ``u_go_sync``, the write side drops its stop flag, and ``s_pix_tready`` rises at the edge after, so it is high as sampled at the 8th rising edge of ``clk_pix`` after the pin rises at the latest, or at the 10th if first stages settle late: a late first stage in ``reset_sync`` delays the go by one ``clk_core`` cycle, which can cost one ``clk_pix`` edge, and a late one in ``u_go_sync``, or in ``g_rd_sync`` with a full FIFO, one more. A FIFO that was full at the reset has a word read by then, since the core's first read crosses back through ``g_rd_sync`` in the same time as the go (the top testbench's ``reset_fifo_full`` run).

In BIST mode the core gives no go, so the write side stays stopped, and ``s_pix_tready`` stays low from its fall after the core reset that enters the mode until the reset that leaves it has been released, at whatever point ``mbist_en`` changes inside them. Beats accepted after the entering reset fell stay in the FIFO through the test and reach the core after the leaving one.

The through bus has no reset, so its two-cycle latency holds through every reset.

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - Name in sign-off
     - ``test_mode``
     - ``scan_en``
     - ``mbist_en``
     - Clocks
   * - Functional
     - ``func``
     - 0
     - 0
     - 0
     - ``clk_core`` 7.692 ns, ``clk_pix`` 10.0 ns
   * - Scan shift
     - ``shift``
     - 1
     - 1
     - 0
     - both 40.0 ns (25 MHz)
   * - Memory BIST
     - ``mbist``
     - 0
     - 0
     - 1
     - ``clk_core`` 7.692 ns, ``clk_pix`` 10.0 ns

Every flop is a scan flop. There are 16 chains. Chains 0 to 14 hold ``clk_core`` flops and chain 15 the ``clk_pix`` flops, so no chain mixes clocks and no lockup latch is needed. We expect about 15,000 core flops, which is about 1,000 a chain (an estimate, to be counted at first synthesis). Flops are swapped for scan flops after the floorplan and stitched by location after global placement, and no chain ends on a synchronizer's first stage. With ``test_mode`` high the reset synchronizers pass the reset pins straight through, so the tester controls the resets.

Floorplan
---------

The die is a 3:2 rectangle with the long side east to west. The core is sized from the first synthesis at 62% starting utilization, counting cells with scan and the macros:

    core area = (cell area with scan + 1.661 mm2) / 0.62,
    core width = sqrt(1.5 x core area), core height = core width / 1.5.

With the requirement's 1.9 mm2 of cells, the core is 3.561 / 0.62 = 5.744 mm2, which is 2,935 x 1,957 um. A 10 um margin on each side gives a die of 2,955 x 1,977 um, or 5.84 mm2, inside the 7 mm2 outline. The outline allows a die of 3,240 x 2,160 um, whose core of 3,220 x 2,140 um (6.89 mm2) holds 0.62 x 6.89 - 1.661 = 2.61 mm2 of cells. So the cell area can grow by about 37% over the estimate before the outline binds. The example figures below are for the 1.9 mm2 die.

Macros are placed R0 or MX only, never rotated, so that their Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) run north to south under the Metal5 straps. Their signal pins are all on the bottom edge, so a macro faces the logic it serves by its orientation.

* The six line buffers form a strip along the north edge, three on each side of the centre. Each side is 3 x 416.64 = 1,250 um wide, which leaves a gap of about 435 um in the middle for the pixel pins, the FIFO's write side and the ``clk_pix`` tree. The strip is 118.78 um high and faces south, to the front end below it.
* The sixteen banks form two groups of eight, against the west and the east edge. Each group is two macros wide (833 um) and four high. The rows face each other in pairs across pin channels of at least 40 um, and the backs of the two pairs meet across a channel of about 50 um that carries the through bus. A group is then 4 x 191.34 + 2 x 40 + 50 = 895 um high. The groups sit high, with their top edge about 178 um under the line buffers (near y = 1,660 um in the core), which leaves the front-end band between them.
* The bus channel is 50 um high, which gives about 119 tracks on each horizontal layer at the 0.42 um pitch of Metal3 and Metal5 (the kit's technology LEF). The 144 bits of each direction then use about 61% of Metal3 and Metal5 together. The bus pins sit at the channel's height, near y = 1,212 um in the example core.
* The lanes, the crossbar, the scanner, the anchor queue with its macro, the walk control, the BIST controller and the bus stages fill the centre between the groups, about 1,268 um wide. Every bank lies within about 1.5 mm (Manhattan) of every lane.
* The fitters and the segment output fill the south band, which is 1,660 - 895 = 765 um high. They are about 57,000 of the 95,500 estimated cells, so about 1.13 mm2 of the 1.9 mm2, and the band's 0.765 x 2.935 = 2.245 mm2 starts at about 50% density. The segment pins and ``clk_core`` sit at the centre of the south edge.

The bus stages and the ``clk_core`` root sit at the centre of the die. A hand-built trunk of large buffers, about one a millimetre, comes up from the ``clk_core`` pin to the root, and the tree builder builds the rest below it. The path from the pin to the root and on to a south corner is about 978 + 1,468 + 978 = 3,424 um in the example die, and at the tree builder's own buffer spacing that path alone was estimated at about 2.4 ns, which is why the trunk is built by hand. Each macro's clock leaf may be up to 0.15 ns early, for the read path below.

Signals route on Metal1 to Metal5 and nothing routes above Metal5. The supply grid has Metal1 rails under the rows, Metal5 horizontal straps that cross the macros' Metal4 supply pins, and TopMetal1 vertical straps. Each rail has five block pins on TopMetal1, three on the north edge and two on the south, where the chip's TopMetal2 grid lands. TopMetal1 bars along the north and south edges tie every strap to the taps. The widths and pitches start from the IR budget below and are then set from the first power-virus IR map. Hot spots are cleared with local straps, via arrays and spread clock buffers while timing stays met.

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Item
     - Budget
     - Source
   * - ``clk_core`` register to register, slow corner
     - 7.462 ns with 5% derate
     - the specification's period and 0.23 ns setup uncertainty
   * - SRAM read to register
     - 0.30 ns, 0.45 ns with the early macro leaf
     - kit Liberty, slow corner, below
   * - Lane request to bank
     - 6.53 ns of underated delay
     - kit Liberty setup, early leaf, below
   * - Through bus, pin to first stage and second stage to pin
     - 3.66 ns
     - the specification's 3.8 ns port delay
   * - Clock skew over every sink, macro leaves included
     - 0.6 ns, of which 0.15 ns is the early macro leaves
     - the specification
   * - Clock insertion delay
     - 3.0 ns
     - the specification
   * - Hold buffers
     - under 2% of cell area, 38,000 um2 at 1.9 mm2
     - the specification
   * - Static IR per rail at 1.25 times virus power
     - 2% (24 mV), which is 1.6% at the power that sign-off computes
     - the specification
   * - Static IR at any clock buffer, VDD drop plus VSS rise, at 1.25 times virus power
     - 1.5% (18 mV), which is 1.2% at the power that sign-off computes
     - the specification

Register to register
~~~~~~~~~~~~~~~~~~~~

At the slow corner (1.08 V, 125 C) a ``clk_core`` path gets 7.692 - 0.23 = 7.462 ns, capture setup included. Sign-off applies a 5% late derate to data cells and nets, so a path of 7.0 ns in the Liberty counts as 7.35 ns, and the underated budget is about 7.462 / 1.05 = 7.11 ns less the setup. The part of the clock tree that the two flops do not share is derated too, which costs a few tens of picoseconds on neighbouring flops. ``clk_pix`` gets 10.0 - 0.23 = 9.77 ns in the same way.

SRAM read
~~~~~~~~~

The slow Liberty of RM_IHPSG13_1P_512x32_c2_bm_bist (the ``A_DOUT`` arc from ``A_CLK``, cell_rise) gives 6.50 ns at 34 fF (the table's 0.0339 pF point) and a clock transition of 107 ps. With the 5% derate that is 6.82 ns. The capture flop is an sg13g2_sdfrbp_1, whose ``D`` setup in the slow standard-cell Liberty is 0.34 ns at the data slew of that output (152 ps rising) and a clock transition of 150 ps. So

    7.692 - 6.82 - 0.23 - 0.34 = 0.30 ns

is left for the wire to the register and the clock difference. The read data are therefore registered beside the macro with no logic in between, within 60 um of the pins, which loads the output with well under 34 fF. Each macro's leaf is taken up to 0.15 ns early, which gives 0.45 ns. The line buffers are easier (RM_IHPSG13_1P_256x32_c2_bm_bist gives 5.25 ns, leaving 1.61 ns), and the anchor queue macro is like a bank (RM_IHPSG13_2P_512x16_c2_bm_bist gives 6.48 ns, leaving 0.32 ns).

Lane request to bank
~~~~~~~~~~~~~~~~~~~~

A granted request runs from a lane's request register through the arbiter and the request crossbar to a bank's pins, across up to 1.5 mm. The binding pin is ``A_MEN``, whose setup in the same slow Liberty is 0.45 ns (falling, 107 ps on both transitions), with ``A_WEN`` at 0.44 ns. The macro's leaf is up to 0.15 ns early, which this path loses:

    7.692 - 0.23 - 0.45 - 0.15 = 6.86 ns, or 6.86 / 1.05 = 6.53 ns underated,

for clock-to-output, arbitration, crossbar and wire. The hold side is the reverse. The same Liberty asks about 0.85 to 0.97 ns of hold on ``A_ADDR``, ``A_DIN`` and ``A_BM`` at the slow corner, for clock transitions up to 150 ps, and the fast Liberty about 0.34 ns. Inputs fed from far away (crossbar, BIST) meet that by their own logic and wire. The short ones, on the line buffers and the anchor queue, get one sg13g2_dlygate4sd3_1 each. There are 6 x 75 + 2 x 44 = 538 such pins, and at 16.33 um2 a cell (the area in the standard-cell Liberty) that is about 8,800 um2, or 0.46% of 1.9 mm2.

Ports
~~~~~

The through bus has 7.692 - 3.8 - 0.23 = 3.66 ns from the west pin to the first stage (less the flop's setup) and from the second stage to the east pin, over about 1.5 mm from the edge to the centre. The pixel input has 10.0 - 4.0 - 0.23 = 5.77 ns, and the segment output 7.692 - 3.5 - 0.23 = 3.96 ns. Every port budget counts from the mean clock arrival at the block's own port registers, as sign-off measures it. The clock insertion delay therefore does not eat into them, but the chip must clock the neighbours' registers at that same latency, which the Truss-LSE integration notes give as a requirement.

Clock tree
~~~~~~~~~~

The skew target of 0.6 ns covers every sink, the macro clock pins included. The early macro leaves take up to 0.15 ns of it, so the registers among themselves get 0.45 ns. The insertion delay target is 3.0 ns, and the hand-built trunk is there because the stock tree was estimated at 3.0 to 3.3 ns to the south corners. Both figures are measured by the project's skew and insertion script at every corner.

Hold buffers
~~~~~~~~~~~~

Hold buffers must stay under 2% of cell area, which is 0.02 x 1.9 mm2 = 38,000 um2, or about 2,300 sg13g2_dlygate4sd3_1. The planned 538 on the short SRAM inputs take 0.46%, which leaves about 1.5% for the repair of scan paths and the FIFO.

Static IR drop
~~~~~~~~~~~~~~

Static drop scales with current, so the limits at 1.25 times the virus power are 2 / 1.25 = 1.6% per rail and 1.5 / 1.25 = 1.2% at a clock buffer at the power that sign-off computes from the virus workload. At the typical 1.2 V that is 19.2 mV per rail and 14.4 mV at a clock buffer (VDD drop plus VSS rise). With equal rails a clock buffer must sit where each rail drops at most 7.2 mV at sign-off's power, which keeps clock buffers out of the south corners.

Until the virus run measures it, we estimate the virus power at about 185 mW at the typical corner, counted from the kit's typical Liberty views:

.. list-table:: Virus power (estimate)
   :header-rows: 1

   * - Part
     - Count
     - Power (mW)
   * - Flops
     - 15,000 scan flops, about 22 fJ a cycle on the clock pin and 46 fJ a toggle on ``Q`` (sg13g2_sdfrbp_1), half of them toggling each cycle
     - 90
   * - Gates and the through bus
     - 90,000 gates at a fifth toggling each cycle, and 2 x 144 wires of about 1.5 mm toggling every cycle
     - 20
   * - Clock tree
     - about 120 pF of pins and wire switched every cycle, and the buffers
     - 30
   * - SRAMs
     - about seven bank accesses a cycle at about 38 pJ, line buffers at 300 million accesses a second at about 30 pJ, anchor queue about 2 mW (``A_CLK`` internal power)
     - 46

Sign-off's power check measures 80.5 mW on the virus run, from its first beat to its trailer. Of that, 37.4 mW is in the registers, 16.6 mW in the clock network, 16.4 mW in the other gates and 10.1 mW in the SRAMs, so the estimate is more than twice the measurement and the grid below has room. The memory BIST run draws 138.7 mW, more than the virus, because it accesses all 23 SRAMs in nearly every cycle (runs/power-virus.rst). Release 1.1 tests the SRAMs in groups to bring BIST under the virus (Memory BIST in groups, below).

At 1.25 times 185 mW each rail carries 231 mW / 1.2 V = 193 mA, so the worst point of each rail needs an effective resistance under 24 mV / 193 mA = 0.124 ohm from the taps. We split the 24 mV as 8 mV for the edge bars, 6 mV for the TopMetal1 straps and 10 mV for Metal5, the vias and the Metal1 rails. At TopMetal1's 0.021 ohm per square (the kit's technology LEF):

* A south tap feeds about half the edge, 734 um each way, with about 19 mA in each arm if the five taps share the current evenly. The drop at the arm's end is 19 mA x 0.021 x 734 / w / 2, which stays under 8 mV for a bar at least 19 um wide.
* A strap of width w over the 1,957 um height, fed at both ends, drops I x 0.021 x 1,957 / w / 8 at its middle. With N straps per rail each carries 193 / N mA, so the 6 mV share needs N x w of at least 165 um, for example 17 straps of 10 um per rail. Both rails together then cover about 12% of TopMetal1.

These are starting estimates for the grid script, and the IR script at 1.25 times the measured power checks them.

In the chip the block is one level of a hierarchy, and the drops of the levels add. The block's 2% is measured from its own TopMetal1 taps held at the supply, so it is the block's share only. The drop of the chip's TopMetal2 grid down to the taps comes on top, and the chip's own IR budget has to be split between the two levels. That split is an item for the chip integration, listed in the Truss-LSE integration notes.

Known risks
-----------

#. The SRAM read path leaves about 0.30 ns at the slow corner, 0.45 ns with the early leaf. A register that drifts away from its macro, or a macro leaf that comes late, fails it.
#. The early macro leaves spend a quarter of the 0.6 ns skew target.
#. Five edge taps feed a die about 2 mm tall, and the south corners are farthest from them. The south band also holds the densest logic (the fitters).
#. Over the bank groups, Metal5 is shared by the grid's straps, the crossbar and the through bus.
#. The bus stages, the clock root and the virus's hottest logic all land at the centre of the die.
#. A fitter with its wide sums may come in above its estimate, which moves ``LANES`` down, and the cell estimate as a whole may move the core size by up to a third before the outline binds.
#. The walk-rate goal rests on the reference model. If the dense-texture frame misses ``LANES/8`` at the lane count that synthesis allows, the sizing rule has no room left.

Memory BIST in groups
---------------------

Release 1.0 tests all 23 SRAMs at once. On the layout of sign-off run 3 that run draws 138.67 mW, 83.16 mW of it in the SRAMs, against 80.47 mW for the virus, and at 1.25 times its power 289 clock-tree cells at the west edge see 1.764% against the 1.5% target (runs/power-virus.rst). Release 1.1 tests the SRAMs in five groups, one after another, so that no group draws more than the virus and the IR sign-off covers BIST mode too. We planned four groups from the Liberty estimate below and went to five after the first measurement on the ECO layout. The groups, their order and their cycle windows are given in the Truss-LSE interface specification (Memory BIST). ``mbist_controller`` gets a group register, its own enable, address and data registers for each group, and a group tag that travels with every read to the compare. An idle macro's BIST inputs are held still. Functional and shift modes do not change. The change is made as an ECO on the 1.0 routed database with its own sign-off configuration. The testbench prints a ``FIGURE`` at the start and end of each group, sign-off's power and IR run once on each group's window, and IR is judged at 1.25 times each group's power as well as the virus's.

BIST power by group
~~~~~~~~~~~~~~~~~~~

Nearly all of an SRAM's BIST power is the internal energy that the Liberty charges on each rising edge of ``A_BIST_CLK``, which depends on the state of ``A_BIST_MEN``, ``A_BIST_WEN`` and ``A_BIST_REN``. ``A_CLK`` shares the net but costs nothing in BIST mode, where the functional enables are low. The figures below are the typical views (1.20 V, 25 C), which sign-off's power check reads: the ``rise_power`` of the ``A_BIST_CLK`` table (``B_BIST_CLK`` for the queue's port B) under each ``when`` condition, and the mean of rise and fall for one ``A_BIST_DIN`` bit. The clock costs nothing with all three enables low, or with ``A_BIST_MEN`` high alone.

.. list-table:: BIST energies in the typical Liberty
   :header-rows: 1

   * - Per clock edge or toggle
     - Bank, RM_IHPSG13_1P_512x32_c2_bm_bist
     - Line buffer, RM_IHPSG13_1P_256x32_c2_bm_bist
     - Anchor queue, RM_IHPSG13_2P_512x16_c2_bm_bist, each port
   * - Write, MEN and WEN high (pJ)
     - 42.32
     - 33.45
     - 23.47
   * - Read, MEN and REN high (pJ)
     - 36.01
     - 26.01
     - 19.57
   * - MEN, WEN and REN high (pJ)
     - 47.61
     - 37.73
     - 25.70
   * - MEN low with WEN, REN or both high (pJ)
     - 0.54, 0.32, 1.22
     - 0.50, 0.30, 1.14
     - 0.53, 0.31, 0.76
   * - ``A_BIST_DIN``, one toggle with MEN high or low (pJ)
     - 0.082, 0.083
     - 0.083, 0.083
     - 0.041, 0.042
   * - Leakage (nW)
     - 198
     - 99
     - 159 for the macro

Sign-off weights each state's energy by the product of the three pins' duties, as though the pins were independent. In its window a bank has MEN high throughout and WEN and REN each high half the time, so it is charged 0.25 x (42.32 + 47.61 + 36.01) = 31.48 pJ a cycle, a quarter of it for a read-and-write state that never occurs. The March sequence really alternates reads and writes, which would give (42.32 + 36.01) / 2 = 39.16 pJ. We estimate with sign-off's weighting, because the targets are judged on sign-off's figure. With the 1.0 run's own duties (every macro active in 98.8% of the run) this weighting gives each macro's power to within 0.001 mW of what sign-off reported for it, 83.16 mW in all.

Each ``A_BIST_DIN`` bit toggles about 8,184 times in a group's 10,240 cycles (0.80 a cycle), because reads carry the expected word and the polarity changes with every operation of elements 1 to 4. On a 32-bit macro that adds 32 x 0.80 x 0.082 = 2.1 pJ a cycle. Address, enables and leakage add under 0.01 mW a macro. The Liberty charges ``A_BIST_DIN`` about the same with MEN low, and the clock 0.3 to 1.2 pJ with MEN low while WEN or REN is high. An idle bank on shared enables and data registers would therefore still draw 0.35 mW, and the 19 idle macros of a bank group about 6.4 mW, which is why each group has its own registers. Held still, they draw only their leakage, 0.003 mW.

.. list-table:: BIST power per macro at 130 MHz (estimate from the Liberty energies)
   :header-rows: 1

   * - Macro
     - Duty of MEN, WEN, REN in its window
     - ``A_BIST_CLK`` a cycle (pJ)
     - Other pins a cycle (pJ)
     - In its window (mW)
     - 1.0 run, estimate and sign-off (mW)
   * - Bank
     - 1, 0.5, 0.5
     - 31.48
     - 2.12
     - 4.369
     - 4.280, 4.280
   * - Line buffer (enabled below address 256)
     - 0.5, 0.5, 0.5
     - 12.39
     - 2.15
     - 1.890
     - 1.853, 1.853
   * - Anchor queue, each port (writes in one pass of two)
     - 1, 0.25, 0.5
     - 13.48
     - 0.54
     - 3.647 for both ports
     - 3.568, 3.569

The power in the window is (clock + other pins) x 130 MHz + leakage, for a bank (31.48 + 2.12) x 0.130 = 4.369 mW.

Four groups
~~~~~~~~~~~

The first plan had four groups: the anchor queue with banks 0, 4, 8 and 12, and two line buffers with the banks of each of the other three. A group's block power was estimated as the 1.0 BIST run's power outside the SRAMs, 138.67 - 83.16 = 55.51 mW, plus the group's SRAM power.

.. list-table:: BIST power in four groups (estimate from the Liberty energies, except where marked)
   :header-rows: 1

   * - Group
     - SRAMs
     - SRAM power (mW)
     - Block power (mW)
     - Under the virus's 80.47 mW
     - Block power, sign-off on the ECO layout (mW)
   * - 1.0, all at once
     - all 23
     - 83.16 (sign-off)
     - 138.67 (sign-off)
     - 58.20 mW over
     - 138.67 on the layout of run 3, 139.18 on the 1.0 layout
   * - 0
     - queue and 4 banks
     - 3.647 + 4 x 4.369 = 21.12
     - 76.63
     - 3.84 mW, 4.8%
     - 78.59, 21.13 of it in the SRAMs
   * - 1
     - 2 line buffers and 4 banks
     - 2 x 1.890 + 4 x 4.369 = 21.26
     - 76.77
     - 3.70 mW, 4.6%
     - 78.75, 21.26 of it in the SRAMs
   * - 2
     - 2 line buffers and 4 banks
     - 21.26
     - 76.77
     - 3.70 mW, 4.6%
     - 78.73, 21.26 of it in the SRAMs
   * - 3
     - 2 line buffers and 4 banks
     - 21.26
     - 76.77
     - 3.70 mW, 4.6%
     - 78.67, 21.26 of it in the SRAMs

The groups came out even. Groups 1 to 3 led group 0 by 0.14 mW, less than the estimate can resolve, and the worst was expected at about 76.8 mW, 4.6% under the virus. The part outside the SRAMs was taken from 1.0 unchanged, and we expected it to fall by up to about 1 mW. In 1.0 the shared access and data registers reach all 23 macros through 589 buffers, which with those 17 registers sign-off puts at 1.4 mW, while in 1.1 a group's registers reach only its own macros. The group count was to go to five or more if the first measurement on the ECO layout left the worst group less than about 5% under the virus.

Sign-off's power on the layout of an intermediate ECO run, still with four groups, gave 81.83 mW for the virus and 78.59 mW for group 0, 21.13 mW of it in the SRAMs (runs/bist-groups-power.rst). The SRAM part agrees with the estimate of 21.12 mW. The part outside the SRAMs came to 78.59 - 21.13 = 57.46 mW, about 2 mW above the 1.0 figure instead of below it, and the virus itself came out 1.36 mW above its figure on the layout of run 3. Groups 1 to 3 differ from group 0 only in two line buffers (3.78 mW) in place of the queue (3.65 mW), and they measured 78.67 to 78.75 mW. The worst, group 1, is 3.08 mW or 3.8% under the virus. That is inside the 5% line, so release 1.1 uses five groups.

Five groups
~~~~~~~~~~~

Groups 0 to 3 now hold only banks, one from each pin channel (banks ``g``, ``g + 4``, ``g + 8`` and ``g + 12``), and group 4 holds the anchor queue and all six line buffers and no bank. We estimate each group's SRAM power from the Liberty energies as before and add the measured 57.46 mW outside the SRAMs. The last column is filled from sign-off's power on the layout of the closing run.

.. list-table:: BIST power in five groups (estimate from the Liberty energies and the four-group measurement)
   :header-rows: 1

   * - Group
     - SRAMs
     - SRAM power (mW)
     - Block power (mW)
     - Under the virus's 81.83 mW
     - Block power, sign-off on the ECO layout (mW)
   * - 0
     - banks 0, 4, 8, 12
     - 4 x 4.369 = 17.48
     - 57.46 + 17.48 = 74.94
     - 6.89 mW, 8.4%
     - 75.00 (8.5% under 81.94, first closing at e111c8f; 75.02 under 81.95 at 4ce9597)
   * - 1
     - banks 1, 5, 9, 13
     - 17.48
     - 74.94
     - 6.89 mW, 8.4%
     - 74.98 (8.5% under)
   * - 2
     - banks 2, 6, 10, 14
     - 17.48
     - 74.94
     - 6.89 mW, 8.4%
     - 75.02 (8.4% under)
   * - 3
     - banks 3, 7, 11, 15
     - 17.48
     - 74.94
     - 6.89 mW, 8.4%
     - 74.99 (8.5% under)
   * - 4
     - queue and 6 line buffers
     - 3.647 + 6 x 1.890 = 14.99
     - 57.46 + 14.99 = 72.45
     - 9.38 mW, 11.5%
     - 72.30 (11.8% under)

The bank groups are the worst at about 75 mW, and group 4 has the most macros but the least SRAM power, because the line buffers are enabled for only half of each pass. The measured part outside the SRAMs holds four sets of group registers. A fifth set adds a few more idle flops on the clock, which the estimate leaves out. The worst group is held to the virus's power on the closing run's layout, and IR is judged at 1.25 times its power.

Sign-off's weighting lowers the virus more than it lowers BIST. A virus bank is enabled a third of the time and reads (26% of cycles) or writes (6%) in every enabled cycle, so it is charged 0.56 mW where that mix, taken cycle by cycle, gives about 1.6 mW. Taken cycle by cycle, a bank group's SRAMs would draw about 21.5 mW. The virus's SRAM power would grow far more than that from its 10.05 mW, so the margin in sign-off's terms is the smaller of the two.

Scan mode signed off
--------------------

Releases 1.0 and 1.1 are signed off in every mode, but scan shift was never held to the power and IR targets, and ``scan_en`` was never timed. In shift the SRAM enables follow the chain data through the crossbar's bank grants, the band writer's store enables and the BIST group registers, so the macros are read and written on many shift edges for no purpose. With the activity set by hand, the shift bound on the four-group layout is 87.9 mW with every flop toggling once a 40 ns cycle, 16.0 mW of it in the SRAMs, against 81.95 mW for the virus (runs/bist-groups-power.rst). Every mode also holds ``scan_en`` by case analysis, so its paths to the 10,832 scan enables and the clock gates' test enables, and the capture edge that it opens, go untimed.

Release 1.2 holds every SRAM port deselected while ``scan_en`` is high. Each of the 48 memory-enable pins (``A_MEN`` and ``A_BIST_MEN`` of the 16 banks and 6 line buffers, and ``A_MEN``, ``A_BIST_MEN``, ``B_MEN`` and ``B_BIST_MEN`` of the anchor queue) is ANDed with the inverse of ``scan_en`` in its SRAM wrapper. The wrappers take ``scan_en`` as a new last input, ``band_buffer`` takes it from the top, and ``front_end`` and ``anchor_fifo`` pass on their ``test_enable``, which is ``scan_en`` at the top. Both enables of a port must be held, because ``A_CLK`` and ``A_BIST_CLK`` share one net and the Liberty charges each on its own MEN, WEN and REN. With ``scan_en`` low nothing changes, so functional and BIST behaviour, the ports, pins and outline stay as in release 1.1, and no register is added. The shift mode's constraints leave ``scan_en`` free with the scan ports' budget, so that one mode at 40 ns times shift, capture and the edges of ``scan_en`` between them. The change is an ECO on the 1.1 routed database, with the RTL, test and constraint changes as patches and its own sign-off configuration, and the shift patterns of the Truss-LSE interface specification (Scan test) become sign-off's power workload in mode ``shift``.

Shift power
~~~~~~~~~~~

An SRAM's shift power is nearly all the energy that the Liberty charges on each rising clock edge, which depends on the port's MEN, WEN and REN. The functional clock pins (``A_CLK``, ``B_CLK``) carry the same tables as the BIST ones, given above in the table of BIST energies. With MEN high an edge that reads or writes costs 19.6 to 47.6 pJ. With MEN low it costs 0.30 to 1.22 pJ, depending on WEN and REN, and nothing with both low. Holding MEN low therefore removes nearly all of the clock energy. It does not remove the energy of the other inputs, since the Liberty charges a data or mask bit about 0.083 pJ a transition (0.042 pJ on the queue) with MEN high or low, and an address bit about 0.008 pJ. These still follow the chain data.

For the activity at the macro pins we take the bound's own model (``scripts/shift_power.tcl``). Every flop output toggles once a cycle for the 0101 pattern, or half a cycle for the 0011 pattern, at a duty of 0.5, the timer propagates that through the logic, and every net is capped at one toggle a cycle. Run again on the layout of the closing run of release 1.1 (4ce9597), the script gives 88.00 mW and 64.76 mW, with 16.05 mW and 14.05 mW in the SRAMs, the same as on the four-group layout. We read the duties and toggle rates at the 23 macros' pins from that run and weight the Liberty energies by them, as sign-off does (each state by the product of its pins' duties). This gives 16.05 mW and 14.05 mW, the timer's own SRAM figures, so the weighting below is the one that the bound used.

.. list-table:: Activity at the macro pins in shift, 1.1 netlist
   :header-rows: 1

   * - Pins
     - Bank
     - Line buffer
     - Anchor queue
   * - Duty of MEN, WEN, REN (functional port)
     - 0.19, 0.19, 0.00
     - 0.75, 0.5, 0.5
     - port A 0.03, 0.03, 0, port B 0.13, 0, 0.13
   * - Duty of MEN, WEN, REN (BIST port)
     - 0.5, 0.5, 0.5
     - 0.5, 0.5, 0.5
     - 0.5, 0.25, 0.5 on each port
   * - Data and mask bits that follow the flops
     - 91 (27 of ``A_DIN``, ``A_BM``, ``A_BIST_DIN``)
     - 64 (``A_DIN``, ``A_BIST_DIN``)
     - 47 (15 of ``A_DIN``, ``A_BIST_DIN``, ``B_BIST_DIN``)
   * - Address bits
     - 18
     - 16
     - 36

The 0101 pattern toggles each of these data, mask and address bits once a cycle, and the 0011 pattern and the random fill half a cycle. The other data and mask bits are tied or hardly move. After the change MEN is 0 on every port, and everything else stays as it is.

.. list-table:: SRAM energy a shift cycle, per macro (pJ)
   :header-rows: 1

   * - Macro
     - Count
     - Clock pins, before
     - Clock pins, after
     - Other pins, 0101
     - Other pins, 0011 and random fill
   * - Bank, RM_IHPSG13_1P_512x32_c2_bm_bist
     - 16
     - 17.66
     - 0.62
     - 7.80 (7.73 after)
     - 3.93 (3.89 after)
   * - Line buffer, RM_IHPSG13_1P_256x32_c2_bm_bist
     - 6
     - 30.73
     - 0.97
     - 5.57 (5.49 after)
     - 2.79 (2.75 after)
   * - Anchor queue, RM_IHPSG13_2P_512x16_c2_bm_bist
     - 1
     - 14.14
     - 0.61
     - 2.38 (2.32 after)
     - 1.19 (1.16 after)

A bank's clock pins before the change come mostly from the BIST port, 0.5 x 0.25 x (42.32 + 47.61 + 36.01) = 15.74 pJ, because the BIST enables are set half the time, another 1.56 pJ from ``A_CLK`` writes at a duty of 0.19 x 0.19, and 0.36 pJ from the states with MEN low. After the change only the MEN-low energies are left, for the BIST port 0.25 x (0.54 + 0.32 + 1.22) = 0.52 pJ. The "other pins" lose only the toggling of the MEN pins themselves. The power of a type at 25 MHz is count x energy x 0.025, for the banks in the 0101 pattern 16 x (17.66 + 7.80) x 0.025 = 10.18 mW before and 16 x (0.62 + 7.73) x 0.025 = 3.34 mW after. The SRAMs' leakage adds 0.004 mW.

For the rest of the block we keep the bound's figures: 87.92 - 16.05 = 71.87 mW with every flop toggling once a cycle and 64.72 - 14.05 = 50.67 mW at half a toggle. The change removes only the switching of the enable nets and adds a small gate on each, which is well under 0.1 mW either way. The model treats every flop as independent, which fits the random fill best. In the chain tests neighbouring flops are in a fixed phase, which the model cannot see, so a gate whose inputs cancel is counted as toggling. The 0101 figure is therefore an upper bound. The random fill also has one capture edge in each load of about 750 cycles. If every port of every macro were written and read at that edge, it would add 2.1 nJ a load, about 0.07 mW, which the table leaves out.

.. list-table:: 0101 chain test at 25 MHz (mW)
   :header-rows: 1

   * - Part
     - Before, estimate
     - After, estimate
     - Before, measured
     - After, measured
   * - Banks
     - 10.18
     - 3.34
     -
     -
   * - Line buffers
     - 5.45
     - 0.97
     -
     -
   * - Anchor queue
     - 0.41
     - 0.07
     -
     -
   * - SRAMs, with leakage
     - 16.05
     - 4.39
     - 18.15
     - 3.92
   * - Rest of the block
     - 71.87
     - 71.87
     - 65.15
     - 65.14
   * - Block
     - 87.92
     - 76.26
     - 83.30
     - 69.07
   * - SRAM share
     - 18.3%
     - 5.8%
     - 21.8%
     - 5.7%
   * - Against the virus's 81.95 mW
     - 5.97 mW (7.3%) over
     - 5.69 mW (6.9%) under
     - 1.35 mW (1.6%) over
     - 12.91 mW (15.7%) under

.. list-table:: 0011 chain test at 25 MHz (mW)
   :header-rows: 1

   * - Part
     - Before, estimate
     - After, estimate
     - Before, measured
     - After, measured
   * - Banks
     - 8.63
     - 1.80
     -
     -
   * - Line buffers
     - 5.03
     - 0.56
     -
     -
   * - Anchor queue
     - 0.38
     - 0.04
     -
     -
   * - SRAMs, with leakage
     - 14.05
     - 2.41
     - 15.17
     - 2.35
   * - Rest of the block
     - 50.67
     - 50.67
     - 46.20
     - 46.18
   * - Block
     - 64.72
     - 53.08
     - 61.37
     - 48.53
   * - SRAM share
     - 21.7%
     - 4.5%
     - 24.7%
     - 4.8%
   * - Against the virus's 81.95 mW
     - 17.23 mW (21.0%) under
     - 28.87 mW (35.2%) under
     - 20.59 mW (25.1%) under
     - 33.44 mW (40.8%) under

.. list-table:: Random fill at 25 MHz, a capture edge between loads (mW)
   :header-rows: 1

   * - Part
     - Before, estimate
     - After, estimate
     - Before, measured
     - After, measured
   * - SRAMs, with leakage
     - 14.05
     - 2.41
     - 13.96
     - 2.23
   * - Rest of the block
     - 50.67
     - 50.67
     - 45.62
     - 45.47
   * - Block
     - 64.72
     - 53.08
     - 59.58
     - 47.70
   * - SRAM share
     - 21.7%
     - 4.5%
     - 23.4%
     - 4.7%
   * - Against the virus's 81.95 mW
     - 17.23 mW (21.0%) under
     - 28.87 mW (35.2%) under
     - 22.38 mW (27.3%) under
     - 34.28 mW (41.8%) under

In this model the random fill is the same as the 0011 pattern, since both toggle each flop in half the cycles, so its split by macro type is that of the 0011 table. After the change the 0101 pattern, the worst of the three, should come to about 76 mW, 7% under the virus, and the SRAMs to about 4 mW of it, nearly all data, mask and address pins. The estimates rest on the typical Liberty and on activity set by hand. The measured columns are sign-off's power on each pattern's window of the testbench's shift run, on the 1.1 layout for before (virus 81.95 mW) and on the 1.2 ECO layout for after (virus 81.98 mW), with the SRAMs as sign-off's macro power (runs/eco-shift-hold.rst). The simulated activity is lower than the hand-set one, so every measured figure lies 3 to 7 mW under its estimate. The 0101 pattern measured 83.30 mW before, above the virus, and 69.07 mW after, 15.7% under it. IR at 1.25 times each pattern's power is at most 0.48% per rail and 0.94% at the clock-tree cells on the 1.2 layout.

Timing of the held enables
~~~~~~~~~~~~~~~~~~~~~~~~~~

``A_MEN`` sets the budget of the lane request to a bank, because its setup is the largest of the bank's pins (Lane request to bank, above), and the block's worst setup slack in release 1.1 is +0.192 ns at the slow corner. A separate AND stage after each enable's driver would cost about 0.12 to 0.14 ns there (an sg13g2_and2_1 behind an sg13g2_nand2_1, below). So the layout folds ``scan_en`` into the enable's last gate, with the same number of stages:

* an sg13g2_nand2 driver becomes an sg13g2_a21oi, with ``scan_en`` on ``B1``,
* an sg13g2_or2 becomes two sg13g2_nor2, the second taking ``scan_en``,
* a buffer becomes an sg13g2_nor2b, with the enable on ``B_N`` and ``scan_en`` on ``A``,
* an inverter becomes an sg13g2_nor2, with ``scan_en`` on its second input.

On the 1.1 layout the 16 bank ``A_MEN`` pins are driven by 11 nand2, one nand2b, three buffers and one or2, the line buffers' by or2, the queue's by inverters, and all 24 BIST enables by buffers. The nand2b gets an inverter on ``A_N`` in front of its a21oi, and an enable net that also feeds other logic keeps its driver and gets a nor2b in front of its pins. The slow Liberty (1.08 V, 125 C) gives these delays at an input transition of 0.15 ns and a load typical of the enable nets:

.. list-table:: Last gate of an enable, slow corner, input transition 0.15 ns (ps)
   :header-rows: 1

   * - Cell before, cell after
     - Load (fF)
     - Enable falling, before and after
     - Enable rising, before and after
   * - sg13g2_nand2_1, sg13g2_a21oi_1
     - 6
     - 127, 151
     - 102, 166
   * - sg13g2_or2_1, two sg13g2_nor2_1
     - 5
     - 206, 212
     - 159, 201
   * - sg13g2_buf_1, sg13g2_nor2b_1
     - 10
     - 174, 184
     - 177, 253
   * - sg13g2_buf_2, sg13g2_nor2b_2
     - 40
     - 241, 254
     - 245, 368
   * - sg13g2_inv_1, sg13g2_nor2_1
     - 10
     - 117, 131
     - 121, 194
   * - sg13g2_nand2_1, sg13g2_nand2_1 and sg13g2_and2_1
     - 6
     - 127, 244
     - 102, 238

A falling enable is still pulled down as before, so it costs only 5 to 25 ps, and its slower edge (up to about 10 ps more) adds about as much again to the macro's setup. That is the edge that binds, since the slow SRAM Liberty asks 0.45 ns of setup for a falling ``A_MEN`` and 0.32 ns for a rising one. A rising enable now passes two PMOS transistors in series and costs 40 to 125 ps, most where a nor2b drives a long net that a buffer used to drive.

We checked this against the 1.1 layout by static timing of the 4ce9597 netlist with sign-off's slow parasitics in modes ``func`` and ``mbist``, replacing each enable's last stage at its own input transition and load, with the 5% derate on the difference and the change in setup from the new transition. This is an estimate, and the trial route gives the real figures. On that layout the bank ``A_MEN`` pins have +0.696 ns (bank 8) to +1.193 ns of setup slack, the line buffers more than +4.3 ns, the queue more than +2.2 ns and the BIST enables more than +1.4 ns. The worst after the change is about +0.54 ns, at bank 14 on a rising edge, where a buf_1 drives 30 fF. The BIST enables lose up to 0.42 ns where a buf_4 or buf_8 becomes a nor2b_2, and keep more than +1.2 ns. The block's worst slack of +0.192 ns is bank 11's ``A_ADDR[5]``, which the gates do not touch. It can move only through the router's detours around the new cells and nets, so the ECO reads the ``MEN``, ``ADDR``, ``DIN`` and ``BM`` endpoints after a trial route on sign-off's corner parasitics. The new gates are slower than the cells they replace, so hold at the enable pins only gains.

Timing of ``scan_en``
~~~~~~~~~~~~~~~~~~~~~

In shift ``scan_en`` has the scan ports' budget, 0 to 10.0 ns against ``clk_core`` at 40 ns, timed into the registers of both clocks, so its setup paths to the scan enables, the clock gates and the 48 gates have about 40 - 10 - 0.23 = 29.8 ns, far more than a buffer tree to 10,832 pins needs. Hold is the concern. ``scan_en`` can change as early as the mean clock arrival at the registers, so a pin whose clock arrives later than that mean, plus its hold time, by more than the tree's delay to the pin misses hold. Such misses are fixed once, with a delay at the tree's root, and not at each of ten thousand pins. In shift both clocks are the tester's one shift clock, so ``scan_en`` is timed into the ``clk_pix`` registers at setup and hold as well, and the bound of one core period between the clocks is kept for the paths that registers launch. On the 1.2 layout no hold miss came up (worst +0.050 ns at the fast corner), so the root needed no delay. The SDCs of releases 1.0 and 1.1 stay as they were.

Equivalence holds ``scan_en`` at 0, since the netlist's scan flops have no counterpart in the RTL, so it cannot see the gates. A gate-level shift run on the final netlist counts, for each of the 48 pins, the shift cycles in which the gate's enable input is high and the pin stays low, and fails on a pin that is ever high or never held. It must fail on the 1.1 netlist. A bench of the three wrappers at RTL shows that an access asserted while ``scan_en`` is high leaves the macro and its outputs unchanged, and that the first access after ``scan_en`` falls works.

Spare cells for metal-only ECOs
-------------------------------

Release 1.2 has no spare cells, so a logic fix found after the base layers are committed would need a new placement and a full mask set. Release 1.3 adds clusters of spare cells to the routed 1.2 database, where the logic is, so that a later fix of a few gates can be made in metal and vias alone. Function, ports, pins, pin order, outline and the place of every 1.2 cell stay as they are, and no RTL changes. The change is a scripted stage on the routed 1.2 database (``flow/truss_lse/spares.tcl``, ``make spare-layout``) with its own sign-off configuration, ``signoff/truss_lse_spares.toml``.

Cluster
~~~~~~~

A cluster holds 2 inv_2, 2 nand2_2, 2 nor2_2, an a21oi_2, an o21ai_1, a mux2_2, an xor2_1, a buf_4 and 2 sdfrbpq_1, which is 13 spare cells with 30 data, select, scan and reset inputs and 2 clock pins. Every one of the 30 inputs is tied low, so a spare gate draws leakage only and a spare flop is held in reset, known from power-up. The Liberty's fanout limit is 8, so four tielo cells take the 30 pins, dealt round them (8, 8, 7 and 7) so that no cell has two inputs on one tie net. A cluster is 75.8 um of row and 286.7 um2 with its ties.

A spare flop's four tied inputs are on four tie nets, so every tie net of a cluster reaches both flops. Where a flop lies far from the cluster's other cells (below), release 1.3 ran those four nets over the whole spread, up to 533 um beside the logic's wires. From release 1.3.1 a flop more than 40 um from the centre of its cluster's other cells takes four tielo cells of its own beside it (``spare_<cluster>_tielo_5`` and on), shared with the cluster's other flop where the two lie within 40 um of each other, and the cluster's own four ties serve the rest. On the 1.2 layout that is 31 flops and 108 more ties in 19 clusters.

Each spare flop's clock pin joins a ``clk_core`` leaf (review finding D1), because a flop whose clock pin is tied is an unclocked register for the timer. The leaf drives only registers, ends with eight sinks at most (the fanout limit) and lies within 60 um of the flop, since most leaves are buf_2 and a longer branch broke sign-off's 150 ps clock slew limit in a first trial. A buf_2 leaf takes one spare and a larger leaf two, because two spares and their branch nearly doubled a buf_2 leaf's load and delayed its clock by 34 ps. A leaf whose registers launch a path with less than 0.35 ns of setup slack, or capture one with less than 0.15 ns of hold slack, takes none, so that the delay leaves the block's worst slacks (+0.175 ns setup, +0.050 ns hold) as they are. The plan places each spare flop only where such a leaf lies near. Leaves behind a clock gate are taken too, since the free-running leaves are too few in places; ``clk_pix`` leaves never are. A spare flop is on no chain, and a later fix that uses it can put it on one by metal.

Spare instances are named ``spare_<cluster>_<cell>_<n>`` (``spare_17_nand2_2``, ``spare_17_tielo_4``), and their tie nets ``spare_<cluster>_tie_<n>``. Spare gates and ties are dont_touch, so that no repair sizes or removes them. Spare flops are left free, because the clock connection and the tree's commands need them so.

How many and where
~~~~~~~~~~~~~~~~~~

The stage counts the 1.2 layout's logic cells, every standard cell but buffers, delay cells, ties, antenna cells and fill: 108,650. That gives 109 clusters at one per 1,000, shared over 14 x 9 tiles of 201.9 x 210.4 um in proportion to each tile's logic by largest remainder (D7). A tile with several clusters splits its logic into equal bands across its longer side, one cluster each. Each of the four bank pin channels then takes two clusters, at a quarter and three quarters of the group's width (D2), and clusters are added where a logic cell still lies more than 245 um (the 250 um rule less 5 um) from a cluster's centre: 16 of them. That is 133 clusters, 2,261 cells and 38,128 um2, 2.1% of the cell area, and 2,369 cells and 38,912 um2 with the far flops' own ties of release 1.3.1.

The distance rule is what a later fix relies on: every logic cell lies within 250 um (Manhattan) of the centre of a complete cluster, so that a spare connection is a short route, about 0.1 ns at the slow corner with one repeater.

A cluster is packed into the free sites of the nearest 30 x 30 um window to its target (the centroid of its share of logic) that holds all its cells, the widest first. Sites under another net's Metal1 wire or Via1 cut count as taken, since a spare placed there would have its pins shorted. Where the rows are nearly full the window widens in steps up to 120 um. Where no window holds the two 16.8 um flops, as in the west half of the ``west_upper`` pin channel, which has one free gap that wide, the gates go in the window and each flop takes the nearest free gap that holds it, so such a cluster spreads out. No 1.2 cell moves: fill comes out, the spares go into the planned sites, the legalizer runs with every 1.2 cell locked and must leave the spares where they are, and fill goes back.

Routing
~~~~~~~

Only the tie nets and the leaf nets that gain a spare flop should change. The plan routed them with every other net's wiring held as special wiring and spliced the result back (``flow/lib/held_route.tcl``, ``SPARE_ROUTE=held``), so that a later metal-only ECO has the same route. That route was seen to fail here: with all else held the spares' pins were shorted by or unreachable under existing wires, and the nets that had to be released to clear them took detours that cost up to 0.42 ns of setup (runs/eco-spares.rst). The incremental route stands in (``SPARE_ROUTE=incremental``, the default), and every endpoint that loses more than 10 ps is traced in the run record. The routed checks read sign-off's corner parasitics, as in releases 1.1 and 1.2.

On release 1.3 most of the loss came from tie wires on the next track to nets of critical paths. From release 1.3.1 the stage extracts the incremental route, lists the nets on the worst path to each endpoint under 0.6 ns of setup slack or 1.0 ns of recovery slack in func at either corner (``flow/lib/critical_nets.tcl``; the recovery bound reaches the reset tree, which has 0.5 ns less in shift), and sums each tie net's coupling to them in the slow SPEF (``scripts/tie_aggressors.py``). A tie net with 0.25 fF or more takes a rule of twice the spacing, which keeps the next tracks on both sides free, and is routed again in one round with every other net's wiring held, then spliced back. A tie net's pins are already reachable after the incremental route, so the held route has room here. The rule on every tie net, or a reroute of the few by the incremental router, cost more than it saved (runs/eco-spares.rst).

Checks
~~~~~~

``make check-spares`` reads the routed DEF and fails on a spare with an input not tied low, an output connected, a cluster short of a cell, a tie cell over 8 loads, a spare flop not on the ``clk_core`` tree or on a chain, or a logic cell more than 250 um from a complete cluster's centre. A cluster may hold more than four ties, since a far flop brings its own, and its centre is that of its listed cells, without those. ``make check-spares-fault`` shows it failing on the 1.2 layout and on a copy without the ``west_upper`` clusters. The floorplan and chain check and the scan flush's netlist reader set ``spare_*`` apart and still fail on a design flop taken off its chain (D3). Sign-off's frozen check keeps ports, pins, pin order, outline, placement and clock tree against the 1.2 layout, with the spare flops as its exceptions (D4), and its equivalence checks take the 1.2 synthesized netlist, since no logic changes.
