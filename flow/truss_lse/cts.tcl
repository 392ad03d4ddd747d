# Clock trees of truss_lse

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set center_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set center_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]

# clk_core trunk
# The stock tree reaches the south corners in 3.0 to 3.3 ns from the south pin, so large
# buffers about every half millimetre carry the clock up to a root at the centre of the die,
# and the tree is built from there.
set trunk_cell sg13g2_buf_16
set trunk_net clk_core
set trunk_stops [list 24.0 [expr {$center_y / 2.0}] $center_y]
set trunk_cells {}
set stop 0
foreach y $trunk_stops {
    set cell [insert_buffer -buffer_cell $trunk_cell -net $trunk_net -location [list $center_x $y] \
        -buffer_name clk_core_trunk$stop -net_name clk_core_trunk$stop]
    lappend trunk_cells $cell
    set trunk_net [[[$block findInst [get_full_name $cell]] findITerm X] getNet]
    set trunk_net [$trunk_net getName]
    incr stop
}
set root_net $trunk_net
set_dont_touch [get_cells [lmap cell $trunk_cells {get_full_name $cell}]]
puts "cts: trunk of [llength $trunk_cells] buffers, root net $root_net"

# Trees
# The trees are built from the clock ports, so that the branches behind clock gates are
# balanced against the rest, and the trunk stays as placed under dont_touch. Liberty's fanout
# limit of 8 binds the tree too, so leaf clusters hold 8 sinks at most.
set_wire_rc -clock -layer Metal4
build_clock_trees 0.25 -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_size 8 -sink_clustering_max_diameter 60
set_propagated_clock [all_clocks]
detailed_placement
global_connect
foreach cell $trunk_cells {
    set inst [[ord::get_db_block] findInst [get_full_name $cell]]
    puts "cts: trunk [$inst getName] at [lmap v [$inst getLocation] {expr {$v / double($dbu)}}]"
}

# Port budgets against the tree
set ::clock_tree_built 1
read_sdc $design_sdc
set_propagated_clock [all_clocks]

# Store branches of the bank inputs
source $::env(DESIGN_DIR)/bank_inputs.tcl
insert_store_delays

# Setup and hold repair
# Hold into the SRAMs is repaired with 0.1 ns in hand, since their hold figures at the slow
# corner leave little for routing.
estimate_parasitics -placement
repair_design
repair_timing -setup
repair_hold_off_bank_inputs -hold_margin 0.1
detailed_placement
global_connect
check_placement

# Clock tree and timing
estimate_parasitics -placement
report_clock_skew
report_clock_skew -hold
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} > $reports/4_cts_paths.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} > $reports/4_cts_hold.rpt
report_slack_by_unit $reports/4_cts_units.rpt
write_stage_figures $reports/4_cts.figures
