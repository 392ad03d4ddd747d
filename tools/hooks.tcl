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

# Rings of wire and other faults of the wiring left after routing, mended by the router;
# returns the count of markers that remain
proc mend_wiring {} {
    return [finish_route]
}
