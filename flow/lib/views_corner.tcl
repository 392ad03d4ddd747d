# Timing model of the routed block in one mode at one corner

source $::env(DESIGN_DIR)/setup.tcl
set out $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
set stem $out/${design_top}_${mode}_$corner
set_thread_count $::env(THREADS)

# Libraries of this corner only
# With several corners in one session the fast model takes the slow clock-to-output, which
# hides hold misses at the chip, so every corner gets a session of its own.
foreach lib $::env(VIEWS_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEWS_ODB)

set block [ord::get_db_block]
set missing {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    if {[get_lib_cells -quiet [$master getName]] eq ""} {
        lappend missing [$master getName]
    }
}
if {[llength $missing]} {
    error "views: no $corner view of [lsort -unique $missing]"
}

# Parasitics of this corner
read_spef $::env(VIEWS_SPEF)

# Constraints of this mode
# The driving cell is left out, because write_timing_model would count it into every arc.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# Timing model
write_timing_model -library_name ${design_top}_${mode}_$corner $stem.lib

# Figures
set figures [open $stem.figures w]
puts $figures "setup_wns_ns [format %.4f [expr {[sta::worst_slack_cmd max] * 1e9}]]"
puts $figures "hold_wns_ns [format %.4f [expr {[sta::worst_slack_cmd min] * 1e9}]]"
foreach clock [all_clocks] {
    set name [get_property $clock name]
    puts $figures "${name}_period_ns [format %.3f [get_property $clock period]]"
    puts $figures "${name}_mean_latency_ns [format %.3f [mean_clock_arrival $name]]"
}
close $figures

# Constraints as handed over, from the slow session of each mode
if {[info exists ::env(VIEWS_SDC_OUT)]} {
    write_sdc $::env(VIEWS_SDC_OUT)
}
