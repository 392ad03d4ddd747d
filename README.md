# Truss-LSE

Truss-LSE is the line-segment extraction engine of an industrial robot vision processor. It takes grey-scale frames of 640-pixel lines on an 8-bit AXI4-Stream (`clk_pix`, 100 MHz), smooths them with a 5x5 Gaussian, takes Sobel gradients, stores one entry per pixel in a 32-row band buffer of sixteen SRAM banks, and lets six walk lanes follow the gradient ridges from anchors while a least-squares fitter per lane cuts them into straight segments. Segments leave on a 64-bit AXI4-Stream (`clk_core`, 130 MHz), and every frame ends with a trailer word. A 144-bit bus of a neighbouring block passes through in exactly two core cycles. The block is one flat level, `truss_lse`, in IHP SG13G2 with 23 kit SRAMs.

![Routed Truss-LSE, line buffers along the north edge, the two bank groups high on the west and east, the anchor queue at the top of the centre, fitters and output in the south band](runs/final.png)

The picture is the routed block of release 1.2 (the ECO layout built by `make signoff` at c396095), drawn by `make shift-picture` from `scripts/layout_picture.tcl` (the placed 1.0 block is runs/placed.png).

## Targets and results

Release 1.2 holds every SRAM port deselected while `scan_en` is high, times `scan_en` in scan shift, and signs shift power and IR off on three simulated shift patterns. It is an ECO on the routed 1.1 database (runs/eco-shift-hold.rst), which is itself an ECO on the routed 1.0 database (runs/eco-bist-groups.rst). The RTL of 1.0 stays frozen at 872d566, and each release's change is a set of patches that make applies to a copy (eco/bist_groups/, eco/shift_hold/). Every figure below comes from the closing run of release 1.2, `make signoff` at commit c396095 in the working checkout, whose layout stages were up to date by their content stamps, unless the row names another run. Its sign-off step gave SIGNOFF PASS and every own check passed but the timing agreement, whose script stopped on a long input line; the script was mended at 5f5fa5a and run again on that run's output, so `make signoff` itself ended with exit 2 (runs/eco-shift-hold.rst).

| Target | Limit | Result | Run |
|---|---|---|---|
| Size (logic cells, buffers and ties left out) | about 105,000 | 101,115 at `LANES` = 6 | sign-off size |
| Outline | 7 mm2 or less, 3:2, 62% start | die 2,826.72 x 1,893.78 um, die_area_um2 5,353,186 (goal 5,353,200), unchanged from 1.0; 68.3% routed | sign-off goals and frozen, `make check-utilization` |
| Walk rate (dense frame) | at least `LANES`/8 | 0.973 pixels a walk cycle, goal ratio 1.30 | sign-off bench, run dense |
| Setup, slow corner, 5% derate, extracted | no negative slack | +0.177 ns func and mbist, +0.310 ns shift (recovery; setup +4.098 ns); typical +2.035, fast +2.660 | sign-off slack |
| Hold, fast corner | no negative slack | +0.050 ns shift (`scan_en` to a scan enable), +0.051 ns func and mbist (typical +0.108, slow +0.213) | sign-off slack |
| `scan_en` timed in shift | every path from `scan_en` | setup at least +20.42 ns slow, hold at least +0.07 ns fast (own run on sign-off's parasitics), no root delay needed | `make shift-scan-en`, sign-off slack |
| Clock insertion delay, every mode | 3.0 ns | 2.636 ns slow, 1.147 ns fast (clk_core) | `make check-clock-tree` |
| Clock skew over register and SRAM pins, every mode | 0.6 ns | 0.495 ns slow, 0.223 ns fast | `make check-clock-tree` |
| SRAM clock pins' lead on the register mean | a figure (review finding A1) | 0.259 ns slow, 0.110 ns fast | `make check-clock-tree` |
| Hold buffers | under 2% of cell area | 1.073% (2,062 cells) | `make check-hold-buffers` |
| Static IR at 1.25 x virus power (81.98 mW) | 2% per rail, 1.5% at clock buffers | VDD 0.678%, VSS 0.643%, clock-tree cells 1.176% | `make check-ir` |
| Shift power, each pattern at 25 MHz | at or below the virus's 81.98 mW | random fill 47.70, 0011 48.53, 0101 69.07 mW (1.1 layout: 59.58, 61.37, 83.30 mW); SRAMs 2.2 to 3.9 mW | sign-off power per pattern window (`make shift-patterns`, `make shift-patterns-before`) |
| Static IR at 1.25 x each pattern's power | 2% per rail, 1.5% at clock buffers | rails at most 0.474% (VDD) and 0.480% (VSS), clock-tree cells at most 0.944% (0101) | `make shift-patterns`; maps in runs/eco-shift-hold.rst |
| SRAM enables held low in shift | all 48 pins, each held at least once | every pin low in 6,840 shift cycles, held against a high enable in 120 to 5,125; fails on the 1.1 netlist with all 48 | `make shift-hold-check`, `make shift-hold-check-fault` |
| BIST power of each group | at or below the virus's 81.98 mW | groups 0 to 3 75.00 to 75.07 mW, group 4 72.33 mW, the worst 8.4% under the virus | sign-off power per group window, the configuration's goal of 81.98 mW set from this layout's virus (`make shift-groups`) |
| Static IR at 1.25 x each group's power | 2% per rail, 1.5% at clock buffers | rails at most 0.536% (VDD) and 0.541% (VSS), clock-tree cells at most 1.056% | `make shift-groups` |
| Testbench, on the patched copy | all pass | 12 runs, 4 port-level runs and the extra benches pass | sign-off bench |
| Coverage | 90% lines and branches | 100% and 100% | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 in control logic | 29 of 30, 18 of 20; both mutants drawn in the new gates caught by the block-level held-enable bench | sign-off mutants |
| Memory BIST on the final netlist | passes | `mbist_done` after 51,210 cycles, BENCH PASS, four starts | sign-off gatesim, `+test=mbist` |
| Scan flush, 16 chains | every chain | pass, 10,832 flops | `make scan-flush` |
| Four-state reset | no control output unknown | pass, 2,000 core cycles | `make reset-x` |
| Equivalence of the ECO netlist with the patched RTL | proved | sign-off equiv and rtl pass against the 1.1 synthesized netlist with the hold gates added; `make shift-equiv` EQUIVALENT (43 s); all with `scan_en` at 0 (doc/checks.rst) | sign-off, CI |
| What the ECO keeps of 1.1 | ports, pins, pin order, outline, placement, clock tree | kept; 85 cells added, 34 removed (each named), 0 moved, 0 resized, 370 nets rerouted | sign-off frozen |
| Flow timing against sign-off | within about 25 ps on the worst 20 endpoints | within 2.2 ps between registers; output ports 54 ps at the fast corner, listed as open | `make timing-agreement` |
| Sign-off in three modes at both corners | SIGNOFF PASS | SIGNOFF PASS, 31 checks pass; release run SIGNOFF PASS, 32 checks, record 30 of 30 | runs/eco-shift-hold.rst |

**Sign-off passes, and two items stay open.** The closing run's sign-off gave SIGNOFF PASS, every own check of the targets passes, and the view check passes. Two items stay open, as signoff/pending lists them: the virus cannot make nearly every scan-grid pixel an anchor (best of three attempts 28%); and the flow reads the output ports 54 ps apart from sign-off at the fast corner (a `tool:` row, tried again in this run). The shift power row of 1.1 is closed by the measured patterns.

## What changed in 1.2

In releases 1.0 and 1.1 the SRAM enables follow the chain data in shift, so the macros are read and written on many shift edges. On the 1.1 layout the 0101 chain test draws 83.30 mW, above the virus, 18.15 mW of it in the SRAMs. Release 1.2 ANDs the inverse of `scan_en` into both memory enables of every port in the SRAM wrappers, 48 pins, and the layout folds `scan_en` into each enable's last gate, so no stage is added in front of a bank's `A_MEN` (46 gates, 34 cells replaced, 0 moved). The macros keep their contents in shift and their outputs keep their last read. `scan_en` was held constant in every mode; the shift constraints now leave it free with the scan ports' budget, and time it into both clocks' registers. Functional and BIST behaviour, the ports, pins, pin order and outline do not change (sign-off's frozen check against 1.1), and no register is added, so the chains are those of 1.1. Sign-off's equivalence takes the 1.1 synthesized netlist with the 48 gates added as its reference, because resynthesis of the patched RTL restructured a fitter multiplier that the register-by-register proof could not decide (runs/eco-shift-hold.rst).

## Releases

Release 1.2.1 is commit 02e8a95: the 1.2 design, layout and configuration with mended make rules. `make signoff` in a clean clone of 4a967a9 (1.2) with an empty build folder rebuilt the layout through both ECOs and then failed every sign-off check at once, because the `signoff` target did not depend on the patched 1.2 copy that the configuration reads (`design.json` and the extra benches), and the checks that read the sign-off run failed after it. The `signoff` and shift check targets now depend on that copy, the 1.1 sign-off on its synthesized copy, and each group run on its copy. `make signoff` at 02e8a95 in a clean clone with an empty build folder then ended with exit 0 in 1 h 40 min: SIGNOFF PASS with 31 checks, every own check passing but the timing agreement, which is OPEN on the listed `tool:` row, the view check passing, and the virus, group and pattern powers equal to those of the 1.2 closing run (81.976 mW; 75.04, 75.00, 75.07, 75.02 and 72.33 mW; 47.70, 48.53 and 69.07 mW).

Release 1.2 is commit d497d99, whose layout, configuration and checks are those of the closing run at c396095 with the timing agreement script mended; the commit after it records the release run. The release run of sign-off (`signoff run signoff/truss_lse_shift_hold.toml --release`) on the 1.2 layout at 99a47ce gave SIGNOFF PASS with 32 checks, the record compared (30 of 30 figures within 2%); at a release only the design's own bench counts for mutants, so the two drawn in the new gates were set aside by sign-off's scan-mode rule there (27 of 30 caught). Its closing run (`make signoff` at c396095) built nothing new, since every layout stage was up to date, and ran the sign-off of `signoff/truss_lse_shift_hold.toml` with its record, every own check, the power and IR of the virus, the BIST groups and the shift patterns, and the views, all on the 1.2 layout. The commits after c396095 mend the timing agreement script and change documents and records. `make signoff` builds the 1.0 database from the 1.0 scripts, applies both ECOs and does all of this; `make signoff-1.1` and `make signoff-1.0` sign off the earlier releases on their own configurations and layouts.

Release 1.1 is commit 4ce9597, with `signoff/truss_lse_bist_groups.toml`; its closing run gave SIGNOFF PASS with 31 checks and the release run 32 (runs/closing-signoff-1.1.rst). `make signoff-1.1` builds it and runs its configuration and checks.

Release 1.0 is commit 166ad1f. It stays buildable: `make signoff-1.0` builds it and runs its own configuration, `signoff/truss_lse.toml`, with the 1.0 record and checks, as in its closing run (runs/closing-signoff.rst).

## Closed

- Specification (doc/interface.rst, with the scan test of release 1.2), plan (doc/plan.rst), integration notes (doc/integration.rst), review table (doc/design_review.rst, findings R1 to R13, A1 and A2, S1 to S6, V1 to V15, B1 to B5 and C1 to C4, each with the run or check that covers it).
- Reference model (model/) and the test cases it writes (tests/cases/).
- The RTL at full size, `LANES` = 6, with 23 SRAMs behind wrappers, frozen at 872d566, the release 1.1 patch for memory BIST in five groups (eco/bist_groups/rtl.patch) and the release 1.2 patch that holds the SRAM enables low in shift (eco/shift_hold/rtl.patch).
- The self-checking testbench (tb/), written from the specification, with 12 runs, port-level benches (tests/unit/), the test patch of 1.1 (BIST groups, stuck cells) and that of 1.2 (eco/shift_hold/test.patch): the shift workload with a FIGURE window for each pattern and its `scan_out` checks, a bench of the three wrappers and a block-level bench that fails on any enable high with `scan_en` high.
- The flow at full size from synthesis to GDS (flow/, Makefile), the BIST groups ECO on its routed database (`make eco-layout`) and the shift hold ECO on that (`make shift-layout`), whose repair touches only the ECO's cells and nets.
- The power-virus IR repair (runs/ir-repair.rst), BIST mode under the IR sign-off through the groups (runs/bist-groups-power.rst), and scan shift under it through the held enables (runs/eco-shift-hold.rst).
- The project's own checks on the 1.2 layout: floorplan and scan, the routed stage's DRC and slack, scan flush, four-state reset, held enables in shift, clock tree in every mode, hold buffers, utilization, IR at 1.25 times the virus, each group and each shift pattern, and the flow's timing against sign-off (doc/checks.rst, tests/gate/).
- Hand-off views of the 1.2 layout with the shift drop maps (`make views`, doc/views.rst); the view check passes and `make views-fault` catches its three faulty inputs.

## Open

- The power virus cannot make nearly every scan-grid pixel an anchor, because an anchor must be a maximum across its edge. The best of three attempts pushed 28% of grid pixels. The kept frame pushes 8.8% but gives the most power, 81.98 mW on the 1.2 layout (runs/power-virus.rst).
- The flow reads the output ports' setup 54 ps worse than sign-off at the fast corner, because sign-off's SDC helper picks the port budgets' reference register by another rule in the router's timer (runs/closing-signoff.rst). Tried again in the 1.2 closing run at c396095 with sign-off 1.6d: 54 ps.
- The kit's extra DRC rules were not run on the 1.2 layout. (The 1.2 closing run's exit 2 and its layout from a working build are settled by the clean-clone run of release 1.2.1 below, which ended with exit 0.)

## Use

The test command, which CI runs through `.ci/run` on a clean checkout:

    make ci

It runs `signoff run signoff/truss_lse.toml --only lock,design,bench,mutants,coverage` and the patched copies' testbenches on the 1.1 and 1.2 configurations, side by side with the flow at full size: synthesis, floorplan, placement, clock tree, IR repair, routing and the routed ECO, then the floorplan and scan check, `signoff run --early` on the placed DEF, the check of the routed stage's DRC and slack against `signoff/pending`, the crossing and structure checks, the scan flush, the four-state reset run and the equivalence proof of the routed netlist, then the synthesis of the 1.1 copy, the BIST groups ECO, its DRC and slack check and the proof of its netlist against the 1.1 RTL, and last the synthesis of the 1.2 copy, the shift hold ECO, its DRC and slack check, the proof of its netlist against the 1.2 RTL and the held-enable check on it and on the 1.1 netlist. At c396095 it passed in 27 minutes in a clean clone with an empty HOME while the closing sign-off ran beside it, and at d497d99 in 26 minutes beside the release run (1.1 at 1824f1c: 19 minutes).

`make signoff` builds every stage to GDS, both ECOs and their GDS, runs the sign-off of the 1.2 configuration with its record in runs/signoff.csv, and then the project's own checks, the power and IR of each BIST group and each shift pattern, the timing agreement, the drop maps and the hand-off views, all on the 1.2 layout. `make signoff-1.1` and `make signoff-1.0` do the same for the earlier releases. Other targets: `make synth`, `place`, `cts`, `ir`, `route`, `final`, `gds`, `eco-copy`, `eco-layout`, `shift-copy`, `shift-synth`, `shift-synth-held`, `shift-layout`, `shift-gds`, `shift-patterns`, `shift-patterns-before`, `shift-groups`, `shift-scan-en`, `shift-hold-check`, `shift-equiv`, `shift-checks`, `views`, `checks`, `timing-agreement`, `shift-picture`, `make trial LANES=N` (a trial synthesis at another lane count). `python3 model/truss_model.py` and `python3 model/make_cases.py` run the reference model and rewrite the test cases (model/README.rst).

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
| eco/ | the patches of releases 1.1 and 1.2, which make applies to copies under build/eco |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools |
