Truss-LSE integration notes
===========================

Truss-LSE is delivered as one hard block, ``truss_lse``, in IHP SG13G2. It is a 3:2 rectangle with the long side east to west, about 2,955 x 1,977 um if the cells come in at the planned 1.9 mm2 (the final outline comes from the first floorplan and is never above 7 mm2). Pixels come in on the north edge, segments leave on the south edge, and a neighbour's 144-bit bus passes through from the west edge to the east edge. The chip reaches the block only through these pins, two clocks, two resets, the test pins and five supply taps per rail. The behaviour at the ports is given in the Truss-LSE interface specification, and the floorplan and budgets behind these notes in the Truss-LSE plan.

Pins
----

.. list-table:: Pins by edge
   :header-rows: 1
   :widths: 10 50 10 30

   * - Edge
     - Pins
     - Count
     - Placement
   * - North
     - ``s_pix_tdata[7:0]``, ``s_pix_tvalid``, ``s_pix_tready``, ``s_pix_tlast``, ``s_pix_tuser``, ``clk_pix``, ``rst_pix_n``
     - 14
     - centre, in the gap of about 435 um between the two rows of line buffers
   * - South
     - ``m_seg_tdata[63:0]``, ``m_seg_tvalid``, ``m_seg_tready``, ``m_seg_tlast``, ``clk_core``, ``rst_core_n``, ``test_mode``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``, ``mbist_en``, ``mbist_done``, ``mbist_fail``
     - 106
     - centre
   * - West
     - ``feed_in[143:0]``
     - 144
     - at the height of the west bank group's bus channel, about 1,210 um above the south core edge in the planned outline
   * - East
     - ``feed_out[143:0]``
     - 144
     - at the same height on the east edge
   * - North, TopMetal1
     - three taps for each supply rail
     - 6
     - spread along the edge
   * - South, TopMetal1
     - two taps for each supply rail
     - 4
     - spread along the edge

The exact coordinates and layers are in the LEF abstract. Signal pins are on Metal5 or below, since no signal in the block routes above Metal5. The pin order list that ``make views`` writes gives every pin with its edge and offset.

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
     - ``scan_in``, ``scan_out``
     - shift clock, 40 ns
     - 0, 10.0 ns
     - 0, 10.0 ns
   * - Test and BIST
     - ``test_mode``, ``scan_en``, ``mbist_en``, ``mbist_done``, ``mbist_fail``
     - ``clk_core``
     - 0, 2.0 ns
     - 0, 2.0 ns

Every budget assumes an sg13g2_buf_4 driving each input and a load of 15 fF on each output. An input delay is the time from the clock edge to the arrival of the data at the block's pin, and an output delay is the time that the outside needs after the pin, setup of the receiving register included. The block keeps the rest of the period for itself, for example 7.692 - 3.8 - 0.23 = 3.66 ns from a ``feed_in`` pin to the first bus stage. The resets are not timed against a clock at the pin. They are asserted asynchronously and released inside the block.

Clock balancing
~~~~~~~~~~~~~~~

The block's port delays are counted from the mean clock arrival at the block's own port registers, not from its clock pins. The clock tree inside the block takes up to 3.0 ns from ``clk_core`` to its registers, and a port budget taken from the pin would lose that much. So the chip must clock every register that launches into or captures from these ports (the pixel source, the segment sink, and the bus's neighbours on both sides) with the same latency as the block's port registers, at every corner. In other words, the chip's clock arrival at those registers must equal its arrival at our clock pin plus the figure in the table below. Sign-off holds the block's port registers close to their mean at every corner, so one figure per clock and corner is enough. Any difference between the two arrivals comes straight out of the budgets above.

.. list-table:: Mean clock latency from the clock pin to the port registers
   :header-rows: 1

   * - Clock
     - Slow (1.08 V, 125 C)
     - Typical (1.20 V, 25 C)
     - Fast (1.32 V, -40 C)
   * - ``clk_core``
     - 1.917 ns
     - not written yet
     - 0.858 ns
   * - ``clk_pix``
     - 0.617 ns
     - not written yet
     - 0.272 ns

The figures are taken from the routed block's timing view of each corner, written from the same database as the Liberty models (``make views`` on the layout of sign-off run 3, runs/first-signoff.rst). They use nominal wire capacitance at both corners, where sign-off takes 12% more at the slow corner and 12% less at the fast one, so they are estimates. They will change with every routed run until the layout is frozen, so the chip's tree should be built against the views that are handed over with the final GDS.

Clocks and resets
-----------------

``clk_core`` runs at 130 MHz (7.692 ns) and ``clk_pix`` at 100 MHz (10.0 ns). The two are asynchronous, and the block makes no assumption about their phase or ratio beyond these periods. In scan shift both run at 25 MHz.

``rst_core_n`` and ``rst_pix_n`` are active low and may come from one source or from two. Each is asserted asynchronously and released through a two-flop synchronizer in its own domain. A reset must be held low for at least 16 ``clk_pix`` cycles (160 ns), and both clocks must run while it is held, because the pixel FIFO is emptied through a handshake between the two domains. Either reset alone leaves the other domain running in a defined state, as the Truss-LSE interface specification (Resets) describes. The two points that a chip designer tends to miss are these:

* After every release of ``rst_core_n``, power-up included, the first word on ``m_seg`` is a trailer with zero counts and the cut-short bit set (``m_seg_tdata`` = 0x8001_0000_0000_0000 with ``m_seg_tlast`` high). The segment sink must accept it.
* While ``rst_core_n`` is low, ``s_pix_tready`` falls within 4 ``clk_pix`` cycles, and beats accepted in those cycles are lost. The pixel source should stop sending or restart its frame after any reset.

With ``test_mode`` high the reset synchronizers are bypassed and the reset pins act directly, so the tester controls the resets.

Through bus
-----------

``feed_out`` in a ``clk_core`` cycle equals ``feed_in`` two cycles earlier, in every mode and through any reset. The two stages have no reset, so ``feed_out`` is unknown for the first two cycles after power-up. Both stages sit at the centre of the block, and the bus crosses each bank group in a channel at the height of its pins. Each side has 3.8 ns of input or output delay, which leaves the block 3.66 ns over about 1.5 mm on each side. Under the power-virus workload every bus bit toggles every cycle.

Power
-----

The block has two supply nets, VDD and VSS. Each rail has five pins on TopMetal1, three on the north edge and two on the south edge, and these are the only supply connections. The chip's TopMetal2 grid must land on every one of them with via arrays of its own. Inside, TopMetal1 bars along the north and south edges tie every TopMetal1 strap to the taps, and Metal5 straps feed the rows and the SRAMs' Metal4 supply pins. The block uses no layer above TopMetal1.

The block is signed off for static IR at 1.25 times its power-virus power with 2% drop per rail and 1.5% at any clock buffer (VDD drop plus VSS rise), measured with its own taps held at the supply. In the chip the drops of the levels add, so this is the block's own share. The drop of the chip's TopMetal2 grid and of the package down to the taps comes on top, and the chip's IR budget has to be split between the chip level and the block. The block's virus power is estimated at about 185 mW at the typical corner, which at 1.25 times is about 193 mA a rail, or about 39 mA a tap if the taps share it evenly. The measured figure comes from the virus run's power report, and the IR reports before and after repair are handed over with the views.

Test
----

.. list-table:: Test pins
   :header-rows: 1

   * - Pin
     - Use
   * - ``test_mode``
     - static, high for scan test, bypasses the reset synchronizers
   * - ``scan_en``
     - high to shift, low to capture, and opens every clock gate while high
   * - ``scan_in[i]``, ``scan_out[i]``
     - chain ``i``, chains 0 to 14 in ``clk_core`` and chain 15 in ``clk_pix``
   * - ``mbist_en``
     - static, high for memory BIST
   * - ``mbist_done``, ``mbist_fail``
     - BIST finished, and a mismatch found

There are 16 scan chains, shifted at 25 MHz on both clocks. The core chains are balanced by location at about 1,000 flops each (an estimate, the lengths are given when the chains are stitched), so a full load takes about 40 us. ``test_mode`` and ``mbist_en`` must be set before the resets are released and held while the mode lasts. With ``mbist_en`` high the memory BIST runs once after ``rst_core_n`` is released, over all 23 SRAMs at once with a March C- sequence and two data backgrounds. That is at least 10 x 512 x 2 = 10,240 core cycles (about 79 us), and the memory BIST run gives the exact count. ``mbist_done`` then stays high until the next reset, with ``mbist_fail`` high if any read differed. In BIST mode ``s_pix_tready`` and ``m_seg_tvalid`` stay low.

Hand-off views
--------------

``make views`` builds the hand-off views from the final routed database.

.. list-table::
   :header-rows: 1

   * - View
     - Content
     - File
   * - GDS
     - merged layout with the SRAM macros
     - ``build/flow/6_final.gds`` (``make gds``)
   * - LEF abstract
     - outline, pins, routing obstructions up to TopMetal1, supply pins on TopMetal1
     - ``build/views/truss_lse.lef``
   * - Liberty timing model
     - one per corner (slow, typical, fast), written each in a session of its own, with arcs counted from the clock pins so that the block's clock latency is inside them
     - ``truss_lse_slow_1p08V_125C.lib`` and ``truss_lse_fast_1p32V_m40C.lib`` in ``build/views``, functional mode only, no typical model yet
   * - Netlist
     - routed gate-level netlist with scan and the SRAM instances
     - ``truss_lse.v``, and ``truss_lse_power.v`` with the supply pins
   * - SPEF
     - extracted parasitics, max RC for the slow corner, min RC for the fast one, and typical
     - ``truss_lse_slow_1p08V_125C.spef`` and ``truss_lse_fast_1p32V_m40C.spef``, both nominal so far
   * - SDC
     - constraints for each mode (``func``, ``shift``, ``mbist``)
     - ``truss_lse.sdc`` (functional mode as the flow used it); the three mode files are in constraints/
   * - Pin order
     - every pin with its edge, layer and offset
     - ``truss_lse_pins.csv``
   * - IR reports
     - static drop maps at 1.25 times virus power, before and after repair
     - runs/ir-virus-vdd.png and runs/ir-virus-vss.png (no repair was needed)

Open items for the chip
-----------------------

* The typical-corner clock latency and timing model, and latencies on sign-off's corner capacitance (table above).
* The split of the chip's IR budget between the chip level and the block, given the block's 2% per rail and 1.5% at clock buffers.
* The pin coordinates and the final outline, from the first floorplan.
* The scan chain lengths, from the first stitched netlist.
* The file names of the hand-off views.
