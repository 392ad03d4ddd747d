Closing sign-off run
====================

The closing run was made twice, each as ``make signoff THREADS=8`` in a clean clone with an empty build folder. The second, at commit 166ad1f, passed as a whole (exit 0, 36 minutes) and is the one the README quotes. It built a final DEF byte for byte equal to the first run's and wrote the same runs/signoff.csv, so the figures below hold for both. The first run, at 21b2688, is described first because its timing agreement is where the fault of the make rules showed.

.. code-block:: text

   SIGNOFF PASS truss_lse: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   check_floorplan: PASS (0 failures)
   SCAN FLUSH PASS: 16 chains, 10754 flops, 1538 shift cycles
   RESET X PASS: no control output unknown in 2000 core cycles after release
   check_clock_tree: PASS (0 misses over 6 corner and mode cases)
   check_hold_buffers: PASS (0 misses)
   check_utilization: PASS (0 misses)
   check_ir: PASS (0 misses)
   timing_agreement: OPEN (2 of 12 lists differ by over 25 ps on their worst 20 endpoints, listed in signoff/pending)
   VIEWS PASS

First closing run
-----------------

The closing run is ``make signoff THREADS=8`` in a clean clone of the repository at commit 21b2688, with an empty build folder. It synthesized the frozen RTL (872d566), rebuilt every stage to GDS (the IR repair stage included), ran the whole ``signoff run signoff/truss_lse.toml --record`` and then the project's own checks and the hand-off views. It took 40 minutes on this machine, 25 of them in sign-off.

Sign-off gave ``SIGNOFF PASS truss_lse: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``, and runs/signoff.csv holds the figures it recorded. The record check reads N/A in a run that writes the record. Every own check passed except the timing agreement, which first failed for a fault of the make rules and then, run by hand on the same layout, missed its 25 ps target at the output ports (below).

.. code-block:: text

   PASS  slack        60 of 60 items passed, 450 s
   PASS  ir           2 of 2 items passed, 928 s
   PASS  lvs          12 of 12 items passed, 1257 s
   PASS  drc          3 of 3 items passed, 1320 s
   SIGNOFF PASS truss_lse: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Timing
------

Worst slack of each mode and corner at sign-off. No endpoint misses anywhere, so TNS is 0 in every case.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slow
     - Setup typical
     - Setup fast
     - Hold slow
     - Hold typical
     - Hold fast
   * - func
     - +0.224 ns
     - +2.055 ns
     - +2.672 ns
     - +0.206 ns
     - +0.101 ns
     - +0.046 ns
   * - shift
     - +0.363 ns
     - +3.157 ns
     - +4.717 ns
     - +0.206 ns
     - +0.101 ns
     - +0.046 ns
   * - mbist
     - +0.224 ns
     - +2.055 ns
     - +2.672 ns
     - +0.206 ns
     - +0.101 ns
     - +0.046 ns

The flow's final stage read +0.221 ns setup and +0.046 ns hold on the same layout. The routed ECO made no repair round, because both were above its margins (0.02 and 0.01 ns), and moved one load cell to open a ring of wire that detailed routing had left on net ``_068467_``.

Agreement of the flow with sign-off
-----------------------------------

``make timing-agreement`` on the same layout, per mode and corner, worst 20 endpoints of sign-off against the flow's:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, mean and largest difference
     - Hold, mean and largest difference
   * - func and mbist
     - slow
     - -0.8 ps, 2.4 ps
     - +0.1 ps, 0.7 ps
   * - func and mbist
     - fast
     - -53.7 ps, 54.7 ps
     - +0.9 ps, 20.1 ps
   * - shift
     - slow
     - 0.0 ps, 0.4 ps
     - +0.1 ps, 0.7 ps
   * - shift
     - fast
     - 0.0 ps, 0.1 ps
     - +0.9 ps, 20.1 ps

All of the fast-corner setup list ends at ``feed_out`` outputs with 2.6 ns of slack, and the 20 ps hold entry starts at ``scan_in[11]``. Port budgets count from the registers' mean clock arrival through sign-off's SDC helper, which picks its reference register by another rule in the router's timer than in OpenROAD. Every endpoint between registers agrees within 2.4 ps. The row ``timing_agreement`` in signoff/pending keeps the port difference open. In ``make signoff`` the target first wrote its files to ``/agreement``, because make read the agreement rules before the check folder had a value. Commit 7fbc2d2 gives the rules their own defaults, and the figures above come from ``make timing-agreement`` run by hand in the closing clone with that fix.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Floorplan and scan (``make check-floorplan``)
     - pass
   * - Scan flush
     - pass, 16 chains, 10,754 flops, 1,538 shift cycles
   * - Four-state reset
     - pass, no control output unknown in 2,000 core cycles after release
   * - Clock tree, clk_core, every mode
     - insertion 2.582 ns slow and 1.133 ns fast, skew over register and SRAM pins 0.464 and 0.220 ns, SRAM lead 0.274 and 0.118 ns (a figure); clk_pix 0.762 ns and 0.035 ns at the slow corner
   * - Hold cells
     - 2,033 cells, 19,122 um2, 1.063% of the standard-cell area, the 320 store delay cells included
   * - Utilization
     - 61.9% at the start, 68.1% routed, die 2,826.72 x 1,893.78 um, die_area_um2 5,353,186
   * - IR at 1.25 times 81.20 mW
     - VDD 0.672%, VSS 0.638%, VDD drop plus VSS rise at a clock-tree cell 1.170% (``clkbuf_8_90_0``, bus stage area); sign-off's own IR figure 0.538%
   * - Hand-off views
     - pass, 9 timing models (three modes at three corners), SPEF per corner, SDC per mode, LEF, GDS, netlists, pin order and IR reports
   * - Timing agreement
     - miss at the output ports, as above

The equivalence proof of the routed netlist (``make equiv``) is not part of ``make signoff`` and was not run in the closing clone. Sign-off's own equivalence check passed (6 of 6 items), and CI runs ``make equiv``.

Memory BIST on the final netlist
--------------------------------

Sign-off's gate-level check ran ``+test=mbist`` on the routed netlist of this run four times (all-ones start and three random seeds). Each log (``build/signoff/full/gatesim/final/run.test=mbist.seed1.log`` and the others) reads:

.. code-block:: text

   run mbist, clk_core 7.692 ns, clk_pix 10.000 ns, LANES 6
   mbist_done after 10250 clk_core cycles
   BENCH PASS

The kit's SRAM models never fail, so the BIST's compare is shown failing only by the port-level bench with stuck-cell models (tests/unit/, ``truss_lse_mbist_tb``).

Release run
-----------

``signoff run signoff/truss_lse.toml --release`` judged the same layout in the closing clone (``build/signoff/release``, 26 minutes). It passed every release bar and compared the 20 recorded figures with runs/signoff.csv:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 643 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS truss_lse: 30 passed; not applicable: frozen, rebuilt, levels, faults

At a release the design's own testbench alone binds for coverage and mutants. The BIST compare mutant (``mbist_controller.sv:295``), which the port-level stuck-cell bench kills, therefore survives there with the four that cannot change an output, and the mutant bars still pass.

Left open
---------

* ``virus_anchor_share``: the virus cannot make nearly every scan-grid pixel an anchor. The best of three attempts pushed 28% of grid pixels, and the kept frame, at scan interval 1, gives the most power (runs/power-virus.rst).
* ``virus_below_mbist``: the memory BIST run draws more than the virus (138.67 mW against 80.47 mW on the layout of run 3), and at 1.25 times its power clock buffers at the west edge see up to 1.764%.
* ``timing_agreement``: the output ports, as above.

Not run: the IHP extra rules and density decks (``extra_rules = false``).
