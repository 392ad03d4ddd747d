# Routing of truss_lse

set_routing_layers -signal $signal_layers -clock $clock_layers

# Global route
# Metal2 carries the pin access of the dense rows, so its share is cut most, and the upper
# layers keep most of theirs for the long bus and lane wires.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -congestion_iterations 100 -congestion_report_file $reports/5_congestion.rpt

# Repair on global routes
# Estimates carry each corner's capacitance. Setup keeps 0.3 ns in hand, since extracted
# wires on the long crossbar paths read up to 0.2 ns worse than their global routes.
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin 0.3
source $::env(DESIGN_DIR)/bank_inputs.tcl
repair_hold_off_bank_inputs -hold_margin 0.05
detailed_placement
global_connect
check_placement
global_route -congestion_iterations 100 -congestion_report_file $reports/5_congestion_repaired.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_worst_slack -min
write_stage_figures $reports/5_global.figures

# Antennas
repair_antennas sg13g2_antennanp -ratio_margin 30
check_placement

# Fillers go in ahead of detailed routing. Decap cells break rule M1.b on this kit, so only
# plain fillers are used.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

# Detailed route
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
    -output_drc $reports/5_route_drc.rpt -verbose 1
check_antennas -report_file $reports/5_antenna.rpt

# Routed timing on extracted wires, per corner as sign-off extracts them
read_corner_parasitics $::env(PLATFORM_DIR)/rcx_patterns.rules $out/parasitics_route
report_worst_slack -max
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} > $reports/5_route_paths.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} > $reports/5_route_hold.rpt
write_stage_figures $reports/5_route.figures
