# Truss-LSE

Truss-LSE is the line-segment extraction engine of an industrial robot vision processor. It takes grey-scale frames of 640-pixel lines on an 8-bit AXI4-Stream (`clk_pix`, 100 MHz), smooths them with a 5x5 Gaussian, takes Sobel gradients, stores one entry per pixel in a 32-row band buffer of sixteen SRAM banks, and lets six walk lanes follow the gradient ridges from anchors while a least-squares fitter per lane cuts them into straight segments. Segments leave on a 64-bit AXI4-Stream (`clk_core`, 130 MHz), and every frame ends with a trailer word. A 144-bit bus of a neighbouring block passes through in exactly two core cycles. The block is one flat level, `truss_lse`, in IHP SG13G2 with 23 kit SRAMs.

![Routed Truss-LSE, line buffers along the north edge, the two bank groups high on the west and east, the anchor queue at the top of the centre, fitters and output in the south band](runs/final.png)

The picture is the routed block of release 1.3 with a red box round each of its 133 spare clusters, drawn by `make spare-picture` from `scripts/layout_picture.tcl` on a spare layout whose DEF is byte for byte that of the 1.3 closing run (the placed 1.0 block is runs/placed.png).

## Targets and results

Release 1.3 adds 133 clusters of spare cells to the routed 1.2 database, so that a later logic fix of a few gates can be made in metal alone (runs/eco-spares.rst). Release 1.2 holds every SRAM port deselected while `scan_en` is high and signs scan shift off (runs/eco-shift-hold.rst), as an ECO on the routed 1.1 database, which tests the memories in five BIST groups (runs/eco-bist-groups.rst) as an ECO on the routed 1.0 database. The RTL of 1.0 stays frozen at 872d566, each release's logic change is a set of patches that make applies to a copy (eco/bist_groups/, eco/shift_hold/), and 1.3 changes no logic. Every figure below comes from the closing run of release 1.3, `make signoff` at commit ed042c8 in a clean clone with an empty build folder, unless the row names another run. It ended with exit 0: sign-off gave SIGNOFF PASS with 31 checks and every own check passed but the timing agreement, which is OPEN on its listed `tool:` row.

| Target | Limit | Result | Run |
|---|---|---|---|
| Size (logic cells, buffers and ties left out) | about 105,000 | 101,115 at `LANES` = 6 | sign-off size |
| Outline | 7 mm2 or less, 3:2, 62% start | die 2,826.72 x 1,893.78 um, die_area_um2 5,353,186 (goal 5,353,200), unchanged from 1.0; 69.1% routed (1.2: 68.3%) | sign-off goals and frozen, `make check-utilization` |
| Walk rate (dense frame) | at least `LANES`/8 | 0.973 pixels a walk cycle, goal ratio 1.30 | sign-off bench, run dense |
| Setup, slow corner, 5% derate, extracted | no negative slack | +0.138 ns func and mbist (1.2: +0.177), +0.244 ns shift (recovery, 1.2: +0.310; setup +4.098 ns); typical +2.229, fast +2.837 | sign-off slack |
| Hold, fast corner | no negative slack | +0.050 ns in every mode (1.2: +0.050 to +0.051); typical +0.106, slow +0.210 | sign-off slack |
| Spare clusters | one per 1,000 logic cells, every logic cell within 250 um of a complete cluster | 133 for 108,650 logic cells (109 by tile, 8 in the bank pin channels, 16 by distance), all complete; worst distance 240.5 um | `make check-spares`, failing on the 1.2 layout and without one channel's clusters (`make check-spares-fault`) |
| Spare cells | 13 a cluster, inputs tied low, outputs open, flops clocked and on no chain | 2,261 cells with their ties (266 inv_2, 266 nand2_2, 266 nor2_2, 133 each of a21oi_2, o21ai_1, mux2_2, xor2_1, buf_4, 266 sdfrbpq_1, 532 tielo), 38,128 um2; flops on 256 `clk_core` leaves at most 59.6 um away | `make check-spares`, spare list among the views |
| What the spare stage keeps of 1.2 | ports, pins, pin order, outline, placement, clock tree; only tie and leaf nets rerouted | kept; 2,261 cells added, 0 removed, 0 moved, 0 resized; 1,406 nets rerouted: 532 tie nets, 256 leaf nets and 618 neighbours moved by the incremental router, which stands in for the held-wiring route (runs/eco-spares.rst) | sign-off frozen |
| Setup and hold against 1.2 | within about 10 ps in every mode and corner | hold within 3 ps; setup -39 ps at the slow corner in func and mbist and -66 ps on shift recovery, within 12 ps elsewhere; every endpoint that lost over 10 ps traced in runs/eco-spares.rst | sign-off slack, flow endpoint trace |
| Clock insertion delay, every mode | 3.0 ns | 2.638 ns slow, 1.148 ns fast (clk_core; 1.2: 2.636 and 1.147), 10,997 sinks with the 266 spare flops | `make check-clock-tree` |
| Clock skew over register and SRAM pins, every mode | 0.6 ns | 0.495 ns slow, 0.223 ns fast (as in 1.2); SRAM clock pins' lead on the register mean 0.260 and 0.111 ns | `make check-clock-tree` |
| Hold buffers | under 2% of cell area | 1.051% (2,062 cells) | `make check-hold-buffers` |
| Static IR at 1.25 x virus power (82.99 mW) | 2% per rail, 1.5% at clock buffers | VDD 0.685%, VSS 0.649%, clock-tree cells 1.187% | `make check-ir` |
| Shift power, each pattern at 25 MHz | at or below the virus's 83.00 mW | random fill 48.05, 0011 48.89, 0101 69.44 mW (1.2: 47.70, 48.53, 69.07 mW); SRAMs 2.2 to 3.9 mW | sign-off power per pattern window (`make spare-patterns`) |
| Static IR at 1.25 x each pattern's power | 2% per rail, 1.5% at clock buffers | rails at most 0.475% (VDD) and 0.480% (VSS), clock-tree cells at most 0.945% (0101) | `make spare-patterns` |
| SRAM enables held low in shift | all 48 pins, each held at least once | every pin low in 6,840 shift cycles, held against a high enable in 120 to 5,125; fails on the 1.1 netlist with all 48 | `make shift-hold-check`, `make shift-hold-check-fault` |
| BIST power of each group | at or below the virus's 83.00 mW | groups 0 to 3 75.94 to 76.01 mW, group 4 73.26 mW (1.2: 75.00 to 75.07 and 72.33 mW), the worst 8.4% under the virus | sign-off power per group window, the configuration's goal of 83.00 mW set from this layout's virus (`make spare-groups`) |
| Static IR at 1.25 x each group's power | 2% per rail, 1.5% at clock buffers | rails at most 0.542% (VDD) and 0.543% (VSS), clock-tree cells at most 1.068% | `make spare-groups` |
| Testbench, on the patched copy | all pass | 12 runs, 4 port-level runs and the extra benches pass | sign-off bench |
| Coverage | 90% lines and branches | 100% and 100% | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 in control logic | 29 of 30, 18 of 20 | sign-off mutants |
| Memory BIST on the final netlist | passes | `mbist_done` after 51,210 cycles, BENCH PASS, four starts | sign-off gatesim, `+test=mbist` |
| Scan flush, 16 chains | every chain | pass, 10,832 flops, 266 spare flops set apart; fails with one design flop taken off its chain | `make scan-flush`, `make scan-flush-unchain-fault` |
| Four-state reset | no control output unknown | pass, 2,000 core cycles | `make reset-x` |
| Equivalence with the 1.2 netlist and RTL | proved | sign-off equiv and rtl pass against the 1.2 synthesized netlist, spares unread; all with `scan_en` at 0 (doc/checks.rst) | sign-off |
| Kit's extra DRC rules | clean | not finished: run twice beside a whole sign-off, and taken out by the machine's memory both times; in the second run the decks extra1 to extra5 and the wells deck ended with no marker, and extra0 had not finished after 38 minutes | `make spare-extra-rules` |
| Flow timing against sign-off | within about 25 ps on the worst 20 endpoints | in the closing run OPEN on 5 of 12 lists, because our script read the constraints before the parasitics and so took another reference register for the input ports' budgets (32 ps at fast-corner hold); mended at f7d2222 and run again on that run's output: within 3.7 ps between registers and at the input ports, output ports 74 ps at the fast corner, listed as open | `make timing-agreement` |
| Sign-off in three modes at both corners | SIGNOFF PASS | SIGNOFF PASS, 31 checks pass; release run SIGNOFF PASS, 32 checks, record 30 of 30 | runs/eco-spares.rst |

**Sign-off passes, and four items stay open.** The closing run's sign-off gave SIGNOFF PASS, every own check of the targets passes, and the view check passes. As signoff/pending lists them, open are the spare stage's timing target (setup lost 39 ps at the slow corner and shift recovery 66 ps, against about 10 ps), the kit's extra DRC rules, which have not run to the end, the virus's anchor share (best of three attempts 28%) and the flow's output-port timing at the fast corner (a `tool:` row, tried again on this run's output).

## What changed in 1.3

Release 1.2 has no spare cells, so a logic fix found after the base layers are committed would need a new placement and a full mask set. Release 1.3 adds 133 clusters of 13 spare cells each (2 inv_2, 2 nand2_2, 2 nor2_2, a21oi_2, o21ai_1, mux2_2, xor2_1, buf_4 and 2 sdfrbpq_1) with four tie cells, placed where the logic is: one per 1,000 logic cells shared over 200 um tiles, two in each bank pin channel, and more wherever a logic cell was still more than 245 um from a cluster. Every spare input is tied low and every output is open, spare gates are dont_touch, and each spare flop is clocked from a nearby `clk_core` leaf with slack to spare and is on no chain. The spares went into free sites with every 1.2 cell in place. The tie and leaf nets were to be routed with all other wiring held, but that route was seen to fail (its released nets took detours that cost 0.42 ns), so the incremental router stands in and moved 618 neighbouring wires. Function, ports, pins, pin order, outline and the placement and clock tree of every 1.2 cell stay as they were (sign-off's frozen check against 1.2), and sign-off's equivalence checks take the 1.2 synthesized netlist. The integration notes give the spares and the metal-only procedure.

## Releases

Release 1.3 is commit 5db4c1c, whose layout and configuration are those of the closing run at ed042c8: `make signoff` in a clean clone with an empty build folder, which ended with exit 0 in 1 h 42 min. The commits after ed042c8 record that run (2f7bb83), read the parasitics ahead of the constraints in the timing agreement script (f7d2222), and add documents and records. The release run of sign-off (`signoff run signoff/truss_lse_spares.toml --release`) on the closing run's layout at 2f7bb83 gave SIGNOFF PASS with 32 checks, the record compared (30 of 30 figures within 2%); mutants 27 of 30 and 18 of 20, the two drawn in the 1.2 hold gates being set aside by sign-off's scan-mode rule, as in 1.2. A first closing run at 699e35b ran the kit's extra DRC rules beside the sign-off run, and the machine ran out of memory and killed the sign-off run, so `make signoff` no longer runs them (Open). `make signoff` builds the 1.0 database from the 1.0 scripts, applies the 1.1 and 1.2 ECOs and the spare stage, runs the sign-off of `signoff/truss_lse_spares.toml` with its record, every own check, the power and IR of the virus, the BIST groups and the shift patterns, the views and the kit's extra DRC rules, all on the 1.3 layout. `make signoff-1.2`, `make signoff-1.1` and `make signoff-1.0` sign off the earlier releases on their own configurations and layouts.

Release 1.2.1 is commit 02e8a95: the 1.2 design, layout and configuration with mended make rules. `make signoff` in a clean clone of 4a967a9 (1.2) with an empty build folder rebuilt the layout through both ECOs and then failed every sign-off check at once, because the `signoff` target did not depend on the patched 1.2 copy that the configuration reads (`design.json` and the extra benches), and the checks that read the sign-off run failed after it. The `signoff` and shift check targets now depend on that copy, the 1.1 sign-off on its synthesized copy, and each group run on its copy. `make signoff` at 02e8a95 in a clean clone with an empty build folder then ended with exit 0 in 1 h 40 min: SIGNOFF PASS with 31 checks, every own check passing but the timing agreement, which is OPEN on the listed `tool:` row, the view check passing, and the virus, group and pattern powers equal to those of the 1.2 closing run (81.976 mW; 75.04, 75.00, 75.07, 75.02 and 72.33 mW; 47.70, 48.53 and 69.07 mW).

Release 1.2 is commit d497d99, whose layout, configuration and checks are those of the closing run at c396095 with the timing agreement script mended; the commit after it records the release run. The release run of sign-off (`signoff run signoff/truss_lse_shift_hold.toml --release`) on the 1.2 layout at 99a47ce gave SIGNOFF PASS with 32 checks, the record compared (30 of 30 figures within 2%); at a release only the design's own bench counts for mutants, so the two drawn in the new gates were set aside by sign-off's scan-mode rule there (27 of 30 caught). Its closing run (`make signoff` at c396095) built nothing new, since every layout stage was up to date, and ran the sign-off of `signoff/truss_lse_shift_hold.toml` with its record, every own check, the power and IR of the virus, the BIST groups and the shift patterns, and the views, all on the 1.2 layout. The commits after c396095 mend the timing agreement script and change documents and records. `make signoff-1.2` builds the 1.0 database, applies both ECOs and does all of this.

Release 1.1 is commit 4ce9597, with `signoff/truss_lse_bist_groups.toml`; its closing run gave SIGNOFF PASS with 31 checks and the release run 32 (runs/closing-signoff-1.1.rst). `make signoff-1.1` builds it and runs its configuration and checks.

Release 1.0 is commit 166ad1f. It stays buildable: `make signoff-1.0` builds it and runs its own configuration, `signoff/truss_lse.toml`, with the 1.0 record and checks, as in its closing run (runs/closing-signoff.rst).

## Closed

- Specification (doc/interface.rst, with the scan test of release 1.2), plan (doc/plan.rst, with the spare plan of 1.3), integration notes (doc/integration.rst, with the spares, the metal-only procedure and the tester's shift waveform), review table (doc/design_review.rst, findings R1 to R13, A1 and A2, S1 to S6, V1 to V15, B1 to B5, C1 to C4 and D1 to D8, each with the run or check that covers it; D5 stays open).
- Reference model (model/) and the test cases it writes (tests/cases/).
- The RTL at full size, `LANES` = 6, with 23 SRAMs behind wrappers, frozen at 872d566, the release 1.1 patch for memory BIST in five groups (eco/bist_groups/rtl.patch) and the release 1.2 patch that holds the SRAM enables low in shift (eco/shift_hold/rtl.patch).
- The self-checking testbench (tb/), written from the specification, with 12 runs, port-level benches (tests/unit/), the test patch of 1.1 (BIST groups, stuck cells) and that of 1.2 (eco/shift_hold/test.patch): the shift workload with a FIGURE window for each pattern and its `scan_out` checks, a bench of the three wrappers and a block-level bench that fails on any enable high with `scan_en` high.
- The flow at full size from synthesis to GDS (flow/, Makefile), the BIST groups ECO on its routed database (`make eco-layout`), the shift hold ECO on that (`make shift-layout`), whose repair touches only the ECO's cells and nets, and the spare stage on that (`make spare-layout`), which moves no 1.2 cell.
- The power-virus IR repair (runs/ir-repair.rst), BIST mode under the IR sign-off through the groups (runs/bist-groups-power.rst), and scan shift under it through the held enables (runs/eco-shift-hold.rst).
- The project's own checks on the 1.3 layout: the spare check with its two failing runs, floorplan and scan with the spare flops set apart and a failing run with a design flop off its chain, the routed stage's DRC and slack, scan flush and its failing runs, four-state reset, held enables in shift, clock tree in every mode (reading the patched shift constraints), hold buffers, utilization, IR at 1.25 times the virus, each group and each shift pattern, and the flow's timing against sign-off (doc/checks.rst, tests/gate/).
- Hand-off views of the 1.3 layout with the shift drop maps and the spare list (`make views`, doc/views.rst); the view check passes.
- Release 1.2.1: `make signoff` of release 1.2 from a clean clone with an empty build folder ends with exit 0 (Releases).

## Open

- The spare stage was to reroute only its tie and leaf nets and to keep setup and hold within about 10 ps of 1.2. The held-wiring route left detours that cost up to 0.42 ns, so the incremental route stands in and moved 618 neighbouring wires. Hold is within 3 ps, but setup lost 39 ps at the slow corner in func and mbist (+0.177 to +0.138 ns, bank 11's `A_ADDR[5]`, mostly coupling from new tie wires beside crossbar nets) and shift recovery 66 ps (+0.310 to +0.244 ns, along the `rst_core_n` buffer tree). Every endpoint that lost more than 10 ps in the functional mode is traced in runs/eco-spares.rst; shift and mbist were not traced endpoint by endpoint (review finding D5).
- 26 of the 133 clusters are spread beyond 30 um, up to 503 um, because their rows had no free gap for a spare flop near a clock leaf with room (runs/eco-spares.rst).
- The power virus cannot make nearly every scan-grid pixel an anchor, because an anchor must be a maximum across its edge. The best of three attempts pushed 28% of grid pixels. The kept frame pushes 8.8% but gives the most power, 82.99 mW on the 1.3 layout (runs/power-virus.rst).
- The flow reads the output ports' setup 74 ps worse than sign-off at the fast corner on the 1.3 layout (54 ps in earlier releases), because sign-off's SDC helper picks the output budgets' reference register by another rule in the router's timer (runs/closing-signoff.rst). Tried again on the 1.3 closing run's output: the input ports, whose 32 ps gap at fast-corner hold came from our script's read order, now agree; the output ports do not.
- The kit's extra DRC rules have not run to the end on the 1.2 or 1.3 layout. On 1.3 they ran twice beside a whole sign-off (about 20 GB for their decks side by side), and both times the machine ran out of memory: the first time the sign-off run was killed, the second time the extra rules, whose process we had marked to go first. Six of their seven decks had ended with no marker; extra0 had not finished. They need a run of their own, `make spare-extra-rules`, with nothing else on the machine.

## Use

The test command, which CI runs through `.ci/run` on a clean checkout:

    make ci

It runs `signoff run signoff/truss_lse.toml --only lock,design,bench,mutants,coverage`, the patched copies' testbenches on the 1.1 and 1.2 configurations and the 1.3 configuration's lock and design checks, side by side with the flow at full size: synthesis, floorplan, placement, clock tree, IR repair, routing and the routed ECO, then the floorplan and scan check, `signoff run --early` on the placed DEF, the check of the routed stage's DRC and slack against `signoff/pending`, the crossing and structure checks, the scan flush, the four-state reset run and the equivalence proof of the routed netlist, then the synthesis of the 1.1 copy, the BIST groups ECO, its DRC and slack check and the proof of its netlist against the 1.1 RTL, then the synthesis of the 1.2 copy, the shift hold ECO, its DRC and slack check, the proof of its netlist against the 1.2 RTL and the held-enable check on it and on the 1.1 netlist, and last the spare stage, its DRC and slack check and the spare check. CI leaves to `make signoff` the spare layout's GDS, its sign-off and the own checks that read a sign-off run. At 699e35b it passed in 27 minutes in a clean clone with an empty HOME while the 1.3 closing run ran beside it (1.2 at d497d99: 26 minutes).

`make signoff` builds every stage to GDS, the three ECO stages and their GDS, runs the sign-off of the 1.3 configuration with its record in runs/signoff.csv, and then the project's own checks, the power and IR of each BIST group and each shift pattern, the timing agreement, the drop maps, the hand-off views and the kit's extra DRC rules, all on the 1.3 layout. `make signoff-1.2`, `make signoff-1.1` and `make signoff-1.0` do the same for the earlier releases. Other targets: `make synth`, `place`, `cts`, `ir`, `route`, `final`, `gds`, `eco-copy`, `eco-layout`, `shift-copy`, `shift-synth`, `shift-synth-held`, `shift-layout`, `shift-gds`, `shift-patterns`, `shift-groups`, `shift-scan-en`, `shift-hold-check`, `shift-equiv`, `spare-layout` (with `SPARE_ROUTE=held` for the held-wiring route), `spare-gds`, `spare-checks`, `spare-patterns`, `spare-groups`, `spare-extra-rules`, `spare-equiv`, `check-spares`, `views`, `checks`, `timing-agreement`, `spare-picture`, `make trial LANES=N` (a trial synthesis at another lane count). `python3 model/truss_model.py` and `python3 model/make_cases.py` run the reference model and rewrite the test cases (model/README.rst).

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
