# Truss-LSE

Truss-LSE is the line-segment extraction engine of an industrial robot vision processor. It takes grey-scale frames of 640-pixel lines on an 8-bit AXI4-Stream (`clk_pix`, 100 MHz), smooths them with a 5x5 Gaussian, takes Sobel gradients, stores one entry per pixel in a 32-row band buffer of sixteen SRAM banks, and lets six walk lanes follow the gradient ridges from anchors while a least-squares fitter per lane cuts them into straight segments. Segments leave on a 64-bit AXI4-Stream (`clk_core`, 130 MHz), and every frame ends with a trailer word. A 144-bit bus of a neighbouring block passes through in exactly two core cycles. The block is one flat level, `truss_lse`, in IHP SG13G2 with 23 kit SRAMs.

![Placed Truss-LSE, line buffers along the north edge, the two bank groups high on the west and east, the anchor queue at the top of the centre, fitters in the south band](runs/placed.png)

The picture is the placed block (before the clock tree and routing), drawn by `make picture` from `scripts/layout_picture.tcl`.

## Targets and results

The figures come from the runs named in the last column. RTL and flow at commit `946016d` (the CI run of a clean clone, which gave the same synthesis and placement figures as 76ecd6c), except where the run says otherwise. Placement figures use ideal clocks and estimated wires, so they are not sign-off figures.

| Target | Limit | Result | Run |
|---|---|---|---|
| Size (logic cells, buffers and ties left out) | about 105,000 | 101,817 at `LANES` = 6 (trials at 1fa8da5: 5 lanes 85,944, 7 lanes 115,418) | synthesis; trials in runs/first-placement.rst |
| Outline | 7 mm2 or less, 3:2, 62% start | die 2,826.7 x 1,893.8 um = 5.35 mm2, 64.5% utilization after placement | placement |
| Walk rate (dense frame) | at least `LANES`/8 = 0.75 pixels a walk cycle | 0.973, goal ratio 1.30 | testbench run dense, RTL |
| clk_core setup, slow corner, 0.23 ns uncertainty, 5% derate | no negative slack | +0.338 ns, TNS 0 (placed, ideal clocks) | placement |
| Hold, 50 ps uncertainty | no negative slack | not met yet: -0.511 ns at SRAM inputs with ideal clocks, left to hold repair after the tree | placement |
| Skew and insertion delay | 0.6 ns and 3.0 ns | not built yet | |
| Hold buffers | under 2% of cell area | not built yet | |
| Static IR at 1.25 x virus power | 2% per rail, 1.5% at clock buffers | not run yet | |
| Testbench, 11 runs | all pass | all pass, 35 s with the build | `make ci` |
| Mutants | 85% of 30, 70% of 20 in control logic | 26 of 30, 18 of 20 (at 872d566) | runs/mutant-reader.rst |
| Memory BIST on the final netlist | pass | passes on the RTL only | testbench run mbist |
| Sign-off in three modes at both corners | SIGNOFF PASS | early run on the placed design passes in all modes; full run not yet possible | `make early` |

**The block is not signed off.** The flow stops at placement. What is open is listed, with its figure, in `signoff/pending`.

## Closed

- Specification (doc/interface.rst), plan (doc/plan.rst), integration notes (doc/integration.rst) and the review table (doc/design_review.rst, findings R1 to R13, S1 to S6 and V1 to V15).
- Reference model (model/) with bit-exact front end and a cycle-exact walk engine, and the test cases it writes (tests/cases/).
- The whole RTL at full size, `LANES` = 6, with all 23 SRAMs behind wrappers, memory BIST over all of them, clock gates and synchronizers behind wrappers.
- The self-checking testbench (tb/), written from the specification, with 11 runs that all pass and compare every segment word and trailer with the model.
- Constraints for the func, shift and mbist modes (constraints/), synthesis, floorplan, power grid, scan swap and stitching, and placement (flow/, Makefile).

## Open

- Six surviving mutants need better tests (runs/mutant-reader.rst). The check itself passes, at 26 of 30 and 18 of 20.
- A run that resets inside a configuration packet, and one that resets with a full pixel FIFO.
- Clock tree with the hand-built trunk, hold repair, routing, GDS, the hand-off views and the full sign-off run.
- The project's own scripts for skew and insertion, hold-buffer area, IR at 1.25 times virus power, the scan flush and the four-state reset simulation.
- Coverage, from RTL freeze on.
- The requirement that the power virus make nearly every scan-grid pixel an anchor cannot hold: an anchor must be a maximum across its edge, and on full-contrast noise 37% of grid pixels pass that test (reference model).

## Use

The test command, which CI runs through `.ci/run` on a clean checkout:

    make ci

It runs `signoff run signoff/truss_lse.toml --only lock,design,bench,mutants`, then synthesis, floorplan and placement at full size, the floorplan and scan check on the placed design, `signoff run --early` on the placed DEF in every mode, and the crossing and structure checks on the placed netlist. It takes about 13 minutes from a clean checkout.

Other targets: `make synth`, `make place`, `make picture`, `make trial LANES=N` (a trial synthesis at another lane count). `python3 model/truss_model.py` and `python3 model/make_cases.py` run the reference model and rewrite the test cases (model/README.rst).

## Tools

The build needs the installed sign-off command `signoff`, which is the project's sign-off, the IHP SG13G2 PDK in `$PDK_ROOT`, Verilator, OpenROAD, ImageMagick (for the picture) and Python 3 with NumPy. Synthesis, the router, the simulator and the equivalence checker are named, with their versions and the step each runs, in tools/README.rst, and only the files in tools/ call them.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | the RTL, one module per file, top `truss_lse` |
| tb/ | the top-level testbench |
| tests/ | test cases from the model (cases/) and unit testbenches (unit/) |
| model/ | the reference model and the case generator |
| constraints/ | SDC by mode |
| flow/ | the layout scripts, by stage |
| scripts/ | the floorplan check and the layout picture |
| signoff/ | sign-off configuration, locked limits and the open items |
| doc/ | specification, plan, integration notes, review table |
| runs/ | run table and run records |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools |
