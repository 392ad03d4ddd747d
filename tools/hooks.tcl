# Steps of the layout scripts that need the router's own commands or options.
# The layout scripts call these procedures, and nothing outside tools/ names them.

# Clock trees, with the skew that the builder may spend on timing bounded
proc build_clock_trees {max_skew args} {
    clock_tree_synthesis {*}$args -max_skew $max_skew
}

# Router DRC markers, written to the report, and faults of the wiring by metal alone
proc count_route_faults {report} {
    detailed_route -check_only -output_drc $report
    set file [open $report]
    set markers [regexp -all -line {^violation type:} [read $file]]
    close $file
    return [list $markers [check_wiring]]
}

# Nets that the wiring check finds closed on themselves, each as {net x y} in microns
proc wiring_rings {} {
    sta::with_output_to_variable report {check_wiring -verbose}
    set rings {}
    foreach {line net x y} [regexp -all -inline -line {^Loop (\S+) \S+ \(([-0-9.]+), ([-0-9.]+)\)} $report] {
        lappend rings [list $net $x $y]
    }
    return $rings
}
