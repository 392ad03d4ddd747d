# Truss-LSE

Truss-LSE is the line-segment extraction engine of an industrial robot vision processor. It takes grey-scale frames of 640-pixel lines on an 8-bit AXI4-Stream (`clk_pix`, 100 MHz), smooths them with a 5x5 Gaussian, takes Sobel gradients, stores one entry per pixel in a 32-row band buffer of sixteen SRAM banks, and lets six walk lanes follow the gradient ridges from anchors while a least-squares fitter per lane cuts them into straight segments. Segments leave on a 64-bit AXI4-Stream (`clk_core`, 130 MHz), and every frame ends with a trailer word. A 144-bit bus of a neighbouring block passes through in exactly two core cycles. The block is one flat level, `truss_lse`, in IHP SG13G2 with 23 kit SRAMs.

![Routed Truss-LSE, line buffers along the north edge, the two bank groups high on the west and east, the anchor queue at the top of the centre, fitters and output in the south band](runs/final.png)

The picture is the routed block of release 1.1 (the ECO layout at 4ce9597), drawn by `make eco-picture` from `scripts/layout_picture.tcl` (the placed 1.0 block is runs/placed.png).

## Targets and results

Release 1.1 tests the 23 SRAMs' BIST in five groups, one after another, so that BIST mode draws less than the power virus and the IR sign-off covers every mode. It is an ECO on the routed 1.0 database (runs/eco-bist-groups.rst). The RTL of 1.0 stays frozen at 872d566, and the change is a patch that make applies to a copy (eco/bist_groups/). Every figure below comes from the closing run of release 1.1, `make signoff` in a clean clone at commit 4ce9597, on the ECO layout that it built, unless the row names another run. The machine's out-of-memory killer ended that run's first sign-off step while the extra-rules DRC ran beside it, so `make signoff` was started again in the same clone; it went straight to the sign-off on the same layout and ended with exit 0 (runs/closing-signoff-1.1.rst).

| Target | Limit | Result | Run |
|---|---|---|---|
| Size (logic cells, buffers and ties left out) | about 105,000 | 101,067 at `LANES` = 6 | sign-off size |
| Outline | 7 mm2 or less, 3:2, 62% start | die 2,826.72 x 1,893.78 um, die_area_um2 5,353,186 (goal 5,353,200), unchanged from 1.0; 68.3% routed | sign-off goals and frozen, `make check-utilization` |
| Walk rate (dense frame) | at least `LANES`/8 | 0.973 pixels a walk cycle, goal ratio 1.30 | sign-off bench, run dense |
| Setup, slow corner, 5% derate, extracted | no negative slack | +0.192 ns func and mbist, +0.313 ns shift; typical +2.035, fast +2.661 | sign-off slack |
| Hold, fast corner | no negative slack | +0.051 ns in every mode (typical +0.107, slow +0.212) | sign-off slack |
| Clock insertion delay, every mode | 3.0 ns | 2.636 ns slow, 1.147 ns fast (clk_core) | `make check-clock-tree` |
| Clock skew over register and SRAM pins, every mode | 0.6 ns | 0.495 ns slow, 0.224 ns fast | `make check-clock-tree` |
| SRAM clock pins' lead on the register mean | a figure (review finding A1) | 0.258 ns slow, 0.111 ns fast | `make check-clock-tree` |
| Hold buffers | under 2% of cell area | 1.073% (2,063 cells) | `make check-hold-buffers` |
| Static IR at 1.25 x virus power (81.95 mW) | 2% per rail, 1.5% at clock buffers | VDD 0.678%, VSS 0.642%, clock-tree cells 1.176% | `make check-ir` |
| BIST power of each group | at or below the virus's 81.95 mW | groups 0 to 3 (four banks each) 74.98 to 75.06 mW, group 4 (queue and line buffers) 72.31 mW; the worst 8.4% under the virus (the configuration's goal is 81.96 mW, set from the first 1.1 layout's virus) | sign-off power per group window, the configuration's goal (`make bist-groups`) |
| Static IR at 1.25 x each group's power | 2% per rail, 1.5% at clock buffers | rails at most 0.535% (VDD) and 0.541% (VSS), clock-tree cells at most 1.056% | `make bist-groups`; maps in runs/bist-groups-power.rst |
| Testbench, on the patched copy | all pass | 12 runs and 4 port-level runs pass | sign-off bench |
| Coverage | 90% lines and branches | 100% and 100% | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 in control logic | 29 of 30, 18 of 20 | sign-off mutants |
| Memory BIST on the final netlist | passes | `mbist_done` after 51,210 cycles, BENCH PASS, four starts | sign-off gatesim, `+test=mbist` |
| Scan flush, 16 chains | every chain | pass, 10,832 flops | `make scan-flush` |
| Four-state reset | no control output unknown | pass, 2,000 core cycles | `make reset-x` |
| Equivalence of the ECO netlist with the patched RTL | proved | sign-off equiv and rtl pass; `make eco-equiv` EQUIVALENT (27 s, working tree at 4ce9597) | sign-off, CI |
| What the ECO keeps of 1.0 | ports, pins, pin order, outline, placement, clock tree | kept; 1,346 cells added, 665 removed (each named), 0 moved, 0 resized, 3,373 nets rerouted | sign-off frozen |
| Flow timing against sign-off | within about 25 ps on the worst 20 endpoints | within 2.2 ps between registers; output ports 54 ps at the fast corner, listed as open | `make timing-agreement` |
| Sign-off in three modes at both corners | SIGNOFF PASS | SIGNOFF PASS, 31 checks pass; release run SIGNOFF PASS, 32 checks, record 30 of 30; `make signoff` exit 0 | runs/closing-signoff-1.1.rst |

**Sign-off passes, and three items stay open.** The closing run's sign-off gave SIGNOFF PASS, every own check of the targets passes, and the view check passes. Three items stay open, as signoff/pending lists them: the virus cannot make nearly every scan-grid pixel an anchor (best of three attempts 28%); scan shift has no workload, and a bound from the scan flush's activity (87.9 mW, an estimate) lies above the virus; and the flow reads the output ports 54 ps apart from sign-off at the fast corner (a `tool:` row, tried again in this run). The kit's extra DRC rules pass on this layout in a run of their own (runs/closing-signoff-1.1.rst).

## What changed in 1.1

Release 1.0 ran March C- on all 23 SRAMs at once. That run drew 139.18 mW against the virus's 81.83 mW, and at 1.25 times its power 323 clock-tree cells at the west and east edges saw up to 1.716% against 1.5% (runs/bist-groups-power.rst), so the IR sign-off on the virus left BIST mode out. In 1.1 four groups of four banks, one bank from each pin channel, and a fifth group of the anchor queue and the six line buffers run March C- twice each, one after another. Idle macros' BIST inputs are held still, a tag travels with each read so that a group's last compares are masked by its own group, and `mbist_done` rises 51,210 cycles after the release instead of 10,250 (Truss-LSE interface specification, Memory BIST). A first measurement with four groups left the worst only 3.8% under the virus, so the count went to five, which leaves every group about 8.5% under it. The ports, functional mode and shift mode do not change, and the outline, pins and pin order are those of 1.0 (sign-off's frozen check). The ECO adds 89 registers and drops 11, so the scan chains now hold 702 to 744 flops (chain 15 181) (doc/integration.rst).

## Releases

Release 1.1 is commit 4ce9597. Its closing run built the layout from a clean clone at 4ce9597; the commits after it change only documents, records and the pending list. A first closing at e111c8f also gave SIGNOFF PASS, but its layout left two 1.0 cells driving nets without a load, which the view check found; 4ce9597 removes them in the ECO stage and makes the stage's own check fail on any such net. `make signoff` builds the 1.0 database from the 1.0 scripts, applies the ECO, runs the sign-off of `signoff/truss_lse_bist_groups.toml` with its record and every own check on the ECO layout, and builds the views from it. The release run of sign-off (`signoff run signoff/truss_lse_bist_groups.toml --release`) on that layout gave SIGNOFF PASS with 32 checks, the record compared (30 of 30 figures within 2%).

Release 1.0 is commit 166ad1f. It stays buildable: `make signoff-1.0` builds it and runs its own configuration, `signoff/truss_lse.toml`, with the 1.0 record and checks, as in its closing run (runs/closing-signoff.rst).

## Closed

- Specification (doc/interface.rst), plan (doc/plan.rst), integration notes (doc/integration.rst), review table (doc/design_review.rst, findings R1 to R13, A1 and A2, S1 to S6, V1 to V15 and B1 to B5, each with the run or check that covers it).
- Reference model (model/) and the test cases it writes (tests/cases/).
- The RTL at full size, `LANES` = 6, with 23 SRAMs behind wrappers, frozen at 872d566, and the release 1.1 patch for memory BIST in five groups (eco/bist_groups/rtl.patch).
- The self-checking testbench (tb/), written from the specification, with 12 runs, port-level benches (tests/unit/), and the test patch of 1.1 (eco/bist_groups/test.patch): BIST time-outs, a FIGURE window for each group, and a stuck cell in a macro of every group and every type, one in the last words of the last group.
- The flow at full size from synthesis to GDS (flow/, Makefile), and the BIST groups ECO on its routed database (`make eco-layout`), whose repair touches only the ECO's cells and nets.
- The power-virus IR repair (runs/ir-repair.rst), and BIST mode under the IR sign-off through the groups (runs/bist-groups-power.rst).
- The project's own checks on the ECO layout: floorplan and scan, the routed stage's DRC and slack, scan flush, four-state reset, clock tree in every mode, hold buffers, utilization, IR at 1.25 times the virus and each group, and the flow's timing against sign-off (doc/checks.rst, tests/gate/).
- Hand-off views of the ECO layout (`make views`, doc/views.rst); the view check passes.

## Open

- The power virus cannot make nearly every scan-grid pixel an anchor, because an anchor must be a maximum across its edge. The best of three attempts pushed 28% of grid pixels. The kept frame pushes 8.8% but gives the most power, 81.94 mW on the ECO layout (runs/power-virus.rst).
- Scan shift has no simulated workload. A bound from the scan flush's activity gives 87.9 mW, above the virus, 16 mW of it in the SRAMs, whose enables nothing holds low in shift mode; the flush's own pattern gives 64.7 mW. Both are estimates, and IR under shift activity was not run (runs/bist-groups-power.rst).
- The flow reads the output ports' setup 54 ps worse than sign-off at the fast corner, because sign-off's SDC helper picks the port budgets' reference register by another rule in the router's timer (runs/closing-signoff.rst). Tried again in the 1.1 closing run at 4ce9597 with sign-off 1.6d: 54 ps.

## Use

The test command, which CI runs through `.ci/run` on a clean checkout:

    make ci

It runs `signoff run signoff/truss_lse.toml --only lock,design,bench,mutants,coverage` and the patched copy's testbench on the 1.1 configuration, side by side with the flow at full size: synthesis, floorplan, placement, clock tree, IR repair, routing and the routed ECO, then the floorplan and scan check, `signoff run --early` on the placed DEF, the check of the routed stage's DRC and slack against `signoff/pending`, the crossing and structure checks, the scan flush, the four-state reset run and the equivalence proof of the routed netlist, and then the synthesis of the patched copy, the BIST groups ECO, its DRC and slack check and the proof of its netlist against the patched RTL. It passed in 15 minutes in a clean clone at f92f16d with an empty HOME, and in 34 minutes at e111c8f while the closing sign-off ran beside it. At 1824f1c (the 4ce9597 layout, with the check for nets without a load) it passed in 19 minutes in a clean clone with an empty HOME.

`make signoff` builds every stage to GDS, the BIST groups ECO and its GDS, runs the sign-off of the ECO configuration with its record in runs/signoff.csv, and then the project's own checks, the power and IR of each BIST group, the timing agreement, the drop maps and the hand-off views, all on the ECO layout. `make signoff-1.0` does the same for release 1.0. Other targets: `make synth`, `place`, `cts`, `ir`, `route`, `final`, `gds`, `eco-copy`, `eco-synth`, `eco-layout`, `eco-gds`, `bist-groups`, `eco-checks`, `eco-equiv`, `views`, `checks`, `timing-agreement`, `picture-final`, `make trial LANES=N` (a trial synthesis at another lane count). `python3 model/truss_model.py` and `python3 model/make_cases.py` run the reference model and rewrite the test cases (model/README.rst).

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
| eco/ | the patches of release 1.1, which make applies to a copy under build/eco |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools |
