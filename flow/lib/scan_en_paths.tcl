# Paths from scan_en in the shift mode, one corner a session, on sign-off's parasitics

source $::env(DESIGN_DIR)/setup.tcl
set_thread_count $::env(THREADS)

set corner $::env(CORNER)
foreach lib [set ${corner}_libs] {
    read_liberty $lib
}
read_db $::env(LAYOUT_ODB)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# Worst paths to each kind of endpoint
set scan_enables [get_pins -quiet -of_objects [get_cells -quiet *] -filter "name == SCE"]
set test_enables [get_pins -quiet -of_objects [get_cells -quiet clockgate*] -filter "name == SCE"]
set held_gates {}
foreach line [split [read [open $::env(GATES)]] \n] {
    set gate [lindex [split $line \t] 0]
    if {$gate ne "" && $gate ne "gate"} {
        lappend held_gates $gate
    }
}
set memory_enables [get_pins -quiet [list */A_MEN */B_MEN */A_BIST_MEN */B_BIST_MEN]]
foreach side {max min} {
    puts "== $side: worst endpoints from scan_en"
    report_checks -from [get_ports scan_en] -path_delay $side -group_path_count 5 -format end
    puts "== $side: through the held-enable gates to the SRAM pins"
    report_checks -from [get_ports scan_en] -to $memory_enables -path_delay $side -group_path_count 5 -format end
    puts "== $side: worst path"
    report_checks -from [get_ports scan_en] -path_delay $side
}
puts "== SRAM input checks in shift"
report_checks -to [get_pins -quiet [list */A_ADDR* */A_DIN* */A_BM* */B_ADDR*]] -path_delay max -group_path_count 3 -format end
report_checks -to [get_pins -quiet [list */A_ADDR* */A_DIN* */A_BM* */B_ADDR*]] -path_delay min -group_path_count 3 -format end
puts "scan_en_endpoints [llength $scan_enables] held_gates [llength $held_gates]"
