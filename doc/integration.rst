Truss-LSE integration notes
===========================

Truss-LSE is delivered as one hard block, ``truss_lse``, in IHP SG13G2. It is a rectangle of 2,826.72 x 1,893.78 um (5.35 mm2) with the long side east to west and its origin at the lower left corner. Pixels come in on the north edge, segments leave on the south edge, and a neighbour's 144-bit bus passes through from the west edge to the east edge. The chip reaches the block only through its pins: two clocks, two resets, the test pins and five supply taps per rail. The behaviour at the ports is given in the Truss-LSE interface specification, and the floorplan and budgets behind these notes in the Truss-LSE plan.

Every coordinate and timing figure below comes from the closing sign-off run at commit 21b2688 (runs/closing-signoff.rst). That run rebuilt every stage to GDS from a clean checkout, ran the whole sign-off and then ``make views`` on its layout, ``build/flow/6_final``, as the Truss-LSE hand-off views document records. Sign-off passed on that layout in all three modes at both corners, with +0.224 ns worst setup and +0.046 ns worst hold. Of the project's own checks only the agreement between the flow's timing and sign-off's missed, at the output ports, and it stays on the pending list. The chip must be built against the views handed over with the GDS of this layout.

Pins
----

.. list-table:: Signal pins by side, in block coordinates
   :header-rows: 1
   :widths: 10 46 8 36

   * - Side
     - Pins
     - Count
     - Place and layers
   * - North
     - ``s_pix_tdata[7:0]``, ``s_pix_tvalid``, ``s_pix_tready``, ``s_pix_tlast``, ``s_pix_tuser``, ``clk_pix``, ``rst_pix_n``
     - 14
     - x = 1,357.9 to 1,469.3 um, Metal2 and Metal4, ``clk_pix`` at x = 1,413.6 um
   * - South
     - ``m_seg_tdata[63:0]``, ``m_seg_tvalid``, ``m_seg_tready``, ``m_seg_tlast``, ``clk_core``, ``rst_core_n``, ``test_mode``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``, ``mbist_en``, ``mbist_done``, ``mbist_fail``
     - 106
     - x = 999.4 to 1,826.4 um, Metal2 and Metal4, ``clk_core`` at x = 1,413.6 um
   * - West
     - ``feed_in[143:0]``
     - 144
     - y = 1,094.9 to 1,145.3 um, Metal3 and Metal5
   * - East
     - ``feed_out[143:0]``
     - 144
     - y = 1,094.9 to 1,144.9 um, Metal3 and Metal5

The exact shapes are in the LEF abstract, and ``truss_lse_pins.csv`` lists every pin with its side, layer, offset along the side and centre. The bus pins sit at the height of the bank groups' bus channel, so the neighbours' bus stages should face that height on both sides.

Port budgets
------------

.. list-table:: Port budgets
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Input delay (min, max)
     - Output delay (min, max)
   * - Pixel input
     - ``s_pix_*``
     - ``clk_pix``
     - 0, 4.0 ns
     - 0, 4.0 ns
   * - Segment output
     - ``m_seg_*``
     - ``clk_core``
     - 0, 3.5 ns
     - 0, 3.5 ns
   * - Through bus
     - ``feed_in``, ``feed_out``
     - ``clk_core``
     - 0, 3.8 ns
     - 0, 3.8 ns
   * - Scan, in shift mode
     - ``scan_in``, ``scan_out``, and ``scan_en`` from release 1.2
     - the chain's clock, 40 ns (``scan_en``: ``clk_core``, timed into the registers of both clocks)
     - 0, 10.0 ns
     - 0, 10.0 ns
   * - Test and BIST
     - ``test_mode``, ``scan_en`` (in ``func`` and ``mbist``, and in every mode of releases 1.0 and 1.1), ``mbist_en``, ``mbist_done``, ``mbist_fail``
     - ``clk_core``
     - 0, 2.0 ns
     - 0, 2.0 ns

Every budget assumes an sg13g2_buf_4 driving each input and a load of 15 fF on each output. An input delay is the time from the clock edge to the arrival of the data at the block's pin, and an output delay is the time that the outside needs after the pin, setup of the receiving register included. The block keeps the rest of the period for itself, for example 7.692 - 3.8 - 0.23 = 3.66 ns from a ``feed_in`` pin to the first bus stage. The resets are not timed against a clock at the pin. They are bounded to 7.692 ns inside the block.

Clock balancing
~~~~~~~~~~~~~~~

The block's port delays are counted from the mean clock arrival at its own registers, not from its clock pins. The chip must therefore clock every register that launches into or captures from these ports (the pixel source, the segment sink, and the bus stages of the neighbours on both sides) later than the block's clock pin by the latency in the table, at every corner. Any difference between the two arrivals comes straight out of the budgets above.

.. list-table:: Mean clock latency from the clock pin to the block's registers, in ns
   :header-rows: 1

   * - Clock
     - Slow (1.08 V, 125 C)
     - Typical (1.20 V, 25 C)
     - Fast (1.32 V, -40 C)
   * - ``clk_core``
     - 2.225
     - 1.418
     - 0.963
   * - ``clk_pix``
     - 0.608
     - 0.395
     - 0.270

The figures are the same to the picosecond in ``func``, ``shift`` and ``mbist``, because the modes change only the case analysis on the test pins and every register keeps its clock path. They are taken with a sharp edge at the clock pin. With a slower edge the timing model of the corner gives the tree delay against the pin's slew (for example 1.98 to 2.46 ns over all registers at 0.1 ns at the slow corner). Sign-off's clocks check holds the registers on port paths close to their mean at every corner, so one figure per clock and corner is enough.

Through bus
-----------

``feed_out`` in a ``clk_core`` cycle equals ``feed_in`` exactly two cycles earlier in the functional and memory BIST modes and through any reset of either domain, because the two stages have no reset. After power-up ``feed_out`` is unknown for two cycles. Both stages are on the scan chains, so in scan shift ``feed_out`` carries chain data. The stages sit at the centre of the block, and the bus crosses each bank group in a channel at the height of its pins. Under the power-virus workload every bus bit toggles every cycle.

The models give the bus ports these figures, counted from the edge at the ``clk_core`` pin, at 0.1 ns slew on clock and data and a 15 fF load. They are the same in all three modes.

.. list-table:: Through-bus arcs of the timing models, in ns
   :header-rows: 1

   * - Figure
     - Slow
     - Typical
     - Fast
   * - ``feed_in`` setup, largest
     - -0.44
     - -0.36
     - -0.30
   * - ``feed_in`` hold, largest
     - 1.76
     - 1.13
     - 0.78
   * - ``feed_out`` clock to output, range
     - 3.77 to 4.82
     - 2.35 to 2.97
     - 1.55 to 1.93

As an example at the slow corner, a neighbour's register that is clocked 2.225 ns after our pin sees ``feed_out`` settle about 4.82 - 2.23 = 2.59 ns after its own edge, inside the 7.692 - 3.8 = 3.89 ns that the budget gives the block. The large hold figure of ``feed_in`` comes from the block's tree latency, and it is met by the same balancing, since the west neighbour launches 2.225 ns after our pin.

Power
-----

The block has two supply nets, ``VDD`` and ``VSS``, and uses no layer above TopMetal1. Each rail has five taps on TopMetal1, three on the north edge and two on the south edge, and these are the only supply connections. Every tap is 20 x 10 um.

.. list-table:: Supply taps on TopMetal1, in block coordinates (um)
   :header-rows: 1

   * - Rail
     - Edge
     - x of each tap
     - y
   * - ``VDD``
     - north
     - 461.12 to 481.12, 1,403.36 to 1,423.36, 2,357.08 to 2,377.08
     - 1,872.44 to 1,882.44
   * - ``VSS``
     - north
     - 477.08 to 497.08, 1,403.08 to 1,423.08, 2,345.60 to 2,365.60
     - 1,858.44 to 1,868.44
   * - ``VDD``
     - south
     - 696.68 to 716.68, 2,117.08 to 2,137.08
     - 25.34 to 35.34
   * - ``VSS``
     - south
     - 683.08 to 703.08, 2,110.04 to 2,130.04
     - 11.34 to 21.34

The chip's TopMetal2 grid must land on every tap with a via array of its own. The taps of one rail on one edge share a row, and the ``VDD`` and ``VSS`` rows are 4 um apart. The two rails' taps near x = 480 um and x = 1,413 um overlap in x, so one north-south TopMetal2 strap cannot reach both rails there. TopMetal2 straps that run east to west along the rows reach every tap: ``VDD`` centred at y = 1,877.44 um and ``VSS`` at y = 1,863.44 um on the north edge, and ``VDD`` at y = 30.34 um and ``VSS`` at y = 16.34 um on the south edge.

Inside, TopMetal1 bars along the north and south edges tie every TopMetal1 strap to the taps, and Metal5 straps feed the rows and the SRAMs' Metal4 supply pins. The IR repair stage adds short TopMetal1 straps with via arrays at the hot spots, which are listed under Routing over the block. The block is signed off for static IR at 1.25 times its power-virus power with 2% drop per rail and 1.5% at any clock buffer (VDD drop plus VSS rise), measured with its own taps held at the supply. In the closing run of release 1.1 the virus run drew 81.94 mW at the typical corner, and the drop at 1.25 times that power is 0.678% on ``VDD``, 0.642% on ``VSS`` and 1.175% at the worst clock-tree cell (``make check-ir`` in that run; release 1.0: 81.20 mW, 0.672%, 0.638% and 1.170%). The memory BIST runs in five groups, and each group draws at most 75.02 mW, under the virus, with at most 1.056% at a clock-tree cell at 1.25 times its power (``make bist-groups``, runs/bist-groups-power.rst). Release 1.0's BIST ran all SRAMs at once, drew 139.18 mW and was not covered. The worst drops of both rails lie near the centre of the block, at about x = 1,600 um and y = 1,135 um, and the worst clock-tree cell sits among the bus stages at about (980, 1,090) um. In the chip the drops of the levels add, so the drop of the chip's grid and package down to the taps comes on top, and the chip's IR budget has to be split between the chip level and the block. At 1.25 times 81.94 mW the block draws about 85 mA on each rail, or about 17 mA a tap if the taps share it evenly. The maps and reports are in the views' ``ir/`` folder.

Routing over the block
----------------------

Metal1 to Metal5 are closed over the whole block, so no chip wire may run there. On TopMetal1 the block has 70 north-south straps, 10 um wide, full height, at a 40 um pitch (west edges at x = 25.08 + 80 k um for ``VSS`` and 65.08 + 80 k um for ``VDD``, k = 0 to 34), and the four rows of bars along the north and south edges given above. The gaps of 30 um between the straps are free between the bar rows, from y = 35.34 um to y = 1,858.44 um, apart from 22 local straps that the IR repair stage placed in some of them (10 on ``VDD``, 12 on ``VSS``, 4.7 to 10 um wide).

.. list-table:: Local TopMetal1 straps of the IR repair, in block coordinates (um)
   :header-rows: 1

   * - Place
     - Straps
     - x
     - y
   * - West edge, bus channel end included
     - 14
     - 12.09 to 143.08, and one at 318.46 to 328.46
     - 170.00 to 1,442.26
   * - East side of the west bank group
     - 2
     - 837.09 to 857.61
     - 1,014.42 to 1,250.00
   * - Centre
     - 2
     - 1,566.04 to 1,583.08
     - 1,110.00 to 1,380.00
   * - East edge, bus channel end
     - 4
     - 2,686.36 to 2,814.64
     - 1,014.42 to 1,200.34

The LEF gives each of them as an obstruction. The free gaps can be reached only from TopMetal2, so we expect the chip to cross the block on TopMetal2. TopMetal2 is free over the whole block apart from the chip's own supply grid.

Clocks, resets and modes
------------------------

``clk_core`` runs at 130 MHz (7.692 ns) and ``clk_pix`` at 100 MHz (10.0 ns). The two are asynchronous, and the block makes no assumption about their phase or ratio beyond these periods. ``clk_pix`` may run slower than 10.0 ns. The figures in ``clk_pix`` cycles hold with ``clk_core`` at 7.692 ns. In scan shift both run at 25 MHz (40 ns).

The Truss-LSE interface specification (Resets, Test modes) states what each reset and mode does. The chip must keep to these rules:

* ``rst_core_n`` and ``rst_pix_n`` are active low, may come from one source or two, and are asserted asynchronously. Each must be held low for at least 16 ``clk_pix`` cycles (160 ns) with both clocks running, because the two sides of the pixel FIFO stop each other through a handshake between the two domains, and a pixel reset also empties the FIFO.
* After every release of ``rst_core_n``, power-up included, the first word on ``m_seg`` is a trailer with zero counts and the cut-short bit set (``m_seg_tdata`` = 0x8001_0000_0000_0000 with ``m_seg_tlast`` high). The segment sink must accept it.
* After ``rst_core_n`` falls, ``s_pix_tready`` is low as sampled at the 5th rising edge of ``clk_pix`` at the latest. From release 1.4 the beats accepted until then stay in the pixel FIFO and reach the core after the release, which drops beats up to the next complete configuration packet. After a pixel reset the source restarts its frame. A core reset alone leaves the stream whole, because every beat taken reaches the core, so the source goes on with its stream. A packet that it gives up runs into its next packet, which is then discarded with its frame, unless the core had read every beat of it before the fall.
* ``test_mode`` and ``mbist_en`` are static. They must be set before the resets are released and held while the mode lasts, and ``mbist_en`` may change only while ``rst_core_n`` is low.
* With ``test_mode`` high the reset synchronizers are bypassed and the reset pins act directly, so the tester controls the resets.

.. list-table:: Modes and test pins
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``mbist_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - 0
     - 7.692 ns and 10.0 ns
   * - ``shift``
     - 1
     - 1 in shift, 0 for each capture edge (held at 1 in releases 1.0 and 1.1)
     - 0
     - both 40 ns
   * - ``mbist``
     - 0
     - 0
     - 1
     - 7.692 ns and 10.0 ns

There are 16 scan chains from ``scan_in[i]`` to ``scan_out[i]``, chains 0 to 14 on ``clk_core`` and chain 15 on ``clk_pix``. In releases 1.1 and 1.2 they hold 702 to 744 flops each on ``clk_core`` and 181 on ``clk_pix``, 10,832 in all, because the BIST groups ECO put each of its 89 new flops on its nearest chain and took 11 out. From release 1.4 chain 9 also holds the two flops of the pixel FIFO's synchronizer ``u_pix_fifo.u_run_sync``, which the metal-only change made from spare flops and put ahead of ``u_walk.u_walk_control.cfg_fit_error[2]``, so it holds 715 and the chains 10,834 in all. A full load takes 744 shifts, 29.8 us at 25 MHz (release 1.0: 705 shifts). With ``scan_en`` high every clock gate is open. With ``mbist_en`` high the memory BIST runs once after ``rst_core_n`` is released and then ``mbist_done`` stays high until the next core reset, with ``mbist_fail`` high if any read differed. Release 1.1 tests the 23 SRAMs in five groups, one after another: four groups of four banks, one bank from each pin channel, and a fifth of the anchor queue and the six line buffers. The test takes 51,200 cycles and ``mbist_done`` rises 51,210 ``clk_core`` cycles after the release, 394 us at 130 MHz (release 1.0: all SRAMs at once, 10,250 cycles). Each group's cycle window is given in the Truss-LSE interface specification (Memory BIST). In BIST mode ``m_seg_tvalid`` stays low, and ``s_pix_tready`` is low from its fall after the core reset that enters the mode until the core reset that leaves it has been released. Release 1.1 changes nothing at the ports, the pins, the pin order or the outline: sign-off's frozen check of the ECO layout against the 1.0 database keeps all four, and the chip's own view of the block changes only in its timing models, netlist, parasitics and IR reports.

Scan shift from release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 holds both memory enables of every SRAM port low while ``scan_en`` is high, 48 pins in all, so no macro is read or written in shift. A macro keeps its contents, and its outputs keep their last read for as long as the shift lasts. At the capture edge the macros are enabled as the loaded state asks. The netlists of releases 1.0 and 1.1 lack the gates, so their macros are read and written during shift, and their contents and outputs must be taken as unknown after a shift.

``scan_en`` is timed in the ``shift`` mode, at 40 ns on both clocks, with the scan ports' budget: it may change 0 to 10.0 ns after a rising edge of ``clk_core``, and the shift constraints time it into the registers of both clocks, since in shift both clock pins take the tester's one shift clock. A capture is one rising edge with ``scan_en`` low. The ``clk_core`` tree is about 1.6 ns longer than the ``clk_pix`` tree at the slow corner, so the captures of the 87 ``clk_core`` registers that take ``clk_pix`` data (the frame control's configuration, pixel and framing registers and the first stages of the pixel FIFO's write-pointer and stop synchronizers) must be masked, and the shift constraints leave only their hold from ``clk_pix`` untimed. The Truss-LSE interface specification (Scan test) gives the tester's timing and the three shift patterns that the block is signed off for at 25 MHz, which the table below gives with their power and IR drop on the 1.2 layout. The tester may run all three.

.. list-table:: Shift patterns at 25 MHz on the 1.2 layout (runs/eco-shift-hold.rst)
   :header-rows: 1

   * - Pattern
     - Power (mW)
     - Of it in the SRAMs (mW)
     - VDD / VSS drop at 1.25 x power
     - Clock-tree cells at 1.25 x power
   * - random fill, one capture edge between loads
     - 47.70
     - 2.23
     - 0.326% / 0.331%
     - 0.653%
   * - 0011 chain test
     - 48.53
     - 2.35
     - 0.330% / 0.335%
     - 0.661%
   * - 0101 chain test
     - 69.07
     - 3.92
     - 0.474% / 0.480%
     - 0.944%

Every pattern lies under the power virus (81.98 mW on this layout), the 0101 test by 15.7%, and within the IR limits of 2% per rail and 1.5% at the clock-tree cells. On the 1.3 layout, whose spare flops add about 0.35 mW of clock power to each pattern, they draw 48.05, 48.89 and 69.44 mW against a virus of 82.99 mW, with at most 0.480% per rail and 0.945% at the clock-tree cells (runs/eco-spares.rst). On the 1.1 layout the 0101 test drew 83.30 mW, above the virus, so a 1.1 part should not be shifted with it at 25 MHz. The SRAM read-data registers capture the macros' last read at each capture edge, which the shift leaves as it was, so a tester must mask those captured bits.

Releases 1.1 and 1.2 have the same ports, pins, pin order and outline, and the same placement and clock tree apart from the ECO's 54 gate cells and its repair buffers: sign-off's frozen check of the 1.2 layout against the 1.1 database keeps all of them (runs/eco-shift-hold.rst), as the 1.1 check did against 1.0. For the chip the block changes in its timing models (the ``shift`` models now time ``scan_en``), netlist, parasitics and IR reports, which now include the shift patterns' drop maps.

Tester waveform in shift
~~~~~~~~~~~~~~~~~~~~~~~~

The shift constraints time ``scan_en`` and every ``scan_in`` pin as changing 0 to 10.0 ns after a rising edge of the shift clock, with the outputs sampled before the next rising edge, at 40 ns. A tester must drive them in that window. The shift workload of the testbench, from which the shift patterns' power comes, changes them at the falling edge, 20 ns after the rising one. That is outside the timed window, and it is harmless in a simulation without delays, but it is not the tester's waveform.

Spare cells from release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 adds 133 clusters of spare cells on the base layers, so that a fix of a few gates can be made in metal alone. Each cluster has 2 inv_2, 2 nand2_2, 2 nor2_2, an a21oi_2, an o21ai_1, a mux2_2, an xor2_1, a buf_4 and 2 sdfrbpq_1, with four tielo cells. From release 1.3.1 a spare flop more than 40 um from its cluster's other cells has four tielo cells of its own beside it (``spare_<cluster>_tielo_5`` and on), which tie its inputs: 108 such ties for 31 flops in 19 clusters. The clusters follow the logic, one per 1,000 logic cells by tile, two in each bank pin channel and more where needed, so that every logic cell lies within 250 um of a cluster's centre. ``truss_lse_spares.csv`` among the hand-off views lists every spare and tie cell with its cluster, cell, place and orientation.

Every data, select, scan and reset input of a spare is tied low by its cluster's tie cells, at most 8 pins a tie and never two inputs of one cell on one tie, and every output is open, so a spare gate draws leakage only and a spare flop is held in reset. Each spare flop's clock pin is on a ``clk_core`` leaf near it, never on ``clk_pix``. About half of them are on leaves behind a clock gate, and the spare stage's leaf table (``spare_leaves.tsv`` in its build folder) says which. No spare flop is on a scan chain. Spare gates and ties are set dont_touch in the database; spare flops are not.

A metal-only fix on this release goes as follows:

#. Start from the release's routed database, and clear dont_touch on the spares to be used, since OpenROAD refuses to connect or disconnect a dont_touch cell's pins.
#. Disconnect each used spare input from its tie net and connect the spares into the logic (``odb`` connect and disconnect calls). A spare flop that must be scanned joins a chain by its SCD, SCE and Q. A spare flop that needs a free-running clock is moved to another leaf by metal.
#. Route only the changed nets, with every other net's wiring held: each held net is made special with its shapes as special wires, in a session read from the DEF, and the changed nets' routing is spliced back (``flow/lib/held_route.tcl`` and ``scripts/splice_nets.py``, with ``HELD_ROUNDS=1`` so that no held net is released).
#. Check the result with sign-off's ``[frozen]`` ``keep = ["base_layers"]`` against this release's DEF, which fails on any change below the metal, fill included.

In release 1.3.1 a few tie nets carry a routing rule of twice the spacing (``spare_tie_spacing``), because they run near nets of critical paths; a fix that moves one of them keeps the rule. Note that release 1.3 could not itself be routed that way, because the new spares needed room that only moving neighbour wires gave (runs/eco-spares.rst). A fix that connects existing spares adds no cell, so the held route has only the pins' own access to find.

Hand-off views
--------------

``make views`` builds the hand-off views from a finished layout into ``build/views``. The Truss-LSE hand-off views document says how each is made and checked.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - GDS
     - ``truss_lse.gds``
   * - LEF abstract
     - ``truss_lse.lef``
   * - Timing models, one for each mode and corner
     - ``truss_lse_MODE_CORNER.lib``, with MODE one of ``func``, ``shift``, ``mbist`` and CORNER one of ``slow_1p08V_125C``, ``typ_1p20V_25C``, ``fast_1p32V_m40C``
   * - Netlist
     - ``truss_lse.v``, and ``truss_lse_power.v`` with the supply pins
   * - Parasitics
     - ``truss_lse_CORNER.spef``
   * - Constraints, one for each mode
     - ``truss_lse_MODE.sdc``
   * - Pin order
     - ``truss_lse_pins.csv``
   * - IR reports and drop maps
     - ``ir/``
   * - Spare cells, generated by ``scripts/spare_list.py`` from the routed DEF
     - ``truss_lse_spares.csv``

Estimates
---------

These figures rest on estimates, and the chip should leave margin for them:

* The corner parasitics, and with them every latency and arc above, come from one nominal extraction with the capacitance scaled by 1.12 at the slow corner and 0.88 at the fast one, as sign-off does it. Wire resistance is nominal at every corner.
* The supply current and the IR figures come from the power of one simulated workload, the power virus, at the typical corner, without glitches, scaled by 1.25. The current per tap assumes that the taps share it evenly.

Open items for the chip
-----------------------

* The split of the chip's IR budget between the chip level and the block, given the block's 2% per rail and 1.5% at clock buffers.
* Any layout after the closing sign-off run brings its own views, which replace every figure above.
