# Nets on the timing-critical paths of the loaded design, for the spare stage's tie rule

# Writes every net on the worst path to each endpoint whose setup slack lies under the bound,
# or whose recovery slack (an asynchronous reset pin) lies under the recovery bound, in any
# loaded corner; returns how many endpoints and nets it found.
proc write_critical_nets {file bound recovery_bound} {
    set nets [dict create]
    set endpoints 0
    foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
        -slack_max [expr {max($bound, $recovery_bound)}]] {
        set endpoint [get_full_name [get_property $path endpoint]]
        set limit [expr {[string match */RESET_B $endpoint] ? $recovery_bound : $bound}]
        if {[get_property $path slack] >= $limit} continue
        incr endpoints
        foreach point [get_property $path points] {
            set net [get_nets -quiet -of_objects [get_property $point pin]]
            if {$net ne ""} {
                dict set nets [get_full_name $net] 1
            }
        }
    }
    set out [open $file w]
    puts $out [join [lsort [dict keys $nets]] \n]
    close $out
    return [list $endpoints [dict size $nets]]
}
