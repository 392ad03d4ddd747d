# Release 1.1 ECO of truss_lse: memory BIST in groups, on the 1.0 routed database
#
# The BIST controller's changed cones come from the resynthesized patched netlist (cones.tcl).
# Cells are taken out and put in only there, new cells go into free sites near their logic,
# and timing repair and routing touch only the ECO's own cells and nets.

source $out/cones.tcl
source $::env(DESIGN_DIR)/bank_inputs.tcl
source $::env(DESIGN_DIR)/scan.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set prefix eco_bist_
set rcx_rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

proc register_name {inst_name} {
    regsub {\$_[A-Z0-9_]+_$} [string map {\\ {}} $inst_name] {} base
    return $base
}

proc is_register {inst} {
    string match sg13g2_*df* [[$inst getMaster] getName]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc inst_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Every net whose pins change, so that its wires are routed again
set touched_nets [dict create]
proc touch {net} {
    global touched_nets
    if {$net ne "NULL"} {
        dict set touched_nets [$net getName] 1
    }
}

# Start state
# Cells and their places, kept to tell the ECO's own cells apart and to check that nothing
# else moved.
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [$inst getLocation]
}
global_route -start_incremental

# Registers
# Registers pair by name; the suffix that synthesis adds for the flop type may differ.
set old_registers [dict create]
foreach inst [$block getInsts] {
    if {[string match u_mbist.* [$inst getName]] && [is_register $inst]} {
        dict set old_registers [register_name [$inst getName]] $inst
    }
}
set new_registers [dict create]
foreach register $eco_registers {
    lassign $register base name master q_net
    dict set new_registers $base [list $name $master $q_net]
}
set removed_registers {}
foreach base [lsort [dict keys $old_registers]] {
    if {![dict exists $new_registers $base]} {
        lappend removed_registers $base
    }
}
set added_registers {}
foreach base [lsort [dict keys $new_registers]] {
    if {![dict exists $old_registers $base]} {
        lappend added_registers $base
    }
}
puts "eco: [llength $removed_registers] registers removed, [llength $added_registers] added"

# Endpoints in the database
set endpoint_pins {}
set endpoint_keys [dict create]
foreach endpoint $eco_endpoints {
    lassign $endpoint kind name pin net_name
    if {$kind eq "register"} {
        if {![dict exists $old_registers $name]} continue
        set iterm [[dict get $old_registers $name] findITerm $pin]
    } else {
        set macro [$block findInst $name]
        if {$macro eq "NULL"} {
            error "eco: macro $name not found"
        }
        set iterm [$macro findITerm $pin]
    }
    if {$iterm eq "NULL"} {
        error "eco: no pin $pin on $name"
    }
    lappend endpoint_pins $iterm $net_name
    dict set endpoint_keys "[[$iterm getInst] getName]/$pin" 1
}

# Old cones
# The 1.0 logic in front of each endpoint, back to registers, macros, clock gates and ports.
set removal [dict create]
proc walk_old {net} {
    global removal clock_gate_cell
    set driver [driver_of $net]
    if {$driver eq "NULL"} return
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [is_register $inst] || $master eq $clock_gate_cell} return
    if {[dict exists $removal [$inst getName]]} return
    dict set removal [$inst getName] $inst
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            walk_old [$iterm getNet]
        }
    }
}
foreach {iterm net_name} $endpoint_pins {
    if {[$iterm getNet] ne "NULL"} {
        walk_old [$iterm getNet]
    }
}
# The data cones of registers that the patched RTL drops, which would otherwise be left
# driving nothing. Scan and clock pins lead to logic that stays.
set dropped_pins [dict create]
foreach base $removed_registers {
    set inst [dict get $old_registers $base]
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || $pin in {CLK SCD SCE}} continue
        dict set dropped_pins "[$inst getName]/$pin" 1
        walk_old [$iterm getNet]
    }
}

# A cell of an old cone stays where it also feeds logic that the ECO keeps.
set changed 1
while {$changed} {
    set changed 0
    foreach name [dict keys $removal] {
        set inst [dict get $removal $name]
        set keep 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set net [$iterm getNet]
            if {[llength [$net getBTerms]]} {
                set keep 1
            }
            foreach load [$net getITerms] {
                if {[$load isOutputSignal]} continue
                set load_name [[$load getInst] getName]
                set load_pin "$load_name/[[$load getMTerm] getName]"
                if {![dict exists $removal $load_name] && ![dict exists $endpoint_keys $load_pin]
                    && ![dict exists $dropped_pins $load_pin]} {
                    set keep 1
                }
            }
        }
        if {$keep} {
            dict unset removal $name
            set changed 1
        }
    }
}
set removed_register_cells {}
set emptied_clocks {}
foreach base $removed_registers {
    set inst [dict get $old_registers $base]
    dict set removal [$inst getName] $inst
    lappend removed_register_cells [$inst getName]
    lappend emptied_clocks [[[$inst findITerm CLK] getNet] getName]
}

# Endpoints off their old nets
foreach {iterm net_name} $endpoint_pins {
    touch [$iterm getNet]
    $iterm disconnect
}

# Removed registers out of their scan chains
# Whatever the register's output still drives once its cones are gone is the chain's next
# stage, which then takes the register's scan input. Removed registers can follow each other in
# a chain, so the passes repeat until no next stage is left on a removed register's output.
set moved_loads 1
while {$moved_loads} {
    set moved_loads 0
    foreach base $removed_registers {
        set inst [dict get $old_registers $base]
        set scan_in [[$inst findITerm SCD] getNet]
        set output [[$inst findITerm Q] getNet]
        touch $scan_in
        touch $output
        if {[llength [$output getBTerms]]} {
            error "eco: removed register $base drives a port"
        }
        foreach load [$output getITerms] {
            if {[$load isOutputSignal]} continue
            set load_inst [$load getInst]
            if {[dict exists $removal [$load_inst getName]]} continue
            set master [[$load_inst getMaster] getName]
            if {[[$load getMTerm] getName] ne "SCD" && ![string match sg13g2_buf* $master]
                && ![string match sg13g2_dlygate* $master]} {
                error "eco: removed register $base still drives [$load_inst getName]/[[$load getMTerm] getName]"
            }
            $load disconnect
            $load connect $scan_in
            incr moved_loads
        }
    }
}

# Old cells out
set removed_file [open $out/removed_cells.txt w]
foreach name [lsort [dict keys $removal]] {
    set inst [dict get $removal $name]
    foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
    }
    puts $removed_file $name
    odb::dbInst_destroy $inst
}
close $removed_file
set orphan_nets 0
foreach name [dict keys $touched_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        dict unset touched_nets $name
        incr orphan_nets
    }
}
puts "eco: [dict size $removal] cells removed, $orphan_nets nets left empty"

# New registers
# Scan twins under the resynthesized netlist's names, so that they pair with it in the proofs.
set added_cells {}
set net_map [dict create]
foreach base $added_registers {
    lassign [dict get $new_registers $base] name master q_net
    set twin [[ord::get_db] findMaster [dict get $scan_twins $master]]
    set inst [odb::dbInst_create $block $twin $name]
    set net [odb::dbNet_create $block $q_net]
    [$inst findITerm Q] connect $net
    dict set net_map $q_net $net
    lappend added_cells $inst
}

# Nets of the new cones
set net_count 0
dict for {name leaf} $eco_leaves {
    lassign $leaf kind where pin
    switch $kind {
        register {
            if {[dict exists $old_registers $where] && $where ni $removed_registers} {
                set net [[[dict get $old_registers $where] findITerm Q] getNet]
            } elseif {[dict exists $net_map [lindex [dict get $new_registers $where] 2]]} {
                set net [dict get $net_map [lindex [dict get $new_registers $where] 2]]
            } else {
                error "eco: cone leaf $name comes from register $where, which the ECO removes"
            }
        }
        macro {
            set net [[[$block findInst $where] findITerm $pin] getNet]
        }
        port {
            set net [[$block findBTerm $where] getNet]
            set loads {}
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} {
                    lappend loads $iterm
                }
            }
            if {[llength $loads] == 1 && [string match sg13g2_buf* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
                set net [[[lindex $loads 0] getInst] findITerm X] getNet]
            }
        }
        cell {
            set net [odb::dbNet_create $block "${prefix}net[incr net_count]"]
        }
    }
    dict set net_map $name $net
    touch $net
}

# New cone cells
dict for {name cell} $eco_cells {
    lassign $cell master pins
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] "${prefix}[string trim $name _]"]
    foreach {pin net_name} $pins {
        [$inst findITerm $pin] connect [dict get $net_map $net_name]
    }
    lappend added_cells $inst
}

# Endpoints onto the new cones
foreach {iterm net_name} $endpoint_pins {
    $iterm connect [dict get $net_map $net_name]
}
foreach endpoint $eco_endpoints {
    lassign $endpoint kind name pin net_name
    if {$kind eq "register" && $name in $added_registers} {
        set inst [$block findInst [lindex [dict get $new_registers $name] 0]]
        [$inst findITerm $pin] connect [dict get $net_map $net_name]
    }
}
puts "eco: [llength $added_cells] cells added"

# Places for the new cells
# Each new cell goes to the mean place of the cells it connects to, macros aside, so that the
# new registers sit with the March position registers and the macros' nets get repeaters.
# Drawing the cells closer to the controller than that packed the area and left the router
# with about 4,200 tracks of overflow against 2,600.
set kept_registers {}
dict for {base inst} $old_registers {
    if {$base ni $removed_registers} {
        lappend kept_registers $inst
    }
}
set sum_x 0
set sum_y 0
foreach inst $kept_registers {
    lassign [inst_center $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
}
set controller_x [expr {$sum_x / [llength $kept_registers]}]
set controller_y [expr {$sum_y / [llength $kept_registers]}]
set position [dict create]
foreach inst $added_cells {
    dict set position [$inst getName] [list $controller_x $controller_y]
}
for {set round 0} {$round < 20} {incr round} {
    foreach inst $added_cells {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm isSpecial]} continue
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst || [[$other_inst getMaster] isBlock]} continue
                if {[dict exists $position [$other_inst getName]]} {
                    lassign [dict get $position [$other_inst getName]] x y
                } else {
                    lassign [inst_center $other_inst] x y
                }
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
        if {$count} {
            dict set position [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }
}

# Legal places
remove_fillers
set start_status [dict create]
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
        dict set start_status [$inst getName] [$inst getPlacementStatus]
    }
}

# Every 1.0 cell stays locked until the ECO ends, because repair legalizes its own buffers as
# it goes and would otherwise shift neighbours by a site or two.
dict for {name status} $start_status {
    if {$status ni {FIRM LOCKED FIXED COVER}} {
        [$block findInst $name] setPlacementStatus LOCKED
    }
}
proc restore_start_status {} {
    global block start_status
    dict for {name status} $start_status {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
            $inst setPlacementStatus $status
        }
    }
}
foreach inst $added_cells {
    lassign [dict get $position [$inst getName]] x y
    $inst setLocation [expr {int($x) - [[$inst getMaster] getWidth] / 2}] [expr {int($y) - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
}
# A free site on each side keeps the new logic's pins from crowding the router near the
# controller, where the 1.0 cells already sit at about 68%.
set_placement_padding -instances [lmap inst $added_cells {$inst getName}] -left 1 -right 1
detailed_placement
set_placement_padding -instances [lmap inst $added_cells {$inst getName}] -left 0 -right 0

# Clock, reset and scan of the new registers
# Each new register takes the nearest leaf of the free-running clk_core tree, never one behind
# a clock gate, that has room: no leaf takes more than two new registers or grows past six
# sinks. A leaf whose registers launch a path with less than 0.5 ns of setup slack, or capture
# one with less than 0.1 ns of hold slack, is passed over, because the added load delays its
# clock by a few tens of picoseconds. Clock branch nets are never touched, so that no other
# leaf moves. The reset comes from the nearest kept controller register, and each register
# joins the clk_core chain of its nearest scan flop, ahead of that flop.
set gated_of [dict create]
proc behind_gate {net} {
    global gated_of clock_gate_cell
    set name [$net getName]
    if {[dict exists $gated_of $name]} {
        return [dict get $gated_of $name]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
        set result [expr {[llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getName] eq "clk_core" ? 0 : 1}]
    } elseif {[[[$driver getInst] getMaster] getName] eq $clock_gate_cell} {
        set result 1
    } else {
        set input [[$driver getInst] findITerm A]
        set result [expr {$input eq "NULL" || [$input getNet] eq "NULL" ? 1 : [behind_gate [$input getNet]]}]
    }
    dict set gated_of $name $result
    return $result
}
set new_flops [lmap base $added_registers {$block findInst [lindex [dict get $new_registers $base] 0]}]
set new_flops [lmap base $added_registers {$block findInst [lindex [dict get $new_registers $base] 0]}]
estimate_parasitics -placement
proc leaf_has_room {leaf} {
    set net [[$leaf findITerm X] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set sink [$iterm getInst]
        foreach pin [$sink getITerms] {
            set name [[$pin getMTerm] getName]
            if {$name ni {Q D}} continue
            set sta_pin [get_pins -quiet "[$sink getName]/$name"]
            if {$sta_pin eq ""} continue
            if {$name eq "Q" && [get_property $sta_pin slack_max] < 0.5} {
                return 0
            }
            if {$name eq "D" && [get_property $sta_pin slack_min] < 0.1} {
                return 0
            }
        }
    }
    return 1
}
set leaves {}
foreach inst [$block getInsts] {
    if {[string match clkbuf_leaf_* [$inst getName]] && ![behind_gate [[$inst findITerm X] getNet]]} {
        lappend leaves $inst
    }
}
set leaf_added [dict create]
set leaf_checked [dict create]
set gaining_leaves {}
foreach flop $new_flops {
    lassign [inst_center $flop] flop_x flop_y
    set ranked {}
    foreach leaf $leaves {
        set sinks [expr {[llength [[[$leaf findITerm X] getNet] getITerms]] - 1}]
        if {$sinks >= 6 || ([dict exists $leaf_added [$leaf getName]] && [dict get $leaf_added [$leaf getName]] >= 2)} continue
        lassign [inst_center $leaf] x y
        lappend ranked [list [expr {abs($x - $flop_x) + abs($y - $flop_y)}] $leaf]
    }
    set best NULL
    foreach entry [lsort -real -index 0 $ranked] {
        set leaf [lindex $entry 1]
        if {![dict exists $leaf_checked [$leaf getName]]} {
            dict set leaf_checked [$leaf getName] [leaf_has_room $leaf]
        }
        if {[dict get $leaf_checked [$leaf getName]]} {
            set best $leaf
            break
        }
    }
    if {$best eq "NULL"} {
        error "eco: no free clk_core leaf for [$flop getName]"
    }
    set net [[$best findITerm X] getNet]
    [$flop findITerm CLK] connect $net
    dict incr leaf_added [$best getName]
    lappend gaining_leaves [$net getName]
    touch $net
}

foreach flop $new_flops {
    lassign [inst_center $flop] flop_x flop_y
    set best NULL
    set best_distance 1e30
    foreach inst $kept_registers {
        lassign [inst_center $inst] x y
        set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    set reset [[$best findITerm RESET_B] getNet]
    [$flop findITerm RESET_B] connect $reset
    touch $reset
}

# Scan: the nearest clk_core scan flop of the 1.0 layout takes the new register as its
# predecessor.
set scan_flops {}
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]] || [$inst findITerm SCD] eq "NULL"} continue
    if {[[$inst getMaster] getName] eq $clock_gate_cell} continue
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL" || [clock_source $clock] ne "clk_core"} continue
    lappend scan_flops $inst
}
foreach flop $new_flops {
    lassign [inst_center $flop] flop_x flop_y
    set best NULL
    set best_distance 1e30
    foreach inst $scan_flops {
        lassign [inst_center $inst] x y
        set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    set scan_in [[$best findITerm SCD] getNet]
    [$best findITerm SCD] disconnect
    [$flop findITerm SCD] connect $scan_in
    [$best findITerm SCD] connect [[$flop findITerm Q] getNet]
    [$flop findITerm SCE] connect [[$best findITerm SCE] getNet]
    touch $scan_in
    touch [[$best findITerm SCE] getNet]
    puts "eco: [$flop getName] clocked by [[[$flop findITerm CLK] getNet] getName], scan ahead of [$best getName]"
}
# A leaf whose registers were all dropped and that took no new one drives nothing, so its
# buffer goes too.
foreach name [lsort -unique $emptied_clocks] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getITerms]] != 1 || [llength [$net getBTerms]]} continue
    set leaf [[lindex [$net getITerms] 0] getInst]
    set input [[$leaf findITerm A] getNet]
    touch $input
    puts "eco: clock leaf [$leaf getName] left without a sink is removed"
    odb::dbInst_destroy $leaf
    odb::dbNet_destroy $net
    dict unset touched_nets $name
}

set gain_file [open $out/clock_leaves.txt w]
foreach name [lsort -unique $gaining_leaves] {
    puts $gain_file $name
}
close $gain_file

# Unconnected pins
foreach inst $added_cells {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" && ![$iterm isSpecial] && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            error "eco: [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
    }
}
global_connect

# Repair of the ECO's own nets
# Every 1.0 cell and every net that the ECO did not touch is held, so that slew, fanout and
# timing repair add and size only on the ECO's nets. What was held before is restored after.
set held_before [dict create]
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        dict set held_before [$inst getName] inst
    }
}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        dict set held_before [$net getName] net
    }
}
proc hold_all_but_eco {} {
    global block start_cells touched_nets
    foreach inst [$block getInsts] {
        if {[dict exists $start_cells [$inst getName]]} {
            $inst setDoNotTouch 1
        }
    }
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND CLOCK}} continue
        if {![dict exists $touched_nets [$net getName]]} {
            $net setDoNotTouch 1
        }
    }
}
proc release_all {} {
    global block held_before
    foreach inst [$block getInsts] {
        $inst setDoNotTouch [dict exists $held_before [$inst getName]]
    }
    foreach net [$block getNets] {
        $net setDoNotTouch [dict exists $held_before [$net getName]]
    }
}

# Nets that repair adds count as the ECO's too.
proc touch_new_nets {} {
    global block start_cells
    foreach inst [$block getInsts] {
        if {[dict exists $start_cells [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            touch [$iterm getNet]
        }
    }
}

hold_all_but_eco
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
touch_new_nets
hold_all_but_eco
repair_timing -setup -setup_margin 0.3
touch_new_nets
hold_all_but_eco
repair_timing -hold -hold_margin 0.05
touch_new_nets
detailed_placement

# Routing of the touched nets
foreach name [dict keys $touched_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 0
filler_placement $fillers
global_connect

# Routed repair
# As in the 1.0 final stage, each round reads the corners' parasitics as sign-off extracts
# them, and repair stays on the ECO's nets. A round also runs while any slew, load or fanout
# limit is missed.
# The ECO's own paths are repaired to 0.15 ns, since nothing else can change; the 1.0 layout's
# worst path has 0.22 ns.
set eco_setup_margin 0.15
set eco_hold_margin 0.01
read_corner_parasitics $rcx_rules $out/parasitics
for {set round 1} {$round <= 3} {incr round} {
    set setup_slack [expr {[sta::worst_slack_cmd max] * 1e9}]
    set hold_slack [expr {[sta::worst_slack_cmd min] * 1e9}]
    set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]
        + [sta::max_fanout_violation_count]}]
    puts [format "eco: round %d from setup %.3f ns, hold %.3f ns, %d slew, load and fanout misses" \
        $round $setup_slack $hold_slack $electrical]
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $reports/7_eco_round${round}_setup.rpt
    report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} > $reports/7_eco_round${round}_hold.rpt
    if {$setup_slack >= $eco_setup_margin && $hold_slack >= $eco_hold_margin && $electrical == 0} break

    # Long ECO nets route longer than placement foretold, so slew and load are repaired again
    # on the extracted wires.
    global_route -start_incremental
    remove_fillers
    hold_all_but_eco
    repair_design -slew_margin 10 -cap_margin 10
    touch_new_nets
    hold_all_but_eco
    repair_timing -setup -setup_margin $eco_setup_margin
    touch_new_nets
    hold_all_but_eco
    repair_timing -hold -hold_margin $eco_hold_margin
    touch_new_nets
    detailed_placement
    global_route -end_incremental
    detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 0
    filler_placement $fillers
    global_connect
    read_corner_parasitics $rcx_rules $out/parasitics
}

release_all

# Slew at macro pins
# A long ECO net into a macro pin can still miss the pin's slew limit after routing, since
# repair does not cut a routed wire. A buffer beside the pin takes the wire instead, and the
# pin sees only the buffer's short stub.
sta::with_output_to_variable violators {report_check_types -max_slew -violators}
set slew_buffers 0
foreach {line pin} [regexp -all -inline -line {^(\S+/\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $violators] {
    set slash [string last / $pin]
    set inst [$block findInst [string map {[ \\[ ] \\]} [string range $pin 0 [expr {$slash - 1}]]]]
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    set net [$iterm getNet]
    if {![dict exists $touched_nets [$net getName]]} {
        error "eco: a 1.0 net misses its slew limit at $pin"
    }
    lassign [$iterm getAvgXY] found x y
    incr slew_buffers
    global_route -start_incremental
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] "${prefix}slew_$slew_buffers"]
    set stub [odb::dbNet_create $block "${prefix}slew_net_$slew_buffers"]
    $iterm disconnect
    $iterm connect $stub
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $stub
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    touch $net
    touch $stub
    remove_fillers
    detailed_placement
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 0
    filler_placement $fillers
    global_connect
    puts "eco: buffer in front of $pin for its slew"
}
if {$slew_buffers} {
    read_corner_parasitics $rcx_rules $out/parasitics
}
restore_start_status

# What the ECO changed
set moved 0
set added 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match FILLER_* $name]} continue
    if {![dict exists $start_cells $name]} {
        incr added
    } elseif {[$inst getLocation] ne [dict get $start_cells $name]} {
        incr moved
        puts "eco: 1.0 cell $name moved"
    }
}
set changes [open $out/changes.txt w]
puts $changes "cells_removed [dict size $removal]"
puts $changes "cells_added $added"
puts $changes "cells_moved $moved"
puts $changes "nets_touched [dict size $touched_nets]"
puts $changes "registers_removed [llength $removed_registers]"
puts $changes "registers_added [llength $added_registers]"
puts $changes "clock_leaves_gaining [llength [lsort -unique $gaining_leaves]]"
close $changes

# Final checks
check_placement
set antenna_count [check_antennas -report_file $reports/7_antenna.rpt]
lassign [count_route_faults $reports/7_eco_drc.rpt] drc_count wiring_faults
set loadless 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [llength [$net getBTerms]]} continue
    set loads 0
    set drivers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        } else {
            incr loads
        }
    }
    if {$drivers && !$loads} {
        incr loadless
        puts "eco: net [$net getName] has a driver and no load"
    }
}
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getITermCount] + [$net getBTermCount] < 2} continue
    if {[$net getWire] eq "NULL"} {
        incr unrouted
        puts "eco: unrouted net [$net getName]"
    }
}
report_worst_slack -max
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} > $reports/7_eco_paths.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} > $reports/7_eco_hold.rpt
write_stage_figures $reports/7_eco.figures
set figures [open $reports/7_eco.figures a]
puts $figures "route_drc $drc_count"
puts $figures "antenna_violations $antenna_count"
puts $figures "wiring_faults $wiring_faults"
puts $figures "unrouted_nets $unrouted"
puts $figures "loadless_nets $loadless"
close $figures

# Exceptions of the frozen check
# Every 1.0 cell that the ECO removes and every new register, by the names that the check
# prints. The clock-tree check names a leaf's new sinks rather than the leaf, so the leaves that
# gain sinks are listed as comments beside them. The sign-off configuration includes
# the committed copy of this file, and its rebuilt check holds the copy to this one.
set frozen [open $out/frozen.toml w]
puts $frozen "# Written by flow/truss_lse/bist_groups.tcl, the BIST groups ECO stage: the 1.0 cells and clock"
puts $frozen "# leaves that the ECO removes or changes. make eco-frozen copies it from the build."
puts $frozen "\[frozen\]"
puts $frozen "except = \["
puts $frozen "    # registers that the patched RTL drops"
foreach name [lsort $removed_register_cells] {
    puts $frozen "    \"[string map {\\ \\\\} $name]\","
}
puts $frozen "    # logic and repeaters of the replaced cones, up to the macros' BIST pins, and of the dropped registers' data inputs"
foreach name [lsort [dict keys $removal]] {
    if {$name in $removed_register_cells} continue
    puts $frozen "    \"[string map {\\ \\\\} $name]\","
}
set swept {}
dict for {name location} $start_cells {
    if {[string match FILLER_* $name] || [dict exists $removal $name]} continue
    if {[$block findInst $name] eq "NULL"} {
        lappend swept $name
    }
}
if {[llength $swept]} {
    puts $frozen "    # 1.0 cells left without a load, which repair sweeps (a clock leaf whose registers were all dropped)"
    foreach name [lsort $swept] {
        puts $frozen "    \"[string map {\\ \\\\} $name]\","
    }
}
puts $frozen "    # new registers, each a new sink on one of these clock leaves, which gain no other change:"
foreach name [lsort -unique $gaining_leaves] {
    puts $frozen "    #   $name"
}
foreach flop $new_flops {
    puts $frozen "    \"[string map {\\ \\\\} [$flop getName]]\","
}
puts $frozen "\]"
close $frozen
