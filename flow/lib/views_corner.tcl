# Timing view and parasitics of the routed block at one corner

source $::env(DESIGN_DIR)/setup.tcl
set out $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)
set_thread_count $::env(THREADS)

# Libraries of this corner only
# With both corners in one session the fast view takes the slow clock-to-output, so each
# corner gets a session of its own.
set corner_libs [dict create slow_1p08V_125C $slow_libs fast_1p32V_m40C $fast_libs]
if {![dict exists $corner_libs $corner]} {
    error "views: no libraries for corner $corner"
}
foreach lib [dict get $corner_libs $corner] {
    read_liberty $lib
}
read_db $::env(VIEWS_ODB)

# Parasitics of the routed wires
set stem $out/${design_top}_$corner
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $stem.spef
read_spef $stem.spef

# Constraints
# The functional SDC without its driving cell, which would otherwise be counted into every arc.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# Timing model
write_timing_model -library_name ${design_top}_$corner $stem.lib

# Figures
set figures [open $stem.figures w]
puts $figures "setup_wns_ns [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]]"
puts $figures "hold_wns_ns [format %.3f [expr {[sta::worst_slack_cmd min] * 1e9}]]"
foreach clock [all_clocks] {
    set name [get_property $clock name]
    puts $figures "${name}_mean_latency_ns [format %.3f [mean_clock_arrival $name]]"
}
close $figures
