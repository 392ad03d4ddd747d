# Truss-LSE

Truss-LSE is the line-segment extraction engine of an industrial robot vision processor. It takes grey-scale frames of 640-pixel lines on an 8-bit AXI4-Stream (`clk_pix`, 100 MHz), smooths them with a 5x5 Gaussian, takes Sobel gradients, stores one entry per pixel in a 32-row band buffer of sixteen SRAM banks, and lets six walk lanes follow the gradient ridges from anchors while a least-squares fitter per lane cuts them into straight segments. Segments leave on a 64-bit AXI4-Stream (`clk_core`, 130 MHz), and every frame ends with a trailer word. A 144-bit bus of a neighbouring block passes through in exactly two core cycles. The block is one flat level, `truss_lse`, in IHP SG13G2 with 23 kit SRAMs.

![Routed Truss-LSE, line buffers along the north edge, the two bank groups high on the west and east, the anchor queue at the top of the centre, fitters and output in the south band](runs/final.png)

The picture is the routed block, drawn by `make picture-final` from `scripts/layout_picture.tcl` (the placed block is runs/placed.png).

## Targets and results

The RTL is frozen at 872d566 (runs/rtl-freeze.rst). Every figure below comes from the closing run, `make signoff` in a clean clone at commit 166ad1f, which passed as a whole in 36 minutes (runs/closing-signoff.rst): the whole sign-off of the layout it built and the project's own checks on that layout, unless the row names another run.

| Target | Limit | Result | Run |
|---|---|---|---|
| Size (logic cells, buffers and ties left out) | about 105,000 | 101,794 at `LANES` = 6 (trials at 1fa8da5: 5 lanes 85,944, 7 lanes 115,418) | sign-off size; runs/lanes-choice.rst |
| Outline | 7 mm2 or less, 3:2, 62% start | die 2,826.72 x 1,893.78 um, die_area_um2 5,353,186 (goal 5,353,200), 61.9% at the start, 68.1% routed | sign-off goals, `make check-utilization` |
| Walk rate (dense frame) | at least `LANES`/8 | 0.973 pixels a walk cycle, goal ratio 1.30 | sign-off bench, run dense |
| Setup, slow corner, 5% derate, extracted | no negative slack | +0.224 ns func and mbist, +0.363 ns shift, TNS 0 | sign-off slack |
| Hold, fast corner | no negative slack | +0.046 ns in every mode, TNS 0 (slow corner +0.206 ns) | sign-off slack |
| Clock insertion delay, every mode | 3.0 ns | 2.582 ns slow, 1.133 ns fast (clk_core) | `make check-clock-tree` |
| Clock skew over register and SRAM pins, every mode | 0.6 ns | 0.464 ns slow, 0.220 ns fast | `make check-clock-tree` |
| SRAM clock pins' lead on the register mean | a figure, counted in the skew (review finding A1) | 0.274 ns slow, 0.118 ns fast | `make check-clock-tree` |
| Hold buffers | under 2% of cell area | 1.063% (2,033 cells, the 320 store delay cells included) | `make check-hold-buffers` |
| Static IR at 1.25 x virus power (81.20 mW) | 2% per rail, 1.5% at clock buffers | VDD 0.672%, VSS 0.638%, clock-tree cells 1.170% | `make check-ir`; maps before and after repair in runs/ir-repair.rst |
| Testbench | all pass | 12 runs and 4 port-level runs pass | sign-off bench |
| Coverage | 90% lines and branches | 100% and 100% (top testbench alone 99.9% and 99.4%) | sign-off coverage, doc/coverage.rst |
| Mutants | 26 of 30, 14 of 20 in control logic | 28 of 30, 18 of 20; the other two cannot change an output (tb/README.rst) | sign-off mutants |
| Memory BIST on the final netlist | passes | `mbist_done` after 10,250 cycles, BENCH PASS, four starts | sign-off gatesim, `+test=mbist` |
| Scan flush, 16 chains | every chain | pass, 10,754 flops | `make scan-flush` |
| Four-state reset | no control output unknown | pass, 2,000 core cycles | `make reset-x` |
| Equivalence of the routed netlist with the RTL | proved | sign-off equiv passes; `make equiv` passes in CI | sign-off equiv, CI |
| Flow timing against sign-off | within about 25 ps on the worst 20 endpoints | within 2.4 ps between registers, 20 ps on hold; output ports 54 ps at the fast corner, listed as open | `make timing-agreement` |
| Sign-off in three modes at both corners | SIGNOFF PASS | SIGNOFF PASS, 29 checks pass | runs/closing-signoff.rst |

**Sign-off passes, and the block is not fully signed off.** The closing run gave SIGNOFF PASS and every own check of the targets passes. Two requirements on the power virus stay open with their best figures, as signoff/pending lists them: the virus cannot make nearly every scan-grid pixel an anchor (best of three attempts 28%), and the memory BIST run draws more power than the virus, so the IR sign-off at 1.25 times the virus power does not cover BIST mode, where clock buffers at the west edge reach 1.764%.

## Release 1.0

Release 1.0 is commit 166ad1f, the commit of the closing run. The release run of sign-off (`signoff run signoff/truss_lse.toml --release`) judged the layout of 21b2688, which is byte for byte the one 166ad1f builds, and gave SIGNOFF PASS with 30 checks, the record compared (runs/closing-signoff.rst). The hand-off views are built by `make views` from that commit (doc/views.rst, doc/integration.rst). The block is released with the open items below.

## Closed

- Specification (doc/interface.rst), plan (doc/plan.rst), integration notes (doc/integration.rst), review table (doc/design_review.rst, findings R1 to R13, A1 and A2, S1 to S6 and V1 to V15, each with the run or check that covers it).
- Reference model (model/) and the test cases it writes (tests/cases/).
- The RTL at full size, `LANES` = 6, with 23 SRAMs behind wrappers and memory BIST over all of them. It is frozen at 872d566.
- The self-checking testbench (tb/), written from the specification, with 12 runs, and port-level benches for a long packet, test mode, memory BIST with a stuck cell in each macro type, and a frame that fills the anchor queue to 512 at six lanes (tests/unit/). Coverage is 100% of lines and branches.
- The flow at full size from synthesis to GDS: floorplan, power grid, scan swap and stitching, placement, the clock tree with its hand-built trunk, the store-branch hold delay ahead of the bank muxes, the IR repair stage, routing, the routed ECO on OpenROAD's extraction at each sign-off corner, and the GDS merge (flow/, Makefile). Every stage times with sign-off's corner parasitics (runs/closure-setup.rst).
- Setup into the bank addresses (review finding A2) and the SRAM clock lead (A1), closed in runs/closure-setup.rst.
- The power-virus IR repair, with maps of both rails before and after (runs/ir-repair.rst), and the power virus at scan interval 1 (runs/power-virus.rst).
- The project's own checks: floorplan and scan, the routed stage's DRC and slack, scan flush, four-state reset, clock tree in every mode, hold buffers, utilization, IR at 1.25 times the virus power with the drop maps, the flow's timing against sign-off, and the hand-off views (doc/checks.rst, doc/views.rst, tests/gate/).
- Hand-off views for func, shift and mbist at the slow, typical and fast corners with each corner's parasitics, the SDC per mode, LEF, GDS, netlists, pin order and IR reports (`make views`, doc/views.rst).

## Open

- The power virus cannot make nearly every scan-grid pixel an anchor, because an anchor must be a maximum across its edge. The best of three attempts pushed 28% of grid pixels. The kept frame, at scan interval 1, pushes 8.8% but gives the most power, 80.47 mW on the layout of run 3 (runs/power-virus.rst).
- The memory BIST run draws 138.67 mW against the virus's 80.47 mW on the layout of run 3. At 1.25 times the BIST power the rails pass, but 289 clock buffers at the west edge see up to 1.764% against 1.5%. The IR targets are set on the virus alone.
- The flow reads the output ports' setup 54 ps worse than sign-off at the fast corner, because sign-off's SDC helper picks the port budgets' reference register by another rule in the router's timer (runs/closing-signoff.rst).

## Use

The test command, which CI runs through `.ci/run` on a clean checkout:

    make ci

It runs `signoff run signoff/truss_lse.toml --only lock,design,bench,mutants,coverage` side by side with the flow at full size: synthesis, floorplan, placement, clock tree, IR repair, routing and the routed ECO, then the floorplan and scan check, `signoff run --early` on the placed DEF, the check of the routed stage's DRC and slack against `signoff/pending`, the crossing and structure checks on the final layout, the scan flush, the four-state reset run and the equivalence proof of the routed netlist. It took 12 minutes on a clean clone at 0de815d, and passed.

`make signoff` builds every stage to GDS, runs the whole sign-off with its record in runs/signoff.csv, and then the project's own checks, the timing agreement, the drop maps and the hand-off views. It took 36 minutes in the closing run. Other targets: `make synth`, `place`, `cts`, `ir`, `route`, `final`, `gds`, `views`, `checks`, `timing-agreement`, `picture-final`, `make trial LANES=N` (a trial synthesis at another lane count). `python3 model/truss_model.py` and `python3 model/make_cases.py` run the reference model and rewrite the test cases (model/README.rst).

## Tools

The build needs the installed sign-off command `signoff`, which is the project's sign-off, the IHP SG13G2 PDK in `$PDK_ROOT`, Verilator, OpenROAD, KLayout's Python module (for the GDS merge), ImageMagick (for the pictures) and Python 3 with NumPy. Synthesis, the router, the simulator and the equivalence checker are named, with their versions and the step each runs, in tools/README.rst, and only the files in tools/ call them.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | the RTL, one module per file, top `truss_lse` |
| tb/ | the top-level testbench |
| tests/ | test cases from the model (cases/), unit and port-level testbenches (unit/), gate-level runs (gate/) |
| model/ | the reference model and the case generator |
| constraints/ | SDC by mode |
| flow/ | the layout scripts, by stage |
| scripts/ | the project's own checks, the GDS merge and the layout picture |
| signoff/ | sign-off configuration, locked limits and the open items |
| doc/ | specification, plan, integration notes, review table |
| runs/ | run table and run records |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools |
