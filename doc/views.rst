Truss-LSE hand-off views
========================

The chip places ``truss_lse`` as one hard block, and it needs the block's outline and pins, a timing model for each corner, the netlist with its parasitics, the constraints the block was built to, and the pin order. ``make views`` writes all of these from the final routed database, ``build/flow/6_final.odb``, into ``build/views`` (``VIEWS_DIR``). It only reads the database, with the SDC and DEF that the final stage wrote beside it, and never reruns a stage of the flow. ``VIEWS_ODB=build/snap/r1/6_final.odb`` builds the views of a saved copy instead.

The target runs three router sessions of two threads each (``VIEWS_THREADS``), one after the other, and then the check described below. A stamp of the database and the scripts keeps a second call from doing the work again. The GDS is not copied here. It is the output of ``make gds`` beside the database.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 28 36 22 14

   * - File
     - Content
     - Made by
     - Corner
   * - ``truss_lse.lef``
     - abstract: size, signal pins with their shapes and antenna areas, supply pins, obstructions
     - ``write_abstract_lef -bloat_occupied_layers``
     - none
   * - ``truss_lse_slow_1p08V_125C.lib``
     - timing model, functional mode
     - ``write_timing_model`` in a session with only the slow libraries
     - slow, 1.08 V, 125 C
   * - ``truss_lse_fast_1p32V_m40C.lib``
     - timing model, functional mode
     - ``write_timing_model`` in a session with only the fast libraries
     - fast, 1.32 V, -40 C (SRAMs -55 C)
   * - ``truss_lse_slow_1p08V_125C.spef``, ``truss_lse_fast_1p32V_m40C.spef``
     - parasitics of every net
     - ``extract_parasitics`` in the session of that corner
     - nominal RC in both (see Known limits)
   * - ``truss_lse.v``
     - routed netlist without supply pins, spacer cells left out
     - ``write_verilog``
     - none
   * - ``truss_lse_power.v``
     - routed netlist with ``VDD`` and ``VSS``, every cell
     - ``write_verilog -include_pwr_gnd``
     - none
   * - ``truss_lse.sdc``
     - functional constraints as the final stage wrote them
     - copy of ``6_final.sdc``
     - none
   * - ``truss_lse_pins.csv``
     - pin order: name, direction, layer, edge, x and y in um
     - ``flow/lib/views.tcl`` from the database's pins
     - none

Each corner also leaves a ``.figures`` file with its slack and the mean clock latency to the port registers, and every step a ``.time`` file with its wall time and peak memory.

Abstract
--------

The LEF is a ``CLASS BLOCK`` macro of exactly the die's size, with its origin at the die's lower left corner. Every port is a pin with the shape, layer and direction that the DEF gives it, and carries its antenna gate area (inputs) or diffusion area (outputs), so the chip's antenna check sees the block's side of each net. ``VDD`` and ``VSS`` have five shapes each on TopMetal1, three at the north edge and two at the south edge, where the chip's TopMetal2 grid lands on them.

Every layer from Metal1 to TopMetal1 is obstructed over the whole die. The chip can therefore cross the block only on TopMetal2, and reaches the supply taps from there. The signal pins sit on Metal2 to Metal5 at the die's edge.

Timing models
-------------

Each model is written in a router session that has only its own corner's libraries loaded: the kit's ``sg13g2_stdcell_slow_1p08V_125C.lib`` and the SRAMs' ``*_slow_1p08V_125C.lib`` for the slow view, and ``sg13g2_stdcell_fast_1p32V_m40C.lib`` with the SRAMs' ``*_fast_1p32V_m55C.lib`` for the fast one. With both corners in one session, the fast view would get the slow corner's clock-to-output and hide hold misses at the chip level.

The session extracts the routed wires with the platform's ``rcx_patterns.rules``, writes the SPEF and reads it back, and then reads ``func_model.sdc``. That file is made by ``make`` from ``constraints/func.sdc`` with the shared constraints inlined and the ``set_driving_cell`` line left out, because the driving cell would otherwise be counted into every arc. The block's clocks are propagated through the routed tree.

The arcs are counted from the block's clock pins, so the tree latency is inside them. Each clock pin also has its minimum and maximum tree delay, its minimum period and pulse width. The 5% derate of the constraints is applied to the block's own cells and wires, and clock uncertainty is not in the arcs, so the chip's own uncertainty applies on top. The model covers the functional mode only:

* ``test_mode``, ``scan_en`` and ``mbist_en`` are held by case analysis and have no arcs. Scan shift and memory BIST timing are not modelled.
* ``rst_core_n`` and ``rst_pix_n`` have a setup arc only, because the constraints bound them with a maximum delay and no hold check.
* ``m_seg_tdata[61:51]`` are tied low in the netlist (Truss-LSE interface specification, Output stream) and have no arcs.
* Every other input has setup and hold arcs, and every other output a clock-to-output arc with an early and a late table.

The router warns that ``write_timing_model`` leaves out path exceptions with ``-through`` or ``-to``. The only such exceptions are the clock crossings of the pixel FIFO, and no port has arcs to both clocks in either view, so none of the model's arcs comes from a crossing.

.. list-table:: Figures of each corner's session (first run below)
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
   * - Setup WNS, functional mode
     - +0.049 ns
     - +2.583 ns
   * - Hold WNS, functional mode
     - +0.087 ns
     - +0.030 ns
   * - Mean clock latency to the port registers, ``clk_core``
     - 1.959 ns
     - 0.863 ns
   * - Mean clock latency to the port registers, ``clk_pix``
     - 0.607 ns
     - 0.268 ns
   * - Clock tree delay in the model, ``clk_core``, 0 ns clock slew (min, max)
     - 1.737, 2.098 ns
     - 0.778, 0.950 ns
   * - Minimum period in the model, ``clk_core``
     - 7.643 ns
     - 3.275 ns
   * - Latest clock-to-output at 0.1 ns clock slew and 15 fF
     - 4.362 ns
     - 1.850 ns

Note that the fast hold figure (+0.030 ns) is smaller than the final stage's +0.056 ns, which that stage reports with both corners loaded in one session.

Parasitics, netlists, constraints and pin list
----------------------------------------------

The SPEF of each corner holds all 125,405 nets of the DEF, with their coupling capacitances. Both are the platform's nominal extraction, as explained under Known limits.

``truss_lse.v`` leaves out every spacer cell (fillers and decaps), since they carry no signal. ``truss_lse_power.v`` keeps every cell and adds ``VDD`` and ``VSS`` as ports, for LVS and power tools.

``truss_lse.sdc`` is the functional SDC that the final stage wrote. The port delays in it are taken from a register pin whose clock arrival is nearest the mean (``-reference_pin``), as the Truss-LSE integration notes (Clock balancing) describe, and the driving cell and output loads of the port budgets are kept.

The pin list has one row for each pin shape, 418 rows for 408 ports and ten supply taps, in order round the die clockwise from its north-west corner. The edge is the one nearest the shape, so the supply taps, which sit just inside the die, are listed at the north or south edge.

.. code-block:: text

   name,direction,layer,edge,x_um,y_um
   VDD,inout,TopMetal1,north,471.120,1877.440
   VSS,inout,TopMetal1,north,487.080,1863.440
   rst_pix_n,input,Metal2,north,1357.920,1893.420
   s_pix_tdata[0],input,Metal4,north,1367.040,1893.420

Check
-----

``scripts/views_check.py`` runs at the end of ``make views`` and fails the target on any disagreement. It reads the netlist's module header as the reference for ports and directions, and checks:

* the copy of the netlist with supply pins has the same signal ports, plus ``VDD`` and ``VSS``;
* every port is a pin of the DEF, of the LEF and of both Liberty views, with the same direction, and none of them has a signal pin more;
* the LEF's size equals the DEF's die area, its pins have the DEF's shapes and each an antenna area, its supply pins lie on TopMetal1 only, and it has obstructions;
* every row of the pin list matches a pin shape of the DEF in name, direction, layer and centre, and names the nearest edge;
* the SDC's clocks are the Liberty views' clock pins, and each clock pin has its tree delays;
* in each Liberty view every input has setup and hold arcs and every output a clock-to-output arc, except the ports listed in ``mk/views.mk`` (the three mode pins, the two resets with setup only, and the constant outputs, which are traced in the netlist to a tie cell);
* both views have the same arcs on every pin, and every fast clock-to-output delay is below the slow one, compared at 0.1 ns clock slew and 15 fF;
* each SPEF names the design, lists every port with its direction and holds as many nets as the DEF.

A file that is missing or cannot be read, or a line that the parsers do not expect, fails the check. ``make views-fault`` runs it on two faulty inputs and fails unless both are caught. The first is the LEF with the pin ``feed_in[17]`` removed, and the second hands the slow model over as the fast one.

.. code-block:: text

   FAIL lef: 1 ports missing: feed_in[17]
   VIEWS FAIL: 1 problem
   faulty LEF caught
   FAIL corners: 872 fast clock-to-output delays are not below the slow ones: feed_out[0] cell_rise 4.169 >= 4.169 ns; ...
   VIEWS FAIL: 1 problem
   slow model as the fast one caught

As a one-off, we also read both Liberty views into OpenSTA and the LEF into OpenROAD with the kit's technology LEF. Both read without error (one cell of 410 pins, 2,826.72 x 1,893.78 um). This is not part of ``make views``.

First run
---------

The views were built by ``make views`` into an empty folder, with the scripts of commit ``f4c0162``, from the routed database of the run ``route-final`` (Truss-LSE run record, First clock tree and route), whose RTL is that of ``946016d``. The saved copy in ``build/snap/r1`` is identical to it. The check passed:

.. code-block:: text

   ok pins: 418 rows agree with the DEF (east 144, north 20, south 110, west 144)
   ok liberty slow: truss_lse_slow_1p08V_125C: 408 pins, clocks clk_core clk_pix, setup and hold on 172 inputs, clock-to-output on 218 outputs, latest 4.362 ns
   ok liberty fast: truss_lse_fast_1p32V_m40C: 408 pins, clocks clk_core clk_pix, setup and hold on 172 inputs, clock-to-output on 218 outputs, latest 1.850 ns
   ok corners: 872 clock-to-output delays, fast/slow between 0.42 and 0.44 (clock slew 0.1 ns, load 0.015 pF)
   ok spef slow: 125405 nets, every net of the DEF
   VIEWS PASS

.. list-table:: Steps of the first run
   :header-rows: 1

   * - Step
     - Writes
     - Wall time
     - Peak memory
   * - Abstract session
     - LEF (170 kB), netlists (15.6 MB and 29.6 MB), pin list (20 kB)
     - 1.7 s
     - 0.66 GB
   * - Slow session
     - Liberty (1.24 MB), SPEF (217 MB)
     - 43 s
     - 1.13 GB
   * - Fast session
     - Liberty (1.24 MB), SPEF (217 MB)
     - 43 s
     - 1.13 GB
   * - Check
     - ``check.log``
     - 7.4 s
     - 0.14 GB

The whole target took 96 s from an empty folder, the SDC copy (191 kB) included.

Known limits
------------

* The platform's extraction rules hold one process model, so both SPEF files, and the wire part of both models, are nominal. Sign-off times the slow corner with maximum RC and the fast one with minimum RC, about 11% either side of nominal, so the slow model is slightly optimistic on its wires and the fast one slightly pessimistic.
* Only the functional mode is modelled, and only ``func`` constraints are handed over. The chip has no model of scan shift or memory BIST timing through the block, and the ``shift`` and ``mbist`` SDC are not resolved here.
* There is no typical-corner view, although the Truss-LSE integration notes list one.
* The model's arcs include the block's 5% derate. If the chip derates the model's arcs as well, the block is counted twice.
* The ``area`` of the Liberty cell (5,017,587 um2) is not the die area (5,353,225 um2). The LEF's size is the one to use.
* The check compares views with each other, with the DEF and with the tables' own values. It does not time the chip with the models against flat timing, and it does not look at the GDS.
