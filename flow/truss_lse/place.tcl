# Placement of truss_lse

global_placement -timing_driven -density 0.60

# Scan chains
# Ports get their buffers first, so that the scan ports keep the buffers the stitching adds.
buffer_ports
stitch_scan_chains
global_connect

# Repair and legal placement
# scan_en, test_mode and mbist_en are constant in the functional constraints, and their
# nets are buffered all the same.
estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup
detailed_placement
global_connect
check_placement

# Placed timing
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} > $reports/3_place_paths.rpt
report_slack_by_unit $reports/3_place_units.rpt
write_stage_figures $reports/3_place.figures
