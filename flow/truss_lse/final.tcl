# Routed ECO of truss_lse

# Timing repair on extracted wires
# Each round reads the corners' parasitics as sign-off extracts them, repairs setup at the
# slow corner and hold at the fast one, and routes what changed. The flow's routed timing
# agrees with sign-off's within a few picoseconds, so only that much is kept in hand.
source $::env(DESIGN_DIR)/bank_inputs.tcl
set rcx_rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set eco_setup_margin 0.02
set eco_hold_margin 0.01
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

read_corner_parasitics $rcx_rules $out/parasitics
for {set round 1} {$round <= 3} {incr round} {
    set setup_slack [expr {[sta::worst_slack_cmd max] * 1e9}]
    set hold_slack [expr {[sta::worst_slack_cmd min] * 1e9}]
    puts [format "final: round %d from setup %.3f ns, hold %.3f ns" $round $setup_slack $hold_slack]
    if {$setup_slack >= $eco_setup_margin && $hold_slack >= $eco_hold_margin} break

    global_route -start_incremental
    repair_timing -setup -setup_margin $eco_setup_margin
    repair_hold_off_bank_inputs -hold_margin $eco_hold_margin
    remove_fillers
    detailed_placement
    global_route -end_incremental
    detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 0
    filler_placement $fillers
    global_connect
    read_corner_parasitics $rcx_rules $out/parasitics
}

# Rings of wire
# Detailed routing can close a net on itself through the pins of two abutting cells (seen once
# on Metal1 after the IR repair stage), which the wiring check counts as a fault. Routing the
# net again gives the same ring, so the load nearest the ring is moved by legal placement and
# its nets are routed again.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
for {set round 1} {$round <= 3} {incr round} {
    set rings [wiring_rings]
    if {![llength $rings]} break
    puts "final: [llength $rings] rings of wire, round $round"

    global_route -start_incremental
    remove_fillers
    set moved {}
    foreach ring $rings {
        lassign $ring net_name x y
        set nearest NULL
        set best 1e30
        foreach pin [[$block findNet $net_name] getITerms] {
            if {![$pin isInputSignal]} continue
            lassign [[$pin getInst] getLocation] pin_x pin_y
            set distance [expr {hypot($pin_x / double($dbu) - $x, $pin_y / double($dbu) - $y)}]
            if {$distance < $best} {
                set best $distance
                set nearest [$pin getInst]
            }
        }
        if {$nearest eq "NULL"} continue
        lassign [$nearest getLocation] cell_x cell_y
        $nearest setLocation [expr {$cell_x + [[$nearest getMaster] getWidth]}] $cell_y
        lappend moved $nearest
    }
    detailed_placement
    foreach inst $moved {
        foreach pin [$inst getITerms] {
            set net [$pin getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 0
    filler_placement $fillers
    global_connect
    read_corner_parasitics $rcx_rules $out/parasitics
}

# Final checks
check_placement
set antenna_count [check_antennas -report_file $reports/6_antenna.rpt]
lassign [count_route_faults $reports/6_final_drc.rpt] drc_count wiring_faults

# Signal nets with pins on two or more cells or ports and no wire
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getITermCount] + [$net getBTermCount] < 2} continue
    if {[$net getWire] eq "NULL"} {
        incr unrouted
        if {$unrouted <= 20} {
            puts "final: unrouted net [$net getName]"
        }
    }
}
report_worst_slack -max
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} > $reports/6_final_paths.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} > $reports/6_final_hold.rpt
write_stage_figures $reports/6_final.figures
set figures [open $reports/6_final.figures a]
puts $figures "route_drc $drc_count"
puts $figures "antenna_violations $antenna_count"
puts $figures "wiring_faults $wiring_faults"
puts $figures "unrouted_nets $unrouted"
close $figures
