run,rtl,stage,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,drc,cell_area_um2,record
synth,ffcf02b with four units being edited,synthesized,0.21 (estimate),,,not run,not run,1427929,first-placement.rst
place-plain,ffcf02b with four units being edited,placed,-1.646,-24.656,-0.460,not run,not run,1671948,first-placement.rst
place-setup-repair,ffcf02b with four units being edited,placed,0.026,0.000,-0.467,not run,not run,1662727,first-placement.rst
place-read-registers,ffcf02b with four units being edited,placed,0.250,0.000,-0.479,not run,not run,1661952,first-placement.rst
check-rotated-bank,ada5bd0 with four units being edited,placed with one bank turned,,,,not run,not run,,floorplan-check-fault.rst
place-fifo-top,1fa8da5 with the band writer being edited,placed,0.154,0.000,-0.502,not run,not run,1677729,anchor-fifo-position.rst
route-fifo-top,1fa8da5 with the band writer being edited,global route (trial),-0.50,-5.09,,0 (18527 tracks over the adjusted capacity),not run,,anchor-fifo-position.rst
place-fifo-low,1fa8da5 with the band writer being edited,placed,0.334,0.000,-0.511,not run,not run,1670745,anchor-fifo-position.rst
route-fifo-low,1fa8da5 with the band writer being edited,global route (trial),-0.74,-28.97,,0 (23458 tracks over the adjusted capacity),not run,,anchor-fifo-position.rst
place-ci-clone,76ecd6c,placed,0.338,0.000,-0.511,not run,not run,1673684,first-placement.rst
place-ci-clone,946016d,placed,0.338,0.000,-0.511,not run,not run,1673684,mutant-reader.rst
cts-clk-nets,946016d,clock tree (trial),0.070,0.000,0.100,not run,not run,1736159,first-route.rst
cts-from-ports,946016d,clock tree,0.270,0.000,0.100,not run,not run,,first-route.rst
route-pins-packed,946016d,detailed route (trial),,,,0 (7689 tracks over the adjusted capacity),12,,first-route.rst
route-final,946016d,routed ECO,0.049,0.000,0.056,0 (7675 tracks over the adjusted capacity),0,1735236,first-route.rst
route-margins,872d566 (flow d0bc30d),routed ECO,0.297,0.000,0.051,0 (over adjusted capacity only),0,1746150,first-signoff.rst
signoff-run1,872d566 (flow a5a322f),whole sign-off,-0.310,-2.750,0.028,,0,1735236,first-signoff.rst
signoff-run2,872d566 (flow d0bc30d),whole sign-off,0.090,0.000,0.027,,0,1746150,first-signoff.rst
cts-sram-buffers,872d566,routed ECO (trial; -0.094 with slow capacitance),0.182,0.000,0.061,,0,1750845,first-signoff.rst
signoff-run3,872d566 (flow db354e1),whole sign-off,-0.055,-0.086,0.037,,0,1747331,first-signoff.rst
route-corner-rc,872d566 (flow of the working tree before 60d28a4),routed ECO (trial; no store delays),-0.212,,0.052,0 (over adjusted capacity only),0,,closure-setup.rst
r5,872d566 (flow 60d28a4),routed ECO,0.069,0.000,0.058,0 (6861 tracks over the adjusted capacity),0,1779613,closure-setup.rst
r5-slack,872d566 (flow 60d28a4),sign-off slack electrical clocks,0.070,0.000,0.058,,,1779613,closure-setup.rst
ir-repair,872d566 (flow 2949cae on the flow of db354e1),routed ECO with sign-off slack,0.047,0.000,0.023,0 (10071 tracks over the adjusted capacity),0,1756027,ir-repair.rst
signoff-r5,872d566 (flow 60d28a4),whole sign-off (trial; record not rewritten),0.070,0.000,0.058,,0,1779613,closure-setup.rst
closing,872d566 (flow 21b2688),whole sign-off from a clean clone (make signoff),0.224,0.000,0.046,0,0,1798629,closing-signoff.rst
release,872d566 (flow 21b2688),whole sign-off --release on the closing layout,0.224,0.000,0.046,0,0,1798629,closing-signoff.rst
closing-2,872d566 (flow 166ad1f),whole sign-off from a clean clone (make signoff; exit 0),0.224,0.000,0.046,0,0,1798629,closing-signoff.rst
eco-trial-a,872d566 + four-group patch (flow be0deb7 and earlier),ECO on the 1.0 layout after its first routed round,0.059,0.000,-0.076,2507,0,,eco-bist-groups.rst
eco-four,872d566 + four-group patch (flow 26ac7a3),ECO routed (four groups),0.199,0.000,0.050,2665,0,1808111,eco-bist-groups.rst
eco-five,872d566 + five-group patch (flow e111c8f),ECO routed (five groups),0.168,0.000,0.052,2471,0,1809889,eco-bist-groups.rst
closing-1.1,872d566 + five-group patch (e111c8f),whole sign-off of the ECO configuration from a clean clone (make signoff; sign-off step rerun after an out-of-memory kill),0.169,0.000,0.052,2471,0,1809889,closing-signoff-1.1.rst
eco-five-b,872d566 + five-group patch (flow 4ce9597),ECO routed (five groups; dropped registers' data cones removed),0.190,0.000,0.050,2492,0,1810040,eco-bist-groups.rst
closing-1.1b,872d566 + five-group patch (4ce9597),whole sign-off of the ECO configuration from a clean clone (make signoff; started again after an out-of-memory kill of its first sign-off step),0.192,0.000,0.051,2492,0,1810040,closing-signoff-1.1.rst
eco-shift,872d566 + five-group and shift hold patches (flow 95bae11),ECO routed (shift hold: 46 gates at the 48 SRAM enables),0.175,0.000,0.051,72 before rerouting round the congestion,0,1810503,eco-shift-hold.rst
closing-1.2a,872d566 + five-group and shift hold patches (506ff04),sign-off of the 1.2 configuration with the resynthesized netlist (make signoff; equiv undecided at 3 registers; stopped after its sign-off step),0.177,0.000,0.050,72 before rerouting round the congestion,0,1810503,eco-shift-hold.rst
closing-1.2,872d566 + five-group and shift hold patches (c396095),whole sign-off of the 1.2 configuration (make signoff in the working checkout; SIGNOFF PASS; own checks pass but the timing agreement script; exit 2),0.177,0.000,0.050,72 before rerouting round the congestion,0,1810503,eco-shift-hold.rst
clean-1.2.1,872d566 + five-group and shift hold patches (02e8a95),whole sign-off of the 1.2 configuration from a clean clone with an empty build folder (make signoff; SIGNOFF PASS; exit 0 in 1 h 40 min),0.177,0.000,0.050,72 before rerouting round the congestion,0,1810503,eco-shift-hold.rst
spares-held,872d566 + five-group and shift hold patches (spare stage of the working tree before 89191ba; 131 clusters),spares routed with every other net held and the blocking held nets released round by round (five rounds; 1916 nets rerouted; 4 violations left for the incremental router),-0.245,-0.326,0.038,not read,0,1848057,eco-spares.rst
spares-incremental,872d566 + five-group and shift hold patches (spare stage at 563a6c3),spare stage with the incremental route (133 clusters; 1406 nets rerouted),0.134,0.000,0.050,not read,0,1848630,eco-spares.rst
closing-1.3a,872d566 + five-group and shift hold patches + spare stage (699e35b),whole sign-off of the 1.3 configuration from a clean clone (make signoff with the extra DRC rules beside it; out of memory; the sign-off run was killed after its IR check),0.138,0.000,0.050,not read,0,1848630,eco-spares.rst
closing-1.3,872d566 + five-group and shift hold patches + spare stage (ed042c8),whole sign-off of the 1.3 configuration from a clean clone with an empty build folder (make signoff; SIGNOFF PASS; own checks pass but the timing agreement on its tool: row; exit 0 in 1 h 42 min),0.138,0.000,0.050,not read,0,1848630,eco-spares.rst
spares-tie-spacing-all,872d566 + five-group and shift hold patches (trial of the 1.3 spare stage with twice the spacing on every tie net),spare stage with the incremental route; 532 tie nets under the spacing rule,0.065,0.000,0.050,not read,0,1848630,eco-spares.rst
spares-far-ties,872d566 + five-group and shift hold patches (trial: far flops take ties of their own),spare stage with the incremental route; 31 far flops with 108 ties of their own,0.131,0.000,0.051,not read,0,1849414,eco-spares.rst
spares-retie-incremental,872d566 + five-group and shift hold patches (trial: far-flop ties; 10 coupling tie nets under the spacing rule routed again by the incremental router),spare stage; 10 tie nets routed again by the incremental router,0.095,0.000,0.050,not read,0,1849414,eco-spares.rst
spares-retie-held-17,872d566 + five-group and shift hold patches (trial: far-flop ties; 17 coupling tie nets under the spacing rule routed again with all else held),spare stage; 17 tie nets routed again with all other wiring held (0 violations),0.159,0.000,0.051,not read,0,1849414,eco-spares.rst
spares-retie-held-41,872d566 + five-group and shift hold patches (spare stage at 1b343ba),spare stage; 41 tie nets routed again with all other wiring held (0 violations),0.156,0.000,0.050,not read,0,1849414,eco-spares.rst
spares-restore-critical,872d566 + five-group and shift hold patches (trial: as 1b343ba with the 1.2 wiring put back on 7 moved critical nets),spare stage; held route in four rounds left 6 violations for the incremental router,0.153,0.000,0.041,not read,0,1849414,eco-spares.rst
extra-rules-1.3,872d566 + five-group and shift hold patches + spare stage (release 1.3 layout of the ed042c8 closing run; run at 95aa3d1),kit's extra DRC rules (make spare-extra-rules; PASS; 862 rules; 0 markers; 3169 s),,,,,0,1848630,eco-spares.rst
closing-1.3.1,872d566 + five-group and shift hold patches + spare stage with tie nets kept off critical nets (cf41be3),whole sign-off of the 1.3.1 configuration from a clean clone with an empty build folder (make signoff; SIGNOFF PASS; own checks pass but the timing agreement on its tool: row; exit 0 in 1 h 43 min),0.160,0.000,0.050,not read,0,1849414,eco-spares.rst
extra-rules-1.3.1,872d566 + five-group and shift hold patches + spare stage with tie nets kept off critical nets (layout of the 1b343ba stage; run at a59ee01),kit's extra DRC rules (make spare-extra-rules; PASS; 862 rules; 0 markers; 3770 s),,,,,0,1849414,eco-spares.rst
spares-restore-pending,872d566 + five-group and shift hold patches (trial after the release: the 1.3.1 stage with the 1.2 wiring put back on u_walk.u_scanner.pending),spare stage; held round in two rounds left a short at spare_66_tie_1 for the incremental router,0.151,0.000,0.050,not read,0,1849414,eco-spares.rst
eco14-81-80,872d566 + five-group and shift hold patches + spare stage + 1.4 patch with the first read-side change (trial),1.4 metal-only ECO on clusters 81 and 80; incremental route; flow extraction,0.156,0.000,0.050,not read,0,1849414,eco-input-reset.rst
eco14-66-55,872d566 + five-group and shift hold patches + spare stage + 1.4 patch (trial),1.4 metal-only ECO on clusters 66 and 55; synchronizer off the chains; incremental route; trial sign-off setup +0.1605 ns; virus 82.963 mW over the 82.96 goal,0.158,0.000,0.050,not read,0,1849414,eco-input-reset.rst
eco14-held,872d566 + five-group and shift hold patches + spare stage + 1.4 patch (trial),1.4 ECO on clusters 66 and 55 with the synchronizer on chain 9; held-wiring route released 23 nets with the new flops' clock leaf and u_walk.u_scanner.pending,-0.125,-0.189,0.050,not read,0,1849414,eco-input-reset.rst
eco14-55-78-held,872d566 + five-group and shift hold patches + spare stage + 1.4 patch (trial),1.4 ECO on clusters 55 and 78 with the synchronizer on chain 7; held-wiring route released 7 nets,0.145,0.000,0.050,not read,0,1849414,eco-input-reset.rst
eco14-chain,872d566 + five-group and shift hold patches + spare stage + 1.4 patch (trial),1.4 ECO on clusters 66 and 55 with the synchronizer on chain 9 and the follower's scan enable net; incremental route; trial sign-off setup +0.152 ns; shift fanout 9 on rebuffer33055 (at most 8); virus 82.965 mW,0.150,0.000,0.050,not read,0,1849414,eco-input-reset.rst
eco14-enable-net462,872d566 + five-group and shift hold patches + spare stage + 1.4 patch (trial),1.4 ECO as eco14-chain with the scan enable of another flop's net (store_addr[36]); incremental route,0.140,0.000,0.050,not read,0,1849414,eco-input-reset.rst
eco14-55-78,872d566 + five-group and shift hold patches + spare stage + 1.4 patch (trial),1.4 ECO on clusters 55 and 78 with the synchronizer on chain 7; incremental route,0.139,0.000,0.050,not read,0,1849414,eco-input-reset.rst
closing-1.4,872d566 + five-group and shift hold patches + spare stage + 1.4 patch in metal on clusters 66 and 55 (af53ab6),whole sign-off of the 1.4 configuration from a clean clone with an empty build folder (make signoff; SIGNOFF PASS with 31 checks; own checks see the run record),0.153,0.000,0.050,not read,0,1849414,eco-input-reset.rst
agreement-retry-1.4,872d566 + five-group and shift hold patches + spare stage + 1.4 patch (dfb461b),sign-off timing alone (--only timing) on the 1.4 layout and make timing-agreement against it; output ports 64.6 ps apart at fast setup, tool: row stays,0.153,0.000,0.050,not read,not run,1849414,eco-input-reset.rst
