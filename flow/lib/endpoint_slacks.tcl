# Worst slack of each endpoint in one mode and corner, on the final stage's parasitics

# One corner a session, as sign-off times them, since port budgets take their reference
# pin from all the corners that are loaded.

source $::env(DESIGN_DIR)/setup.tcl
set_thread_count $::env(THREADS)

set corner $::env(CORNER)
foreach lib [set ${corner}_libs] {
    read_liberty $lib
}
read_db $::env(LAYOUT_ODB)

# The parasitics go in ahead of the constraints as well, as sign-off reads them, because the
# port budgets take their reference register from the clock arrivals when the SDC is read.
# Without wires the mean arrival is 0.35 ns early, and the register picked came 32 ps late
# once extracted.
read_spef $::env(SPEF_DIR)/$corner.spef
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_DIR)/$corner.spef

set out [open $::env(SLACK_FILE) w]
foreach side {max min} {
    foreach path [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
        -slack_max $::env(SLACK_MAX)] {
        set endpoint [get_full_name [get_property $path endpoint]]
        puts $out [join [list $corner $side $endpoint [format %.4f [get_property $path slack]]] \t]
    }
}
close $out
