# Release 1.4 ECO: the routed database from the routed DEF, its checks, timing and the frozen
# check's exceptions

source $::env(DESIGN_DIR)/setup.tcl
set out $::env(ECO_OUT)
set reports $out/reports
file mkdir $reports
set_thread_count $::env(THREADS)

define_corners slow fast
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}
read_lef $tech_lef
read_lef $std_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_def $::env(INPUT_ROUTED)
set ::clock_tree_built 1
read_sdc $design_sdc
set_propagated_clock [all_clocks]
source flow/lib/corner_rc.tcl
set_cut_resistance
source flow/lib/reports.tcl
source $::env(FLOW_HOOKS)

set block [ord::get_db_block]

# Routed timing on the corners' extraction
read_corner_parasitics $::env(PLATFORM_DIR)/rcx_patterns.rules $out/parasitics

# Final checks
check_placement
set antenna_count [check_antennas -report_file $reports/10_antenna.rpt]
lassign [count_route_faults $reports/10_eco_drc.rpt] drc_count wiring_faults
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getITermCount] + [$net getBTermCount] < 2} continue
    if {[$net getWire] eq "NULL" && ![$net isSpecial]} {
        incr unrouted
        puts "input_reset: unrouted net [$net getName]"
    }
}
report_worst_slack -max
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} > $reports/10_eco_paths.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} > $reports/10_eco_hold.rpt
report_checks -path_delay min_max -through [get_nets -quiet input_reset_*] -fields {slew cap fanout} \
    -group_path_count 20 > $reports/10_eco_new_nets.rpt
report_checks -path_delay min_max -to [get_pins -quiet {u_pix_fifo.core_go*/D u_pix_fifo.u_run_sync.*/D u_pix_fifo.rd_gray*/D u_pix_fifo.s_pix_tready*/D}] \
    -group_path_count 20 -fields {slew cap fanout} > $reports/10_eco_endpoints.rpt
write_stage_figures $reports/10_eco.figures
set figures [open $reports/10_eco.figures a]
puts $figures "route_drc $drc_count"
puts $figures "antenna_violations $antenna_count"
puts $figures "wiring_faults $wiring_faults"
puts $figures "unrouted_nets $unrouted"
foreach {figure list} {spare_cells_used used_spares.txt nets_rerouted route_nets.txt} {
    set file [open $out/$list]
    puts $figures "$figure [llength [split [string trim [read $file]] \n]]"
    close $file
}
close $figures

# Exceptions of the frozen check
# The two spare flops that became the synchronizer count as removed under their spare names and
# as new sinks of their clk_core leaves under the new ones.
set frozen [open $out/frozen.toml w]
puts $frozen "# Written by flow/truss_lse/input_reset_final.tcl, the release 1.4 ECO: the two spare flops that"
puts $frozen "# became the pixel FIFO's synchronizer u_run_sync, under both names. make input-frozen copies it."
puts $frozen "\[frozen\]"
puts $frozen "except = \["
set renamed_file [open $out/renamed.tsv]
set renamed [dict create {*}[string map {\t " " \n " "} [read $renamed_file]]]
close $renamed_file
dict for {old_name new_name} $renamed {
    set leaf [[[$block findInst $new_name] findITerm CLK] getNet]
    puts $frozen "    # spare flop $old_name, now $new_name, on the clk_core leaf net [$leaf getName]"
    puts $frozen "    \"$old_name\","
    puts $frozen "    \"$new_name\","
}
puts $frozen "\]"
close $frozen


write_db $out/10_eco.odb
write_def $out/10_eco.def
write_verilog $out/10_eco.v
write_sdc $out/10_eco.sdc
