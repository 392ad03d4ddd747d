# Release 1.2 ECO of truss_lse: SRAM enables held low in scan shift, on the 1.1 routed database
#
# Each of the 48 memory-enable pins gets scan_en folded into its last gate, tapped from the
# nearest stage of the scan_en tree. No register is added, so no chain or clock leaf changes,
# and repair and routing touch only the ECO's own cells and nets.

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
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc $design_sdc
set_propagated_clock [all_clocks]
source flow/lib/corner_rc.tcl
set_corner_layer_rc $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $dont_use_cells
source flow/lib/reports.tcl
source $::env(FLOW_HOOKS)

set block [ord::get_db_block]
set db [ord::get_db]
set prefix eco_shift_
set rcx_rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set enable_pins {A_MEN A_BIST_MEN B_MEN B_BIST_MEN}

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

proc pin_net {inst pin} {
    [$inst findITerm $pin] getNet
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
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [$inst getLocation]
}

# Slack of the macro input pins
# Read before the change on the 1.1 stage's own extraction, after the trial route and at the
# end, for the run record.
proc macro_pin_slacks {file} {
    set patterns {}
    foreach port {A B} {
        foreach pin {MEN ADDR* DIN* BM*} {
            lappend patterns */${port}_$pin */${port}_BIST_$pin
        }
    }
    set names [get_pins -quiet $patterns]
    set stream [open $file w]
    foreach side {max min} {
        foreach path [find_timing_paths -path_delay $side -to $names -group_path_count 100000 \
            -endpoint_path_count 1] {
            set endpoint [get_full_name [get_property $path endpoint]]
            puts $stream [join [list $endpoint $side [format %.4f [get_property $path slack]]] \t]
        }
    }
    close $stream
}
foreach corner {slow fast} {
    read_spef -corner $corner [file dirname $::env(ECO_START)]/parasitics/$corner.spef
}
macro_pin_slacks $reports/8_eco_pins_before.tsv

global_route -start_incremental

# scan_en tree
# The tree's stages are buffers and inverters, so each of its nets has a polarity. A gate
# takes the nearest net of true polarity, measured from the stage that drives it.
set scan_port [$block findBTerm scan_en]
set tree_taps {}
set pending [list [list [$scan_port getNet] 1]]
while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net polarity
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
        set box [$scan_port getBBox]
        set place [list [$box xMin] [$box yMin]]
    } else {
        set place [inst_center [$driver getInst]]
    }
    if {$polarity} {
        lappend tree_taps [list $net {*}$place]
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set master [[$iterm getInst] getMaster]
        set master_name [$master getName]
        if {[string match sg13g2_buf_* $master_name]} {
            lappend pending [list [pin_net [$iterm getInst] X] $polarity]
        } elseif {[string match sg13g2_inv_* $master_name]} {
            lappend pending [list [pin_net [$iterm getInst] Y] [expr {!$polarity}]]
        }
    }
}
puts "eco: scan_en tree has [llength $tree_taps] nets of true polarity"

proc nearest_tap {x y} {
    global tree_taps
    set best {}
    set best_distance inf
    foreach tap $tree_taps {
        lassign $tap net tap_x tap_y
        set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

# Enable nets
# Enable pins that share a net share the gate.
set enable_nets [dict create]
foreach inst [$block getInsts] {
    if {![string match RM_* [[$inst getMaster] getName]]} continue
    foreach pin $enable_pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} continue
        dict lappend enable_nets [[$iterm getNet] getName] $iterm
    }
}
set pin_count 0
dict for {name iterms} $enable_nets {
    incr pin_count [llength $iterms]
}
if {$pin_count != 48} {
    error "eco: $pin_count memory-enable pins found, 48 expected"
}

# Gates
# The enable's last gate takes scan_en where the net feeds nothing but enable pins:
#   nand2      -> a21oi, (A & B) | scan_en inverted
#   nand2b     -> a21oi behind an inverter on A_N
#   or2        -> nor2 into nor2 with scan_en
#   inv        -> nor2 with scan_en
#   buf        -> nor2b, scan_en on A
# A net that also feeds other logic keeps its driver and gets a nor2b in front of its enable
# pins.
set removed_cells {}
set new_cells {}
set gate_notes {}
set serial 0

proc new_cell {master_name x y} {
    global block db prefix serial new_cells
    incr serial
    set inst [odb::dbInst_create $block [$db findMaster $master_name] "${prefix}$serial"]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    $inst setLocation [expr {$x - $width / 2}] [expr {$y - $height / 2}]
    $inst setPlacementStatus PLACED
    lappend new_cells $inst
    return $inst
}

proc new_net {} {
    global block prefix serial
    incr serial
    set net [odb::dbNet_create $block "${prefix}net_$serial"]
    touch $net
    return $net
}

proc size_of {master_name} {
    regexp {_(\d+)$} $master_name -> size
    return $size
}

dict for {name iterms} $enable_nets {
    set net [$block findNet $name]
    set driver [driver_of $net]
    set others 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[lsearch -exact $iterms $iterm] < 0} {
            incr others
        }
    }
    set pins [join [lmap iterm $iterms {string map {\\ {}} [format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]]}] ", "]
    set master_name [expr {$driver eq "NULL" ? "" : [[[$driver getInst] getMaster] getName]}]
    set kind other
    if {!$others && [regexp {^sg13g2_(nand2b|nand2|or2|inv|buf)_\d+$} $master_name -> kind]} {
        set old [$driver getInst]
        lassign [inst_center $old] x y
        set size [expr {[size_of $master_name] >= 2 ? 2 : 1}]
        set tap [nearest_tap $x $y]
        touch $tap
        touch $net
        switch $kind {
            nand2 {
                set a [pin_net $old A]
                set b [pin_net $old B]
                set gate [new_cell sg13g2_a21oi_$size $x $y]
                [$gate findITerm A1] connect $a
                [$gate findITerm A2] connect $b
                [$gate findITerm B1] connect $tap
                touch $a
                touch $b
            }
            nand2b {
                set a_n [pin_net $old A_N]
                set b [pin_net $old B]
                set inverter [new_cell sg13g2_inv_1 $x $y]
                set inverted [new_net]
                [$inverter findITerm A] connect $a_n
                [$inverter findITerm Y] connect $inverted
                set gate [new_cell sg13g2_a21oi_$size $x $y]
                [$gate findITerm A1] connect $inverted
                [$gate findITerm A2] connect $b
                [$gate findITerm B1] connect $tap
                touch $a_n
                touch $b
            }
            or2 {
                set a [pin_net $old A]
                set b [pin_net $old B]
                set first [new_cell sg13g2_nor2_$size $x $y]
                set middle [new_net]
                [$first findITerm A] connect $a
                [$first findITerm B] connect $b
                [$first findITerm Y] connect $middle
                set gate [new_cell sg13g2_nor2_$size $x $y]
                [$gate findITerm A] connect $middle
                [$gate findITerm B] connect $tap
                touch $a
                touch $b
            }
            inv {
                set a [pin_net $old A]
                set gate [new_cell sg13g2_nor2_$size $x $y]
                [$gate findITerm A] connect $a
                [$gate findITerm B] connect $tap
                touch $a
            }
            buf {
                set a [pin_net $old A]
                set gate [new_cell sg13g2_nor2b_$size $x $y]
                [$gate findITerm A] connect $tap
                [$gate findITerm B_N] connect $a
                touch $a
            }
        }
        lappend removed_cells [$old getName]
        lappend gate_notes [list [$gate getName] [$old getName] $master_name [$net getName] [$tap getName] $pins]
        odb::dbInst_destroy $old
        [$gate findITerm Y] connect $net
    } else {
        lassign [[lindex $iterms 0] getAvgXY] found x y
        set tap [nearest_tap $x $y]
        set held [new_net]
        set gate [new_cell sg13g2_nor2b_1 $x $y]
        [$gate findITerm A] connect $tap
        [$gate findITerm B_N] connect $net
        [$gate findITerm Y] connect $held
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $held
        }
        touch $tap
        touch $net
        lappend gate_notes [list [$gate getName] "" $master_name [$net getName] [$tap getName] $pins]
    }
}
puts "eco: [llength $gate_notes] gates for $pin_count enable pins, [llength $removed_cells] cells replaced"

# Legal places
# Every 1.1 cell stays locked until the ECO ends, so that only the new gates and what repair
# adds are placed.
remove_fillers
set start_status [dict create]
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
        dict set start_status [$inst getName] [$inst getPlacementStatus]
    }
}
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
detailed_placement
global_connect

# Repair of the ECO's own nets
# Every 1.1 cell and every net that the ECO did not touch is held, so that repair adds and
# sizes only on the ECO's nets. What was held before is restored after.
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
proc touch_new_nets {} {
    global block start_cells
    foreach inst [$block getInsts] {
        if {[dict exists $start_cells [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            touch [$iterm getNet]
        }
    }
}

# The tap nets are part of the scan_en tree, whose other loads stay as they are; only the
# gates' own nets are sized and buffered.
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
# Each round reads the corners' parasitics as sign-off extracts them and repairs only the
# ECO's nets, as in the 1.1 ECO.
set eco_setup_margin 0.15
set eco_hold_margin 0.01
read_corner_parasitics $rcx_rules $out/parasitics
macro_pin_slacks $reports/8_eco_pins_trial.tsv
for {set round 1} {$round <= 3} {incr round} {
    set setup_slack [expr {[sta::worst_slack_cmd max] * 1e9}]
    set hold_slack [expr {[sta::worst_slack_cmd min] * 1e9}]
    set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]
        + [sta::max_fanout_violation_count]}]
    puts [format "eco: round %d from setup %.3f ns, hold %.3f ns, %d slew, load and fanout misses" \
        $round $setup_slack $hold_slack $electrical]
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $reports/8_eco_round${round}_setup.rpt
    report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} > $reports/8_eco_round${round}_hold.rpt
    if {$setup_slack >= $eco_setup_margin && $hold_slack >= $eco_hold_margin && $electrical == 0} break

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
restore_start_status
macro_pin_slacks $reports/8_eco_pins_after.tsv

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
        puts "eco: 1.1 cell $name moved"
    }
}
set changes [open $out/changes.txt w]
puts $changes "enable_pins $pin_count"
puts $changes "gates [llength $gate_notes]"
puts $changes "cells_removed [llength $removed_cells]"
puts $changes "cells_added $added"
puts $changes "cells_moved $moved"
puts $changes "nets_touched [dict size $touched_nets]"
close $changes
set gates [open $out/gates.tsv w]
puts $gates [join {gate replaced replaced_cell enable_net scan_en_tap pins} \t]
foreach note $gate_notes {
    puts $gates [join $note \t]
}
close $gates

# Final checks
check_placement
set antenna_count [check_antennas -report_file $reports/8_antenna.rpt]
lassign [count_route_faults $reports/8_eco_drc.rpt] drc_count wiring_faults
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
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} > $reports/8_eco_paths.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} > $reports/8_eco_hold.rpt
write_stage_figures $reports/8_eco.figures
set figures [open $reports/8_eco.figures a]
puts $figures "route_drc $drc_count"
puts $figures "antenna_violations $antenna_count"
puts $figures "wiring_faults $wiring_faults"
puts $figures "unrouted_nets $unrouted"
puts $figures "loadless_nets $loadless"
close $figures

# Exceptions of the frozen check
# The 1.1 cells that the new gates replace, with each gate, its enable net and its scan_en tap
# as comments. The sign-off configuration includes the committed copy of this file.
set frozen [open $out/frozen.toml w]
puts $frozen "# Written by flow/truss_lse/shift_hold.tcl, the shift hold ECO stage: the 1.1 cells that the"
puts $frozen "# ECO replaces. make shift-frozen copies it from the build."
puts $frozen "\[frozen\]"
puts $frozen "except = \["
foreach note $gate_notes {
    lassign $note gate old old_master enable_net tap pins
    if {$old eq ""} {
        puts $frozen "    # $gate, a nor2b in front of $pins, whose enable net $enable_net also feeds other logic; scan_en from $tap"
    } else {
        puts $frozen "    # $gate replaces $old_master $old, the last gate of $enable_net into $pins; scan_en from $tap"
        puts $frozen "    \"[string map {\\ \\\\} $old]\","
    }
}
puts $frozen "\]"
close $frozen

write_db $out/8_eco.odb
write_def $out/8_eco.def
write_verilog $out/8_eco.v
write_sdc $out/8_eco.sdc
