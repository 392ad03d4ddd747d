# Routed ECO of truss_lse

# Timing repair on extracted wires
# Extraction here is nominal, and sign-off's slow corner reads 12% more capacitance, which
# cost the worst lane-to-bank address path 0.34 ns in the first sign-off run. Setup is
# therefore repaired with 0.35 ns in hand.
set rcx_rules $::env(PLATFORM_DIR)/rcx_patterns.rules
repair_routed $rcx_rules 0.35 0.05
global_connect

# Final checks
check_placement
set antenna_count [check_antennas -report_file $reports/6_antenna.rpt]
lassign [count_route_faults $reports/6_final_drc.rpt] drc_count wiring_faults

# Signal nets with pins on two or more cells or ports and no wire
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getITermCount] + [$net getBTermCount] < 2} continue
    if {[$net getWire] eq "NULL"} {
        incr unrouted
        if {$unrouted <= 20} {
            puts "final: unrouted net [$net getName]"
        }
    }
}
extract_parasitics -for_timing -ext_model_file $rcx_rules
report_worst_slack -max
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} > $reports/6_final_paths.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} > $reports/6_final_hold.rpt
write_stage_figures $reports/6_final.figures
set figures [open $reports/6_final.figures a]
puts $figures "route_drc $drc_count"
puts $figures "antenna_violations $antenna_count"
puts $figures "wiring_faults $wiring_faults"
puts $figures "unrouted_nets $unrouted"
close $figures
