# Timing reports shared by the layout stages

# Worst setup slack by unit, and the endpoints under the limit, the unit being up to two
# levels of the hierarchy above the endpoint's cell (u_walk.g_lane[2], say, or top).
proc report_slack_by_unit {file {limit 0.5}} {
    set units {}
    foreach path [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 -slack_max $limit] {
        set endpoint [get_full_name [get_property $path endpoint]]
        set start [get_full_name [get_property $path startpoint]]
        set slack [get_property $path slack]
        set levels [lrange [split [lindex [split $endpoint /] 0] .] 0 end-1]
        set unit [expr {[llength $levels] ? [join [lrange $levels 0 1] .] : "top"}]
        if {![dict exists $units $unit] || $slack < [lindex [dict get $units $unit] 0]} {
            dict set units $unit [list $slack [expr {[dict exists $units $unit] ? [lindex [dict get $units $unit] 1] + 1 : 1}] $start $endpoint]
        } else {
            dict set units $unit [lreplace [dict get $units $unit] 1 1 [expr {[lindex [dict get $units $unit] 1] + 1}]]
        }
    }
    set out [open $file w]
    puts $out [format "%-28s %9s %9s  %s" unit worst_ns "under $limit" "worst path"]
    foreach {unit entry} [lsort -stride 2 -real -index {1 0} $units] {
        lassign $entry slack count start endpoint
        puts $out [format "%-28s %9.3f %9d  %s -> %s" $unit $slack $count $start $endpoint]
    }
    close $out
}

# Stage figures for the run table, one "name value" pair a line.
proc write_stage_figures {file} {
    set block [ord::get_db_block]
    set cell_area 0.0
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller]} continue
        set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
        incr cells
    }
    set dbu [$block getDbUnitsPerMicron]
    set out [open $file w]
    puts $out "setup_wns_ns [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]]"
    puts $out "setup_tns_ns [format %.3f [expr {[sta::total_negative_slack_cmd max] * 1e9}]]"
    puts $out "hold_wns_ns [format %.3f [expr {[sta::worst_slack_cmd min] * 1e9}]]"
    puts $out "cells $cells"
    puts $out "cell_area_um2 [format %.0f [expr {$cell_area / $dbu / $dbu}]]"
    close $out
}
