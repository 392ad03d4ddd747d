# Truss-LSE

Truss-LSE is the line-segment extraction engine of an industrial robot vision processor. It takes grey-scale frames of 640-pixel lines on an 8-bit AXI4-Stream (`clk_pix`, 100 MHz), smooths them with a 5x5 Gaussian, takes Sobel gradients, stores one entry per pixel in a 32-row band buffer of sixteen SRAM banks, and lets six walk lanes follow the gradient ridges from anchors while a least-squares fitter per lane cuts them into straight segments. Segments leave on a 64-bit AXI4-Stream (`clk_core`, 130 MHz), and every frame ends with a trailer word. A 144-bit bus of a neighbouring block passes through in exactly two core cycles. The block is one flat level, `truss_lse`, in IHP SG13G2 with 23 kit SRAMs.

![Routed Truss-LSE, line buffers along the north edge, the two bank groups high on the west and east, the anchor queue at the top of the centre, fitters and output in the south band](runs/final.png)

The picture is the routed block of release 1.4 with a red box round each of its 133 spare clusters, two of which (66 and 55, in the upper middle) the 1.4 change took, drawn by `make input-picture` from `scripts/layout_picture.tcl` in the 1.4 closing run's clone after that run (the placed 1.0 block is runs/placed.png).

## Targets and results

Release 1.4 mends the pixel input under core resets and memory BIST and the scan constraints between the clocks, in metal alone on the spare cells of the routed 1.3.1 database (runs/eco-input-reset.rst). Release 1.3 adds 133 clusters of spare cells to the routed 1.2 database, so that a later logic fix of a few gates can be made in metal alone, and release 1.3.1 keeps their tie wires off the nets of critical paths (runs/eco-spares.rst). Release 1.2 holds every SRAM port deselected while `scan_en` is high and signs scan shift off (runs/eco-shift-hold.rst), as an ECO on the routed 1.1 database, which tests the memories in five BIST groups (runs/eco-bist-groups.rst) as an ECO on the routed 1.0 database. The RTL of 1.0 stays frozen at 872d566, each release's logic change is a set of patches that make applies to a copy (eco/bist_groups/, eco/shift_hold/, eco/input_reset/), and 1.3 and 1.3.1 change no logic. Every figure below comes from the closing run of release 1.4, `make signoff` at commit af53ab6 in a clean clone with an empty build folder, unless the row names another run. It ended with exit 0 in 2 h 7 min: sign-off gave SIGNOFF PASS with 31 checks and every own check passed but the timing agreement, which is OPEN on its listed `tool:` row.

| Target | Limit | Result | Run |
|---|---|---|---|
| Size (logic cells, buffers and ties left out) | about 105,000 | 101,115 at `LANES` = 6 | sign-off size |
| Outline | 7 mm2 or less, 3:2, 62% start | die 2,826.72 x 1,893.78 um, die_area_um2 5,353,186 (goal 5,353,200), unchanged from 1.0; 69.1% routed (1.2: 68.3%, 1.3.1: 69.1%) | sign-off goals and frozen, `make check-utilization` |
| Walk rate (dense frame) | at least `LANES`/8 | 0.973 pixels a walk cycle, goal ratio 1.30 | sign-off bench, run dense |
| Setup, slow corner, 5% derate, extracted | no negative slack | +0.153 ns func and mbist (1.2: +0.177, 1.3.1: +0.160), +0.289 ns shift (recovery; 1.2: +0.310, 1.3.1: +0.299; setup +4.093 ns); typical +2.230, fast +2.838 | sign-off slack |
| Hold, fast corner | no negative slack | +0.050 ns in every mode (1.2: +0.050 to +0.051); typical +0.107, slow +0.211 | sign-off slack |
| Spare clusters | one per 1,000 logic cells, every logic cell within 250 um of a complete cluster | 133 for 108,650 logic cells (109 by tile, 8 in the bank pin channels, 16 by distance); 131 complete after the 1.4 change took cells of clusters 66 and 55; worst distance 240.5 um, as in 1.3.1 | `make check-spares`, failing on the 1.2 layout and without one channel's clusters (`make check-spares-fault`) |
| Spare cells | 13 a cluster, inputs tied low, outputs open, flops clocked and on no chain | 1.4 took 14 gates, both flops of cluster 66 and one tie cell, which the spare list marks; the other cells are spares as in 1.3.1: 2,369 cells with their ties (266 inv_2, 266 nand2_2, 266 nor2_2, 133 each of a21oi_2, o21ai_1, mux2_2, xor2_1, buf_4, 266 sdfrbpq_1, 640 tielo: four a cluster and four beside each of 27 far flop groups), 38,912 um2; flops on 256 `clk_core` leaves at most 59.6 um away | `make check-spares`, spare list among the views |
| What the 1.4 change keeps of 1.3.1 | ports, pins, pin order, outline, placement, clock tree; metal only | kept; 0 cells added, moved or resized; the two spare flops renamed `u_pix_fifo.u_run_sync` are listed under both names; 35 nets routed again by the incremental router, whose neighbours it may move (runs/eco-input-reset.rst) | sign-off frozen |
| What the spare stage keeps of 1.2 | ports, pins, pin order, outline, placement, clock tree; only tie and leaf nets rerouted | kept on 1.3.1; 2,369 cells added, 0 removed, 0 moved, 0 resized; 1,374 nets rerouted: the tie nets, the leaf nets and the neighbours that the incremental router moved, which stands in for the held-wiring route; 41 tie nets beside critical nets then routed again with all other wiring held (runs/eco-spares.rst) | sign-off frozen of 1.3.1 |
| Setup and hold against 1.2 | within about 10 ps in every mode and corner | hold within 2 ps; on 1.4 setup -24 ps at the slow corner in func and mbist and -21 ps on shift recovery (1.3.1: -17 and -11 ps, 1.3: -39 and -66 ps), within 4 ps elsewhere; the 1.3.1 endpoints that lose over 10 ps traced to three causes in runs/eco-spares.rst, and the 1.4 change's 7 ps more to `u_walk.u_scanner.pending`, whose wiring the incremental router moved again (runs/eco-input-reset.rst) | sign-off slack, flow endpoint trace |
| Clock insertion delay, every mode | 3.0 ns | 2.638 ns slow, 1.148 ns fast (clk_core; 1.2: 2.636 and 1.147), 10,997 sinks with the 266 spare flops, two of them now `u_run_sync` | `make check-clock-tree` |
| Clock skew over register and SRAM pins, every mode | 0.6 ns | 0.497 ns slow, 0.224 ns fast (1.2: 0.495 and 0.223); SRAM clock pins' lead on the register mean 0.261 and 0.111 ns | `make check-clock-tree` |
| Hold buffers | under 2% of cell area | 1.050% (2,062 cells) | `make check-hold-buffers` |
| Static IR at 1.25 x virus power (82.964 mW) | 2% per rail, 1.5% at clock buffers | VDD 0.685%, VSS 0.649%, clock-tree cells 1.186% | `make check-ir` |
| Shift power, each pattern at 25 MHz | at or below the virus's 82.964 mW | random fill 47.99, 0011 49.12, 0101 69.44 mW (1.3.1: 48.04, 48.87, 69.42 mW) | sign-off power per pattern window (`make input-patterns`) |
| Static IR at 1.25 x each pattern's power | 2% per rail, 1.5% at clock buffers | rails at most 0.475% (VDD) and 0.480% (VSS), clock-tree cells at most 0.945% (0101) | `make input-patterns` |
| SRAM enables held low in shift | all 48 pins, each held at least once | every pin low in 6,840 shift cycles, held against a high enable in 145 to 5,121; fails on the 1.1 netlist with all 48 | `make shift-hold-check`, `make shift-hold-check-fault` |
| BIST power of each group | at or below the virus's 82.964 mW | groups 0 to 3 75.91 to 75.99 mW, group 4 73.24 mW (1.2: 75.00 to 75.07 and 72.33 mW), the worst 8.4% under the virus | sign-off power per group window, the configuration's goal of 82.97 mW set from this layout's virus (`make input-groups`) |
| Static IR at 1.25 x each group's power | 2% per rail, 1.5% at clock buffers | rails at most 0.542% (VDD) and 0.542% (VSS), clock-tree cells at most 1.068% | `make input-groups` |
| Testbench, on the patched copy | all pass | 12 runs, the port-level runs and the extra benches pass, among them the 1.4 bench of core resets and BIST exits and entries (fails on the 1.2 design) | sign-off bench |
| Coverage | 90% lines and branches | 100% and 100% | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 in control logic | 29 of 30, 18 of 20; at the release 27 of 30 (2 set aside) and 18 of 20 | sign-off mutants |
| Memory BIST on the final netlist | passes | `mbist_done` after 51,210 cycles, BENCH PASS, four starts | sign-off gatesim, `+test=mbist` |
| Scan flush, 16 chains | every chain | pass, 10,834 flops (chain 9 with the two `u_run_sync` flops, 715), 264 spare flops set apart; fails with one design flop taken off its chain | `make scan-flush`, `make scan-flush-unchain-fault` |
| Beats at `s_pix` across resets | no beat taken and lost while the core is in reset | every beat taken in a core reset (3 a reset) reaches the core, and a packet begun in the reset is applied; none taken in a BIST exit with `mbist_en` falling 0 to 3 `clk_pix` cycles into the reset; `s_pix_tready` high by the 8th `clk_pix` edge after the release, also from a full FIFO | sign-off extra bench `truss_lse_input_reset_tb`, top bench `reset_fifo_full` |
| Scan captures from `clk_pix` into `clk_core` | masked or timed | the 87 registers listed in the specification (Scan test) are masked, their hold from `clk_pix` alone untimed; hold from `clk_core` into `clk_pix` timed and met | sign-off slack, shift mode |
| Four-state reset | no control output unknown | pass, 2,000 core cycles | `make reset-x` |
| Equivalence with the netlist and RTL | proved | sign-off equiv and rtl pass against the 1.2 synthesized netlist with the 1.4 change drawn in gates, free spares unread; `make input-equiv` proves the layout netlist against the 1.4 RTL; all with `scan_en` at 0 (doc/checks.rst) | sign-off, `make input-equiv` |
| Kit's extra DRC rules | clean | PASS in 3,392 s on the 1.4 layout, on a GDS merged from a DEF equal to the closing run's (sha256 7727ad69...), beside the closing run; 1.3.1 PASS, 862 rules, 0 markers, in 3,770 s, and 1.3 in 3,169 s; density not checked | `make input-extra-rules`, in a run of its own |
| Flow timing against sign-off | within about 25 ps on the worst 20 endpoints | within 3.6 ps on 10 of 12 lists; the output ports' setup at the fast corner in func and mbist 64 ps apart (65 ps at most), listed as open | `make timing-agreement` |
| Sign-off in three modes at both corners | SIGNOFF PASS | SIGNOFF PASS, 31 checks pass; release run SIGNOFF PASS, 32 checks, record 30 of 30 | runs/eco-input-reset.rst |

**Sign-off passes, and three items stay open.** The closing run's sign-off gave SIGNOFF PASS, the release run gave SIGNOFF PASS with 32 checks, every own check of the targets passes, the view check passes, and the kit's extra DRC rules pass on 1.3, 1.3.1 and 1.4. As signoff/pending lists them, open are the spare stage's timing target against 1.2 (on 1.4 setup 24 ps down at the slow corner and shift recovery 21 ps, against about 10 ps), the virus's anchor share (best of three attempts 28%) and the flow's output-port timing at the fast corner (a `tool:` row, tried again on this run's output).

## What changed in 1.4

Release 1.4 mends the pixel input under resets and the scan constraints between the clocks, in metal alone on the routed 1.3.1 database (runs/eco-input-reset.rst). Three faults are mended. First, a core reset alone let `s_pix_tready` take up to three beats through its synchronizer, and the read side then emptied the FIFO, so those beats were lost. Second, `s_pix_tready` sampled the `mbist_en` pin directly and could take beats during the core reset that leaves BIST. Third, the shift constraints false-pathed hold between the clocks with no valid reason.

The pixel FIFO now empties itself only while it sees the pixel domain in reset, through a new two-flop synchronizer `u_run_sync`. A core reset keeps every beat, and the core reads them at once after the release and drops beats up to the next complete configuration packet. The core gives no go while `mbist_en` is high, and that go is the only way the write side learns of BIST. The tester masks the captures of the 87 `clk_core` registers that take `clk_pix` data, which the specification (Scan test) lists, and only their hold from `clk_pix` is left untimed. The change takes 14 spare gates of clusters 66 and 55, both flops of cluster 66 and one tie cell. These are the nearest two clusters whose use still leaves every logic cell within 250 um of a complete cluster. The two flops join chain 9, and 35 nets are routed again. No cell moved.

## What changed in 1.3.1

Release 1.3 lost 39 ps of setup and 66 ps of shift recovery against 1.2, mostly to coupling from its new tie wires on the next track to nets of critical paths. A spare flop's four tied inputs are on four tie nets, so each tie net reached both flops of its cluster, and where a flop lay far from its cluster four tie wires ran the whole spread. In release 1.3.1 a flop more than 40 um from its cluster's other cells takes four ties of its own beside it (31 flops, 108 ties). After the incremental route the stage lists the nets of paths under 0.6 ns of setup or 1.0 ns of recovery slack, sums each tie net's coupling to them from the extracted SPEF, and routes the 41 tie nets with 0.25 fF or more again, under a rule of twice the spacing, with every other net's wiring held. That round left no violation and kept the critical nets' wiring. Setup is 17 ps down at the slow corner and shift recovery 11 ps; the trials on the way, two of which cost more than they saved, are in runs/eco-spares.rst. Nothing else changed: the clusters, the spare flops and their clock leaves are those of 1.3.

## What changed in 1.3

Release 1.2 has no spare cells, so a logic fix found after the base layers are committed would need a new placement and a full mask set. Release 1.3 adds 133 clusters of 13 spare cells each (2 inv_2, 2 nand2_2, 2 nor2_2, a21oi_2, o21ai_1, mux2_2, xor2_1, buf_4 and 2 sdfrbpq_1) with four tie cells, placed where the logic is: one per 1,000 logic cells shared over 200 um tiles, two in each bank pin channel, and more wherever a logic cell was still more than 245 um from a cluster. Every spare input is tied low and every output is open, spare gates are dont_touch, and each spare flop is clocked from a nearby `clk_core` leaf with slack to spare and is on no chain. The spares went into free sites with every 1.2 cell in place. The tie and leaf nets were to be routed with all other wiring held, but that route was seen to fail (its released nets took detours that cost 0.42 ns), so the incremental router stands in and moved 618 neighbouring wires. Function, ports, pins, pin order, outline and the placement and clock tree of every 1.2 cell stay as they were (sign-off's frozen check against 1.2), and sign-off's equivalence checks take the 1.2 synthesized netlist. The integration notes give the spares and the metal-only procedure.

## Releases

Release 1.4 is commit 679b6b6, whose layout and configuration are those of the closing run at af53ab6: `make signoff` in a clean clone with an empty build folder, which ended with exit 0 in 2 h 7 min (SIGNOFF PASS, 31 checks). The commits after af53ab6 record that run (2788487) and add documents and records. The release run of sign-off (`signoff run signoff/truss_lse_input_reset.toml --release`) on the same layout at 2788487 gave SIGNOFF PASS with 32 checks, the record compared (30 of 30 figures within 2%); mutants 27 of 30 (2 set aside by sign-off's scan-mode rule) and 18 of 20. The kit's extra DRC rules (`make input-extra-rules`) passed in 3,392 s on a GDS merged from a DEF equal to the closing run's. `make signoff` builds the 1.0 database from the 1.0 scripts, applies the 1.1 and 1.2 ECOs, the spare stage and the 1.4 change, and runs the sign-off of `signoff/truss_lse_input_reset.toml` with its record, every own check, the power and IR of the virus, the BIST groups and the shift patterns, and the views, all on the 1.4 layout. `make signoff-1.3.1` does the same for release 1.3.1 on its own configuration. Every ECO script and patch of the releases before stays in use, since make rebuilds 1.4 through all of them. The commits after 679b6b6 change documents, run records and the pending rows' text only.

Release 1.3.1 is commit 3b53fc7, whose layout and configuration are those of the closing run at cf41be3: `make signoff` in a clean clone with an empty build folder, which ended with exit 0 in 1 h 43 min (SIGNOFF PASS, 31 checks). The commits after cf41be3 record that run (b76c15f) and add documents and records. The release run of sign-off (`signoff run signoff/truss_lse_spares.toml --release`) on the closing run's layout at b76c15f gave SIGNOFF PASS with 32 checks, the record compared (30 of 30 figures within 2%); mutants 27 of 30 and 18 of 20, the two drawn in the 1.2 hold gates set aside by sign-off's scan-mode rule, as in 1.2 and 1.3. The kit's extra DRC rules ran in a run of their own (`make spare-extra-rules`), beside the closing run, on a GDS merged from the same DEF, and passed. `make signoff-1.3.1` builds the 1.0 database from the 1.0 scripts, applies the 1.1 and 1.2 ECOs and the spare stage, and runs the sign-off of `signoff/truss_lse_spares.toml` with its record, every own check, the power and IR of the virus, the BIST groups and the shift patterns, and the views, all on the 1.3.1 layout; the extra DRC rules are left to `make spare-extra-rules`, since beside a whole sign-off they ran the machine out of memory twice in release 1.3. Release 1.3 is rebuilt from its own commit.

Release 1.3 is commit 5db4c1c, whose layout and configuration are those of the closing run at ed042c8: `make signoff` in a clean clone with an empty build folder, which ended with exit 0 in 1 h 42 min. The commits after ed042c8 record that run (2f7bb83), read the parasitics ahead of the constraints in the timing agreement script (f7d2222), and add documents and records. The release run of sign-off (`signoff run signoff/truss_lse_spares.toml --release`) on the closing run's layout at 2f7bb83 gave SIGNOFF PASS with 32 checks, the record compared (30 of 30 figures within 2%); mutants 27 of 30 and 18 of 20, the two drawn in the 1.2 hold gates being set aside by sign-off's scan-mode rule, as in 1.2. A first closing run at 699e35b ran the kit's extra DRC rules beside the sign-off run, and the machine ran out of memory and killed the sign-off run, so `make signoff` no longer runs them. Run alone at 95aa3d1 on that closing run's layout, they passed in 3,169 s (runs/eco-spares.rst). `make signoff-1.2`, `make signoff-1.1` and `make signoff-1.0` sign off the earlier releases on their own configurations and layouts.

Release 1.2.1 is commit 02e8a95: the 1.2 design, layout and configuration with mended make rules. `make signoff` in a clean clone of 4a967a9 (1.2) with an empty build folder rebuilt the layout through both ECOs and then failed every sign-off check at once, because the `signoff` target did not depend on the patched 1.2 copy that the configuration reads (`design.json` and the extra benches), and the checks that read the sign-off run failed after it. The `signoff` and shift check targets now depend on that copy, the 1.1 sign-off on its synthesized copy, and each group run on its copy. `make signoff` at 02e8a95 in a clean clone with an empty build folder then ended with exit 0 in 1 h 40 min: SIGNOFF PASS with 31 checks, every own check passing but the timing agreement, which is OPEN on the listed `tool:` row, the view check passing, and the virus, group and pattern powers equal to those of the 1.2 closing run (81.976 mW; 75.04, 75.00, 75.07, 75.02 and 72.33 mW; 47.70, 48.53 and 69.07 mW).

Release 1.2 is commit d497d99, whose layout, configuration and checks are those of the closing run at c396095 with the timing agreement script mended; the commit after it records the release run. The release run of sign-off (`signoff run signoff/truss_lse_shift_hold.toml --release`) on the 1.2 layout at 99a47ce gave SIGNOFF PASS with 32 checks, the record compared (30 of 30 figures within 2%); at a release only the design's own bench counts for mutants, so the two drawn in the new gates were set aside by sign-off's scan-mode rule there (27 of 30 caught). Its closing run (`make signoff` at c396095) built nothing new, since every layout stage was up to date, and ran the sign-off of `signoff/truss_lse_shift_hold.toml` with its record, every own check, the power and IR of the virus, the BIST groups and the shift patterns, and the views, all on the 1.2 layout. The commits after c396095 mend the timing agreement script and change documents and records. `make signoff-1.2` builds the 1.0 database, applies both ECOs and does all of this.

Release 1.1 is commit 4ce9597, with `signoff/truss_lse_bist_groups.toml`; its closing run gave SIGNOFF PASS with 31 checks and the release run 32 (runs/closing-signoff-1.1.rst). `make signoff-1.1` builds it and runs its configuration and checks.

Release 1.0 is commit 166ad1f. It stays buildable: `make signoff-1.0` builds it and runs its own configuration, `signoff/truss_lse.toml`, with the 1.0 record and checks, as in its closing run (runs/closing-signoff.rst).

## Closed

- Specification (doc/interface.rst, with the scan test of release 1.2 and the masked captures and reset behaviour at `s_pix` of 1.4), plan (doc/plan.rst, with the spare plan of 1.3), integration notes (doc/integration.rst, with the spares, the metal-only procedure and the tester's shift waveform), review table (doc/design_review.rst, findings R1 to R13, A1 and A2, S1 to S6, V1 to V15, B1 to B5, C1 to C4 and D1 to D8, each with the run or check that covers it; D5 stays open).
- Reference model (model/) and the test cases it writes (tests/cases/).
- The RTL at full size, `LANES` = 6, with 23 SRAMs behind wrappers, frozen at 872d566, the release 1.1 patch for memory BIST in five groups (eco/bist_groups/rtl.patch), the release 1.2 patch that holds the SRAM enables low in shift (eco/shift_hold/rtl.patch) and the release 1.4 patch of the pixel FIFO under resets (eco/input_reset/rtl.patch).
- The self-checking testbench (tb/), written from the specification, with 12 runs, port-level benches (tests/unit/), the test patch of 1.1 (BIST groups, stuck cells) that of 1.2 (eco/shift_hold/test.patch): the shift workload with a FIGURE window for each pattern and its `scan_out` checks, a bench of the three wrappers and a block-level bench that fails on any enable high with `scan_en` high, and that of 1.4 (eco/input_reset/test.patch): a port-level bench of core resets at spread phases and of BIST exits and entries, which fails on the 1.2 design.
- The flow at full size from synthesis to GDS (flow/, Makefile), the BIST groups ECO on its routed database (`make eco-layout`), the shift hold ECO on that (`make shift-layout`), whose repair touches only the ECO's cells and nets, the spare stage on that (`make spare-layout`), which moves no 1.2 cell, and the metal-only ECO of 1.4 on that (`make input-layout`), which moves no cell.
- The power-virus IR repair (runs/ir-repair.rst), BIST mode under the IR sign-off through the groups (runs/bist-groups-power.rst), and scan shift under it through the held enables (runs/eco-shift-hold.rst).
- The pixel input under core resets and memory BIST (release 1.4): no beat is taken and lost while the core is in reset, and `mbist_en` reaches `s_pix_tready` only through the core's synchronized go (runs/eco-input-reset.rst).
- Scan captures across the clocks: the 87 `clk_core` registers that take `clk_pix` data are masked, as the specification (Scan test) lists them, and every other hold between the clocks in shift is timed.
- The project's own checks on the 1.4 layout: the spare check with the cells that the change took and its two failing runs, floorplan and scan with the spare flops set apart and a failing run with a design flop off its chain, the routed stage's DRC and slack, scan flush and its failing runs, four-state reset, held enables in shift, clock tree in every mode (reading the patched shift constraints), hold buffers, utilization, IR at 1.25 times the virus, each group and each shift pattern, and the flow's timing against sign-off (doc/checks.rst, tests/gate/).
- Hand-off views of the 1.4 layout with the shift drop maps and the spare list, which marks the taken cells (`make views`, doc/views.rst); the view check passes.
- Release 1.2.1: `make signoff` of release 1.2 from a clean clone with an empty build folder ends with exit 0 (Releases).
- The kit's extra DRC rules on the layouts of releases 1.3, 1.3.1 and 1.4: PASS (runs/eco-spares.rst, runs/eco-input-reset.rst).

## Open

- The spare stage was to reroute only its tie and leaf nets and to keep setup and hold within about 10 ps of 1.2. The held-wiring route left detours that cost up to 0.42 ns, so the incremental route stands in and moves neighbouring wires. On release 1.3.1 hold is within 2 ps, setup 17 ps down at the slow corner in func and mbist (+0.177 to +0.160 ns, bank 11's `A_ADDR[5]`, whose path net `u_walk.u_scanner.pending` the incremental route moved, since spare gates of cluster 66 sit under its Metal2 wire) and shift recovery 11 ps (+0.310 to +0.299 ns). The 1.4 change, whose 35 nets the incremental router routes, moved that net again: setup +0.153 ns and shift recovery +0.289 ns. The held-wiring route was tried for them and had to release the new flops' clock leaf and that net (runs/eco-input-reset.rst). The endpoints that still lose more than 10 ps in func are traced to their causes in runs/eco-spares.rst; shift and mbist were looked at by their worst endpoints only (review finding D5).
- 26 of the 133 clusters are spread beyond 30 um, up to 503 um, because their rows had no free gap for a spare flop near a clock leaf with room (runs/eco-spares.rst).
- The power virus cannot make nearly every scan-grid pixel an anchor, because an anchor must be a maximum across its edge. The best of three attempts pushed 28% of grid pixels. The kept frame pushes 8.8% but gives the most power, 82.964 mW on the 1.4 layout (runs/power-virus.rst).
- The flow reads the output ports' setup 64 ps worse than sign-off at the fast corner on the 1.4 layout (74 ps on 1.3 and 1.3.1, 54 ps in earlier releases), because sign-off's SDC helper picks the output budgets' reference register by another rule in the router's timer (runs/closing-signoff.rst). Tried again in the 1.4 closing run (af53ab6) and at dfb461b with the same sign-off version (1.6d) on the 1.4 layout: the other lists agree within 3.6 ps, the output ports 64.6 ps apart (runs/eco-input-reset.rst).

## Use

The test command, which CI runs through `.ci/run` on a clean checkout:

    make ci

It runs `signoff run signoff/truss_lse.toml --only lock,design,bench,mutants,coverage`, the patched copies' testbenches on the 1.1 and 1.2 configurations and the 1.3 configuration's lock and design checks, side by side with the flow at full size: synthesis, floorplan, placement, clock tree, IR repair, routing and the routed ECO, then the floorplan and scan check, `signoff run --early` on the placed DEF, the check of the routed stage's DRC and slack against `signoff/pending`, the crossing and structure checks, the scan flush, the four-state reset run and the equivalence proof of the routed netlist, then the synthesis of the 1.1 copy, the BIST groups ECO, its DRC and slack check and the proof of its netlist against the 1.1 RTL, then the synthesis of the 1.2 copy, the shift hold ECO, its DRC and slack check, the proof of its netlist against the 1.2 RTL and the held-enable check on it and on the 1.1 netlist, and last the spare stage (with its round for the tie nets beside critical nets), its DRC and slack check and the spare check. The testbench side also runs the 1.4 configuration's lock, design and bench checks on the 1.4 copy, and the flow ends with the 1.4 netlist form, the metal-only ECO and its DRC and slack check. CI leaves to `make signoff` the ECO layout's GDS, its sign-off and the own checks that read a sign-off run. At 2788487 it passed in 29 minutes (1,710 s) in a clean clone with an empty HOME while the 1.4 closing run ran beside it (1.3.1 at b76c15f: 33 minutes, beside its release run).

`make signoff` builds every stage to GDS, the four ECO stages and their GDS, runs the sign-off of the 1.4 configuration with its record in runs/signoff.csv, and then the project's own checks, the power and IR of each BIST group and each shift pattern, the timing agreement, the drop maps and the hand-off views, all on the 1.4 layout. `make input-extra-rules` runs the kit's extra DRC rules on it (about an hour and 20 GB; start it with no other sign-off running, since two such runs beside it ran the machine out of memory). `make signoff-1.3.1`, `make signoff-1.2`, `make signoff-1.1` and `make signoff-1.0` do the same for the earlier releases. Other targets: `make synth`, `place`, `cts`, `ir`, `route`, `final`, `gds`, `eco-copy`, `eco-layout`, `shift-copy`, `shift-synth`, `shift-synth-held`, `shift-layout`, `shift-gds`, `shift-patterns`, `shift-groups`, `shift-scan-en`, `shift-hold-check`, `shift-equiv`, `spare-layout` (with `SPARE_ROUTE=held` for the held-wiring route), `spare-gds`, `spare-checks`, `spare-patterns`, `spare-groups`, `spare-extra-rules`, `spare-equiv`, `input-copy`, `input-synth-edit`, `input-layout`, `input-gds`, `input-checks`, `input-patterns`, `input-groups`, `input-equiv`, `input-extra-rules`, `input-picture`, `check-spares` (with `SPARE_USED` for the cells a change took), `views`, `checks`, `timing-agreement`, `spare-picture`, `make trial LANES=N` (a trial synthesis at another lane count). `python3 model/truss_model.py` and `python3 model/make_cases.py` run the reference model and rewrite the test cases (model/README.rst).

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
| eco/ | the patches of releases 1.1, 1.2 and 1.4, which make applies to copies under build/eco |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools |
