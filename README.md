# Truss-LSE

Truss-LSE is the line-segment extraction engine of an industrial robot vision processor. It takes grey-scale frames of 640-pixel lines on an 8-bit AXI4-Stream (`clk_pix`, 100 MHz), smooths them with a 5x5 Gaussian, takes Sobel gradients, stores one entry per pixel in a 32-row band buffer of sixteen SRAM banks, and lets six walk lanes follow the gradient ridges from anchors while a least-squares fitter per lane cuts them into straight segments. Segments leave on a 64-bit AXI4-Stream (`clk_core`, 130 MHz), and every frame ends with a trailer word. A 144-bit bus of a neighbouring block passes through in exactly two core cycles. The block is one flat level, `truss_lse`, in IHP SG13G2 with 23 kit SRAMs.

![Routed Truss-LSE, line buffers along the north edge, the two bank groups high on the west and east, the anchor queue at the top of the centre, fitters and output in the south band](runs/final.png)

The picture is the routed block, drawn by `make picture-final` from `scripts/layout_picture.tcl` (the placed block is runs/placed.png).

## Targets and results

The RTL is frozen at 872d566 (runs/rtl-freeze.rst). Sign-off figures come from the whole sign-off runs in runs/first-signoff.rst, run 3 on the layout of the flow at db354e1 unless the row says otherwise, and the project's own checks from the same runs.

| Target | Limit | Result | Run |
|---|---|---|---|
| Size (logic cells, buffers and ties left out) | about 105,000 | 101,817 at `LANES` = 6 (trials at 1fa8da5: 5 lanes 85,944, 7 lanes 115,418) | synthesis; runs/lanes-choice.rst |
| Outline | 7 mm2 or less, 3:2, 62% start | die 2,826.7 x 1,893.8 um = 5.35 mm2, core 2,803.7 x 1,871.1 um, 61.9% at the start, 67.1% routed | `make check-utilization` |
| Walk rate (dense frame) | at least `LANES`/8 | 0.973 pixels a walk cycle, goal ratio 1.30 | testbench run dense |
| Setup, slow corner, 5% derate, extracted | no negative slack | not met: -0.055 ns at 3 bank address pins of 24,068 endpoints (func and mbist), TNS -0.086 ns | sign-off slack, run 3 |
| Hold, fast corner | no negative slack | +0.037 ns | sign-off slack, run 3 |
| Clock insertion delay | 3.0 ns | 2.505 ns slow, 1.140 ns fast (clk_core) | `make check-clock-tree` |
| Clock skew over register and SRAM pins | 0.6 ns | 0.538 ns slow, 0.290 ns fast | `make check-clock-tree` |
| SRAM clock pins against the register mean | at most 0.15 ns early | not met: up to 0.268 ns early at the slow corner | `make check-clock-tree` |
| Hold buffers | under 2% of cell area | 1.150% (2,015 cells) | `make check-hold-buffers` |
| Static IR at 1.25 x virus power | 2% per rail, 1.5% at clock buffers | VDD 0.828%, VSS 0.649%, clock-tree cells 1.093% | `make check-ir`; maps of run 1 in runs/ |
| Testbench | all pass | 12 runs and 2 port-level runs pass | sign-off bench |
| Coverage | 90% lines and branches | 100% and 100% (top testbench alone 99.9% and 99.4%) | sign-off coverage, doc/coverage.rst |
| Mutants | 26 of 30, 14 of 20 in control logic | 27 of 30, 18 of 20 | sign-off mutants |
| Scan flush, 16 chains | every chain | pass, 10,754 flops | `make scan-flush` |
| Four-state reset | no control output unknown | pass, 2,000 core cycles | `make reset-x` |
| Equivalence of the routed netlist with the RTL | proved | equivalent, about 70 s | `make equiv` |
| Sign-off in three modes at both corners | SIGNOFF PASS | not met: every check passes but setup at the slow corner, so the verdict is SIGNOFF OPEN with the pending list | runs/first-signoff.rst |

**The block is not signed off.** Run 3 passed 28 checks, among them DRC, LVS, antennas, IR, equivalence and the gate-level runs, and missed setup by 0.055 ns at three endpoints. What stays open is listed, with its figure, in `signoff/pending`.

## Closed

- Specification (doc/interface.rst), plan (doc/plan.rst), integration notes (doc/integration.rst), review table (doc/design_review.rst, findings R1 to R13, S1 to S6 and V1 to V15, each with the run or check that covers it).
- Reference model (model/) and the test cases it writes (tests/cases/).
- The RTL at full size, `LANES` = 6, with 23 SRAMs behind wrappers and memory BIST over all of them. It is frozen at 872d566.
- The self-checking testbench (tb/), written from the specification, with 12 runs, among them a reset inside a configuration packet and resets with a full pixel FIFO, and a port-level bench for two more cases (tests/unit/). Coverage is 100% of lines and branches.
- The flow at full size from synthesis to GDS: floorplan, power grid, scan swap and stitching, placement, the clock tree with its hand-built trunk, routing, the routed timing ECO and the GDS merge (flow/, Makefile). It routes with no router DRC violation.
- The project's own checks: floorplan and scan, the routed stage's DRC and slack, scan flush, four-state reset, clock tree, hold buffers, utilization, IR at 1.25 times the virus power with the drop maps, and the hand-off views (doc/checks.rst, doc/views.rst, tests/gate/).

## Open

- Setup misses by 0.055 ns at three bank address pins at the slow corner (run 3 in runs/first-signoff.rst). Those paths carry long crossbar wires and the SRAMs' hold padding.
- The SRAM clock pins arrive up to 0.268 ns before the register mean, against 0.15 ns. Clocking them later cost 0.18 ns of setup into the bank addresses (runs/first-signoff.rst).
- Five mutants survive. One (the BIST compare) needs a unit bench with a faulty memory model, and the other four cannot change an output (tb/README.rst).
- The hand-off views use nominal wire capacitance at both corners and cover the functional mode only (doc/views.rst).
- The requirement that the power virus make nearly every scan-grid pixel an anchor cannot hold: an anchor must be a maximum across its edge, and on full-contrast noise 37% of grid pixels pass that test (reference model).
- The anchor queue's 512 limit is reached only in the walk engine's unit bench, not at the top level.

## Use

The test command, which CI runs through `.ci/run` on a clean checkout:

    make ci

It runs `signoff run signoff/truss_lse.toml --only lock,design,bench,mutants,coverage` side by side with the flow at full size: synthesis, floorplan, placement, clock tree, routing and the routed ECO, then the floorplan and scan check, `signoff run --early` on the placed DEF, the check of the routed stage's DRC and slack against `signoff/pending`, the crossing and structure checks on the final layout, the scan flush, the four-state reset run and the equivalence proof of the routed netlist. It took 17 minutes on a clean clone at 45426f0, and passed.

`make signoff` builds every stage to GDS, runs the whole sign-off (about 50 minutes) with its record in runs/signoff.csv, and then the project's own checks, the drop maps and the hand-off views. Other targets: `make synth`, `place`, `cts`, `route`, `final`, `gds`, `views`, `checks`, `picture-final`, `make trial LANES=N` (a trial synthesis at another lane count). `python3 model/truss_model.py` and `python3 model/make_cases.py` run the reference model and rewrite the test cases (model/README.rst).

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
