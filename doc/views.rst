Truss-LSE hand-off views
========================

The chip places ``truss_lse`` as one hard block. To do that it needs the block's layout, outline and pins, a timing model for each corner and mode, the netlist with its parasitics, the constraints the block was built to, the pin order, and the IR reports. ``make views`` writes all of these from a finished layout into ``build/views`` (``VIEWS_DIR``). It only reads the layout and never reruns a stage of the flow. The layout is named by ``VIEWS_LAYOUT`` without its suffix, ``build/flow/6_final`` by default, and its ``.odb``, ``.def`` and ``.gds`` must all be there. The IR reports come from the sign-off run that judged the same layout, ``build/signoff/full`` by default (``SIGNOFF_OUT``), which ``make signoff`` leaves before it calls ``make views``. To build the views of a saved layout, name it together with the sign-off run that judged it:

.. code-block:: text

   make views VIEWS_LAYOUT=build/snap/NAME/6_final SIGNOFF_OUT=build/signoff/RUN

A stamp of the layout and the corner settings keeps a second call from redoing the work. The sessions run two at a time (``VIEWS_JOBS``) with four threads each (``VIEWS_THREADS``).

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 32 40 28

   * - File
     - Content
     - Made by
   * - ``truss_lse.gds``
     - the merged layout with cells and SRAMs
     - copy of the layout's GDS
   * - ``truss_lse.lef``
     - abstract: size, signal pins with their antenna areas, supply taps, obstructions
     - ``write_abstract_lef``, then the TopMetal1 obstruction replaced by the grid's shapes
   * - ``truss_lse_MODE_CORNER.lib``
     - timing model, one for each of ``func``, ``shift`` and ``mbist`` at each corner
     - ``write_timing_model``, one session each
   * - ``truss_lse_CORNER.spef``
     - parasitics of every net at ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``
     - one extraction, scaled per corner as sign-off scales it
   * - ``truss_lse.v``
     - routed netlist without supply pins, spacer cells left out
     - ``write_verilog``
   * - ``truss_lse_power.v``
     - routed netlist with ``VDD`` and ``VSS``, every cell
     - ``write_verilog -include_pwr_gnd``
   * - ``truss_lse_MODE.sdc``
     - constraints of each mode, resolved to plain SDC
     - ``write_sdc`` in the mode's slow session
   * - ``truss_lse_pins.csv``
     - pin order: name, direction, side, layer, offset along the side, x and y in um
     - ``flow/lib/views.tcl`` from the database's pins
   * - ``ir/``
     - static drop maps (``VDD.png``, ``VSS.png``) at 1.25 times the virus power, sign-off's analysis logs, and the output of ``make check-ir``
     - ``scripts/ir_map.py`` and ``scripts/check_ir.py`` on the sign-off run
   * - ``truss_lse_spares.csv``
     - spare cells from release 1.3: cluster, instance, cell, x and y of the lower-left corner in um, orientation, and from release 1.4 whether a change took the cell (``taken``) or it is ``free`` (a header line only before 1.3)
     - ``scripts/spare_list.py`` from the DEF

Every timing session also leaves a ``.figures`` file with its worst setup and hold slack, each clock's period and the mean clock latency to the port registers. Each step leaves its wall time and peak memory in ``time/``, and the logs and intermediate files are in ``work/``.

Abstract
--------

The LEF is a ``CLASS BLOCK`` macro of exactly the die's size, with its origin at the die's lower left corner. Every port is a pin with the shape, layer and direction that the DEF gives it, and carries its antenna gate area (inputs) or diffusion area (outputs), so the chip's antenna check sees the block's side of each net. ``VDD`` and ``VSS`` have five taps each on TopMetal1, three at the north edge and two at the south edge, where the chip's TopMetal2 grid lands on them.

Metal1 to Metal5 are obstructed over the whole die, since the block's cells and signal wires fill them. TopMetal1 carries only the supply grid, so there the obstructions are exactly the grid's shapes (its straps and the bars along both edges), and the chip may use the gaps between them. The Truss-LSE integration notes give the figures.

Parasitics
----------

Sign-off reads the DEF into OpenROAD, gives each cut layer its own resistance (Cont 22 ohm, Via1 to Via4 20 ohm, TopVia1 4 ohm, TopVia2 2.2 ohm), extracts once with the platform's ``rcx_patterns.rules`` (model 0), and writes one SPEF. Its corners are that file with ``*C_UNIT`` set to 1.12 pF at the slow corner, 0.88 pF at the fast corner and 1 pF at the typical one. Resistance is not scaled. ``flow/lib/views_parasitics.tcl`` does the same in OpenROAD, and ``make`` writes the three corner files from it with ``sed``. We use OpenROAD here and not the router, whose own extraction gave 3% more capacitance on the same layout.

Timing models
-------------

Each model is written in a router session of its own, with only its corner's libraries loaded: the kit's ``sg13g2_stdcell_CORNER.lib`` and the three SRAM views of the same corner (``*_fast_1p32V_m55C.lib`` for the fast one). With several corners in one session the fast model would get the slow corner's clock-to-output, which hides hold misses at the chip. The kit has typical views of every standard cell and SRAM in the design, and each session stops if a cell has no view at its corner.

A session reads the database and its corner's SPEF, then the mode's constraints (``work/MODE_model.sdc``). That file is ``constraints/MODE.sdc`` with ``constraints/common.tcl`` inlined and the ``set_driving_cell`` line left out, because ``write_timing_model`` would otherwise count the driving cell into every arc. Clocks are propagated through the routed tree.

The arcs are counted from the block's clock pins, so the tree latency is inside them. Each clock pin also has its minimum and maximum tree delay, its minimum period and pulse width. The 5% derate of the constraints is applied to the block's own cells and wires. Clock uncertainty is not in the arcs, so the chip's own uncertainty applies on top. In every mode the ports are timed as follows:

* ``test_mode``, ``scan_en`` and ``mbist_en`` are held by the mode's case analysis and have no arcs.
* ``rst_core_n`` and ``rst_pix_n`` have setup arcs only, because the constraints bound them with a maximum delay and no hold check. In ``shift`` each has setup arcs to both clocks, since ``test_mode`` takes the reset synchronizers out of the path.
* ``m_seg_tdata[61:51]`` are tied low in the netlist (Truss-LSE interface specification, Output stream) and have no arcs.
* Every other input has setup and hold arcs, and every other output a clock-to-output arc with an early and a late table.

The three modes give models with the same pins and kinds of arcs but other values. In ``shift`` every clock gate is open and the scan paths are active, and in ``mbist`` the BIST controller drives the SRAMs. The chip should time each of its own modes with the block's model of that mode, so all three are handed over.

``write_timing_model`` does not carry path exceptions that use ``-through`` or ``-to`` into the model. The only such exceptions are the clock crossings of the pixel FIFO, and no port has arcs to both clocks except the resets in ``shift``, which have no such exception, so none of the models' arcs comes from a crossing.

Constraints and pin list
------------------------

``truss_lse_MODE.sdc`` is the mode's SDC as ``write_sdc`` resolves it in the slow session, with the clocks, case analysis, derates, exceptions and loads, and with the port delays counted from a register pin near the mean clock arrival (``-reference_pin``), as the Truss-LSE integration notes (Clock balancing) describe. The ``set_driving_cell`` line of the port budgets, which the session left out, is put back at the end.

The pin list has one row for each pin shape, in order round the die clockwise from its north-west corner. The offset runs along the side from its west or south end.

IR reports
----------

The ``ir/`` folder holds the drop maps that ``scripts/ir_map.py`` draws from sign-off's ``ir`` check, sign-off's analysis log of each rail, and the output of ``scripts/check_ir.py``, which scales the drop to 1.25 times the virus power and adds the drop at the clock-tree cells. Both scripts refuse a sign-off run that judged another DEF, and ``make views`` stops then. A drop over its limit is handed over as measured, because ``make check-ir`` judges it. The maps show the final layout, after the IR repair stage. The maps from before and after that stage are kept with its run record (runs/ir-repair.rst), not in the views.

The check
---------

``scripts/views_check.py`` reads every view and the DEF and prints one line a finding:

* the two netlists have the same ports, and the constant outputs are driven from tie cells;
* the GDS has one top cell on the die, with as many instances of every cell and SRAM as the DEF;
* the LEF has the die's size, every port with the netlist's direction, the DEF's shapes and its antenna area, the supply taps of the DEF, Metal1 to Metal5 closed, and TopMetal1 obstructions equal to the DEF's supply shapes on that layer, where no signal wire runs;
* the pin list agrees with the DEF in every row and is in order;
* each mode's SDC has its clocks, case analysis and driving cell, and its reference pins are on instances of the netlist;
* each model has the netlist's pins and the SDC's clocks, and the arcs listed above;
* within each mode, every model has the same arcs, and every clock-to-output and clock tree delay is shorter at each faster corner;
* each session's clock periods are the SDC's, and its mean latency lies within 50 ps of its model's tree delays and falls from corner to corner;
* each SPEF has every net and port of the DEF and its corner's ``C_UNIT``, and the three differ in nothing else;
* the IR folder has both maps and logs, and the two scripts' verdicts.

A missing file, an unread line or a crash is a failure. ``make views-fault`` runs the check on three bad inputs, each with the other views as built, and fails unless each is caught. On the views of release 1.2 (the ECO layout ``build/eco/shift_hold/flow/8_eco``, built by ``make signoff`` at c396095) it gave:

.. code-block:: text

   FAIL lef: 1 ports missing: feed_in[17]
   VIEWS FAIL: 1 problem
   no_pin: caught
   FAIL corners func: 444 delays are not shorter at the faster corner: feed_out[0] cell_rise fast_1p32V_m40C 4.617 >= typ_1p20V_25C 2.830 ns; ...
   FAIL figures func: fast_1p32V_m40C clk_core latency 0.963 ns outside the model's tree delays, 1.983 to 2.509 ns; ...
   VIEWS FAIL: 2 problems
   slow_as_fast: caught
   FAIL spef slow_1p08V_125C: C_UNIT (1.0, 'PF') and R_UNIT (1.0, 'OHM'), not 1.12 PF and 1 OHM
   VIEWS FAIL: 1 problem
   nominal_as_slow: caught

The views of the first 1.1 closing (e111c8f) gave the same three catches, each with three more SPEF lines, because that layout left two single-pin nets in the DEF that extraction does not write. ``make views-fault`` was not run on the views of the 1.1 layout at 4ce9597.

``make views-fault`` is not part of ``make signoff``. It was run by hand after ``make signoff``'s views, with the same ``VIEWS_LAYOUT`` and ``VIEWS_SDC_DIR``.

Views of release 1.3
--------------------

The views of release 1.3 are built by ``make views`` in its closing run, from the spare layout ``build/eco/spares/flow/9_spares``, with the IR reports of that run's sign-off (``build/signoff/spares_full``) and the shift patterns' drop maps. They differ from those of 1.2 by the spares: the GDS, netlists and SPEF carry the 2,261 spare and tie cells and their nets (2,369 in release 1.3.1, whose far spare flops have ties of their own), and ``truss_lse_spares.csv`` lists them. The views of release 1.3.1 are built the same way in its closing run. Those of release 1.4 come from the ECO layout ``build/eco/input_reset/flow/10_eco`` with the IR reports of ``build/signoff/input_full``. The spare list marks the 15 cells that the 1.4 change took, and the two spare flops that it renamed ``u_pix_fifo.u_run_sync`` leave the list. Ports, pins, pin order and outline are those of 1.2, as sign-off's frozen check found. The closing run's result is in runs/eco-spares.rst.

Views of release 1.2
--------------------

The views of release 1.2 were built by ``make views`` in its closing run at c396095, from the ECO layout ``build/eco/shift_hold/flow/8_eco``, with the IR reports of that run's sign-off (``build/signoff/shift_full``: 81.98 mW on the virus, worst drop 0.54% at that power) and the drop maps of the three shift patterns (``ir/shift_random``, ``ir/shift_0011``, ``ir/shift_0101``), which ``make shift-patterns`` adds. The ``shift`` models and SDC come from the release 1.2 shift constraints (``VIEWS_SDC_DIR``), in which ``scan_en`` is timed. The ports, pins, pin order and outline are those of 1.1 and 1.0, as sign-off's frozen check found. The check ended with ``VIEWS PASS``; each corner's SPEF holds the DEF's 131,720 nets.

Views of release 1.1
--------------------

The views of release 1.1 were built by ``make views`` in its closing run at 4ce9597, from the ECO layout ``build/eco/bist_groups/flow/7_eco``, with the IR reports of that run's sign-off (``build/signoff/eco_full``: 81.95 mW on the virus, worst drop 0.54% at that power). The ports, pins, pin order and outline are those of 1.0, as sign-off's frozen check found. The check ended with ``VIEWS PASS``; each corner's SPEF holds the DEF's 131,669 nets. The first closing at e111c8f had failed on the SPEF net count (131,656 against 131,658), which the ECO stage of 4ce9597 mends (runs/eco-bist-groups.rst).

Views of the 1.0 closing sign-off run
-------------------------------------

The views below were built by ``make views`` into an empty folder, as the last step of ``make signoff`` in the closing sign-off run at commit 21b2688 (runs/closing-signoff.rst), from that run's ``build/flow/6_final``. The IR reports come from the same run's sign-off (``build/signoff/full``), which passed its power and IR checks (81.20 mW, worst drop 0.54% on VDD at that power). The check passed:

.. code-block:: text

   ok netlist: 408 ports, 179 inputs and 229 outputs
   ok netlist: the copy with supply pins has the same ports and VDD VSS
   ok netlist: 11 constant outputs are driven from tie cells through buffers and inverters
   ok def: die 2826.72 x 1893.78 um, every port a pin with its direction
   ok gds: top cell truss_lse on the die, 301550 instances of 62 cells and SRAMs as in the DEF
   ok lef: size 2826.72 x 1893.78 um equals the die
   ok lef: 408 signal pins on Metal2 Metal3 Metal4 Metal5 with the netlist's directions and the DEF's shapes
   ok lef: every input has its gate area and every output its diffusion area for antenna checks
   ok lef: supply pin VDD (power): 5 taps on TopMetal1, 3 north and 2 south, as in the DEF
   ok lef: supply pin VSS (ground): 5 taps on TopMetal1, 3 north and 2 south, as in the DEF
   ok lef: Metal1 Metal2 Metal3 Metal4 Metal5 closed over the die, 236 obstructions on TopMetal1 equal to the DEF's supply shapes, and no signal wire there
   ok pins: 418 rows agree with the DEF, clockwise from the north-west corner (east 144, north 20, south 110, west 144)
   ok sdc func: clk_core 7.692 ns, clk_pix 10 ns; mbist_en=0 scan_en=0 test_mode=0; budgets from 2 reference pins of the netlist
   ok sdc shift: clk_core 40 ns, clk_pix 40 ns; mbist_en=0 scan_en=1 test_mode=1; budgets from 2 reference pins of the netlist
   ok sdc mbist: clk_core 7.692 ns, clk_pix 10 ns; mbist_en=1 scan_en=0 test_mode=0; budgets from 2 reference pins of the netlist
   ok liberty func fast_1p32V_m40C: truss_lse_func_fast_1p32V_m40C: 408 pins, setup and hold on 172 inputs, clock-to-output on 218 outputs, latest 1.931 ns
   ok liberty func slow_1p08V_125C: truss_lse_func_slow_1p08V_125C: 408 pins, setup and hold on 172 inputs, clock-to-output on 218 outputs, latest 4.821 ns
   ok liberty func typ_1p20V_25C: truss_lse_func_typ_1p20V_25C: 408 pins, setup and hold on 172 inputs, clock-to-output on 218 outputs, latest 2.974 ns
   ok liberty mbist fast_1p32V_m40C: truss_lse_mbist_fast_1p32V_m40C: 408 pins, setup and hold on 172 inputs, clock-to-output on 218 outputs, latest 1.931 ns
   ok liberty mbist slow_1p08V_125C: truss_lse_mbist_slow_1p08V_125C: 408 pins, setup and hold on 172 inputs, clock-to-output on 218 outputs, latest 4.821 ns
   ok liberty mbist typ_1p20V_25C: truss_lse_mbist_typ_1p20V_25C: 408 pins, setup and hold on 172 inputs, clock-to-output on 218 outputs, latest 2.974 ns
   ok liberty shift fast_1p32V_m40C: truss_lse_shift_fast_1p32V_m40C: 408 pins, setup and hold on 172 inputs, clock-to-output on 218 outputs, latest 1.931 ns
   ok liberty shift slow_1p08V_125C: truss_lse_shift_slow_1p08V_125C: 408 pins, setup and hold on 172 inputs, clock-to-output on 218 outputs, latest 4.821 ns
   ok liberty shift typ_1p20V_25C: truss_lse_shift_typ_1p20V_25C: 408 pins, setup and hold on 172 inputs, clock-to-output on 218 outputs, latest 2.974 ns
   ok corners func: 436 clock-to-output delays fall from slow_1p08V_125C to typ_1p20V_25C to fast_1p32V_m40C, fast_1p32V_m40C/slow_1p08V_125C between 0.39 and 0.45 (clock slew 0.1 ns, load 0.015 pF)
   ok corners shift: 436 clock-to-output delays fall from slow_1p08V_125C to typ_1p20V_25C to fast_1p32V_m40C, fast_1p32V_m40C/slow_1p08V_125C between 0.39 and 0.45 (clock slew 0.1 ns, load 0.015 pF)
   ok corners mbist: 436 clock-to-output delays fall from slow_1p08V_125C to typ_1p20V_25C to fast_1p32V_m40C, fast_1p32V_m40C/slow_1p08V_125C between 0.39 and 0.45 (clock slew 0.1 ns, load 0.015 pF)
   ok figures func: mean port-register latency in ns, slow_1p08V_125C clk_core 2.219 clk_pix 0.608 (setup +0.221, hold +0.206), typ_1p20V_25C clk_core 1.414 clk_pix 0.395 (setup +2.002, hold +0.102), fast_1p32V_m40C clk_core 0.961 clk_pix 0.270 (setup +2.598, hold +0.043)
   ok figures shift: mean port-register latency in ns, slow_1p08V_125C clk_core 2.219 clk_pix 0.608 (setup +0.430, hold +0.206), typ_1p20V_25C clk_core 1.414 clk_pix 0.395 (setup +3.194, hold +0.102), fast_1p32V_m40C clk_core 0.961 clk_pix 0.270 (setup +4.737, hold +0.043)
   ok figures mbist: mean port-register latency in ns, slow_1p08V_125C clk_core 2.219 clk_pix 0.608 (setup +0.221, hold +0.206), typ_1p20V_25C clk_core 1.414 clk_pix 0.395 (setup +2.002, hold +0.102), fast_1p32V_m40C clk_core 0.961 clk_pix 0.270 (setup +2.598, hold +0.043)
   ok spef slow_1p08V_125C: 130988 nets, every net of the DEF, capacitance unit 1.12 pF
   ok spef typ_1p20V_25C: 130988 nets, every net of the DEF, capacitance unit 1 pF
   ok spef fast_1p32V_m40C: 130988 nets, every net of the DEF, capacitance unit 0.88 pF
   ok spef: the 3 corners differ only in C_UNIT
   ok ir: maps and analysis logs of VDD VSS; check_ir: PASS (0 misses); ir_map: PASS (2 pictures)
   VIEWS PASS

.. list-table:: Steps
   :header-rows: 1

   * - Step
     - Writes
     - Wall time
     - Peak memory
   * - Abstract session
     - LEF (181 kB), netlists (16.1 MB and 30.1 MB), pin list (24 kB)
     - 1.5 s
     - 0.67 GB
   * - Extraction (OpenROAD)
     - nominal SPEF (150 MB)
     - 78 s
     - 0.58 GB
   * - Nine timing sessions, two at a time
     - Liberty (1.25 to 1.27 MB each), SDC (162 kB each)
     - 12 to 14 s each
     - 1.05 to 1.08 GB each
   * - Check
     - ``check.log``
     - 18 s
     - 0.50 GB

The whole target took about 165 s from an empty folder by the times of its files, with the GDS copy (171 MB), the three corner SPEF files and the IR reports.

Two comparisons with sign-off were made by hand on the files of the closing run. The three SPEF files equal those of its sign-off run (``build/signoff/full/parasitics``) line for line, apart from the date. The sessions' slack is close to sign-off's:

.. list-table:: Worst slack in ns, sessions of make views against sign-off's slack run on the same layout
   :header-rows: 1

   * - Mode and corner
     - Setup, views
     - Setup, sign-off
     - Hold, views
     - Hold, sign-off
   * - func, slow
     - +0.221
     - +0.224
     - +0.206
     - +0.206
   * - func, typical
     - +2.002
     - +2.055
     - +0.102
     - +0.101
   * - func, fast
     - +2.598
     - +2.672
     - +0.043
     - +0.046
   * - shift, slow
     - +0.430
     - +0.363
     - +0.206
     - +0.206
   * - mbist, typical
     - +2.002
     - +2.055
     - +0.102
     - +0.101

Hold, and setup at the slow corner in ``func`` and ``mbist``, agree within 3 ps. The other setup figures differ by up to 0.074 ns. At ``func`` fast the worst path of sign-off ends at ``feed_out``, where sign-off's SDC helper picks the port budgets' reference register by another rule in the router's timer than in OpenROAD (runs/closing-signoff.rst). On the layout of sign-off run 3 we traced that difference by hand in OpenROAD and the router, and on the closing layout we have not. In ``shift`` at the slow corner sign-off's worst path is the recovery of ``rst_core_n``. We have not traced the other rows. The models' arcs are counted from the clock pins and do not use the port budgets.

Known limits
------------

* The corners' parasitics are one nominal extraction with the capacitance scaled by 1.12 and 0.88, as sign-off does. The platform's rules hold one process model, so wire resistance is nominal at every corner, and the views are no truer than sign-off's own corners.
* The model's arcs include the block's 5% derate. If the chip derates the model's arcs as well, the block is counted twice.
* The ``area`` of the Liberty cell (about 5,020,000 um2) is the cells' area, not the die area (5,353,186 um2). The LEF's size is the one to use.
* The check compares the views with each other, with the DEF and with their own tables. It does not time the chip with the models against flat timing, run DRC or LVS on the GDS, or compare the models with sign-off's slack. The comparisons above were made once, by hand.
