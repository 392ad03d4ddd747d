# Release 1.3 spare cells: the routed database from the routed DEF, its checks and timing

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
read_def $::env(SPARE_ROUTED)
set ::clock_tree_built 1
read_sdc $design_sdc
set_propagated_clock [all_clocks]
source flow/lib/corner_rc.tcl
set_cut_resistance
source flow/lib/reports.tcl
source $::env(FLOW_HOOKS)

set block [ord::get_db_block]

# Spare gates and ties are held, flops left free
set spares {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    lappend spares $inst
    if {[[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1"} {
        $inst setDoNotTouch 1
    }
}
puts "spares: [llength $spares] spare and tie cells"

# Routed timing on the corners' extraction
read_corner_parasitics $::env(PLATFORM_DIR)/rcx_patterns.rules $out/parasitics

# Last violations
# Where the held-wiring route's last round left violations, their nets are routed again by the
# incremental router, which may move their neighbours too. The record lists these nets.
check_placement
lassign [count_route_faults $reports/9_held_left_drc.rpt] drc_count wiring_faults
set file [open $reports/9_held_left_drc.rpt]
set left_nets [lsort -unique [regexp -all -inline {net:\S+} [read $file]]]
close $file
set left_nets [lmap name $left_nets {string map {\\ {}} [string range $name 4 end]}]
set left_file [open $out/incremental_nets.txt w]
puts $left_file [join $left_nets \n]
close $left_file
puts "spares: $drc_count violations left by the held-wiring route, on [llength $left_nets] nets"
if {$drc_count} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
    global_route -start_incremental
    foreach name $left_nets {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 0
    read_corner_parasitics $::env(PLATFORM_DIR)/rcx_patterns.rules $out/parasitics
}

# Final checks
check_placement
set antenna_count [check_antennas -report_file $reports/9_antenna.rpt]
lassign [count_route_faults $reports/9_spares_drc.rpt] drc_count wiring_faults
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getITermCount] + [$net getBTermCount] < 2} continue
    if {[$net getWire] eq "NULL" && ![$net isSpecial]} {
        incr unrouted
        puts "spares: unrouted net [$net getName]"
    }
}
report_worst_slack -max
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} > $reports/9_spares_paths.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} > $reports/9_spares_hold.rpt
write_stage_figures $reports/9_spares.figures
set figures [open $reports/9_spares.figures a]

# Clock slew at the spare flops, the worst corner
set spare_slew 0.0
foreach inst $spares {
    if {[[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1"} {
        set spare_slew [expr {max($spare_slew, [get_property [get_pins [$inst getName]/CLK] slew_max])}]
    }
}
puts $figures "spare_clock_slew_ns [format %.3f $spare_slew]"
puts $figures "route_drc $drc_count"
puts $figures "antenna_violations $antenna_count"
puts $figures "wiring_faults $wiring_faults"
puts $figures "unrouted_nets $unrouted"
close $figures

# Exceptions of the frozen check
# Its clock-tree part counts every new sink, so each spare flop is listed with the leaf that
# clocks it. Spare gates and ties join no tree and need no entry.
set frozen [open $out/frozen.toml w]
puts $frozen "# Written by flow/truss_lse/spares_final.tcl, the spare cell stage: the spare flops, each a new"
puts $frozen "# sink of the clk_core leaf named beside it. make spare-frozen copies it from the build."
puts $frozen "\[frozen\]"
puts $frozen "except = \["
set leaves [open $out/spare_leaves.tsv]
gets $leaves
while {[gets $leaves line] >= 0} {
    lassign [split $line \t] flop leaf distance clock
    puts $frozen "    # a spare flop on the $clock leaf $leaf, $distance um away"
    puts $frozen "    \"$flop\","
}
close $leaves
puts $frozen "\]"
close $frozen

write_db $out/9_spares.odb
write_def $out/9_spares.def
write_verilog $out/9_spares.v
write_sdc $out/9_spares.sdc
