# Release 1.4 ECO of truss_lse on the routed 1.3.1 database, in metal alone: connections
#
# The pixel FIFO's change is made with the spare cells of two clusters, as
# scripts/input_reset_edit.py plans it (plan.tsv). No cell is placed, moved or resized: spare
# pins leave their tie nets for the new nets, the two spare flops become the new synchronizer,
# take its names and join a chain, and only the nets whose pins change are routed again, by the
# incremental router. The held-wiring route (flow/lib/held_route.tcl) was tried in its place and
# had to release the clock leaf of the new flops and u_walk.u_scanner.pending, which lie over the
# pins that it needs, so the incremental router stands in, as it does for the spare stage.

source $::env(DESIGN_DIR)/setup.tcl
set out $::env(ECO_OUT)
set_thread_count $::env(THREADS)

read_db $::env(ECO_START)
source $::env(FLOW_HOOKS)

set block [ord::get_db_block]

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "input_reset: no instance $name"
    }
    return $inst
}

proc find_iterm {inst_name pin} {
    set iterm [[find_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "input_reset: $inst_name has no pin $pin"
    }
    return $iterm
}

# Every net whose pins change, so that its wires are routed again
set touched [dict create]
proc touch {net} {
    global touched
    if {$net ne "NULL"} {
        dict set touched [$net getName] $net
    }
}

proc connect_pin {iterm net_name} {
    set block [ord::get_db_block]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
    }
    touch [$iterm getNet]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
}

set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental

# Start state, to show afterwards that no cell moved
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set start_count [dict size $start_cells]

# Plan
set plan [open $out/plan.tsv]
set used_spares {}
set renamed [dict create]
while {[gets $plan line] >= 0} {
    if {[string match #* $line] || $line eq ""} continue
    set fields [split $line \t]
    switch [lindex $fields 0] {
        tie {
            set tie_net [[find_iterm [lindex $fields 1] L_LO] getNet]
            lappend used_spares [lindex $fields 1]
            if {$tie_net eq "NULL"} {
                error "input_reset: tie cell [lindex $fields 1] drives no net"
            }
        }
        tie_pin {
            lassign [lrange $fields 1 end] inst_name pin expected
            set iterm [find_iterm $inst_name $pin]
            if {[[$iterm getNet] getName] ne $expected} {
                error "input_reset: $inst_name/$pin is on [[$iterm getNet] getName], not on $expected"
            }
            connect_pin $iterm [$tie_net getName]
        }
        cell {
            set inst [find_inst [lindex $fields 1]]
            if {![string match spare_* [$inst getName]]} {
                error "input_reset: [$inst getName] is not a spare cell"
            }
            $inst setDoNotTouch 0
            lappend used_spares [$inst getName]
        }
        rename {
            lassign [lrange $fields 1 end] old_name new_name
            set inst [find_inst $old_name]
            if {[[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1"} {
                error "input_reset: $old_name is not a spare flop"
            }
            $inst setDoNotTouch 0
            $inst rename $new_name
            lappend used_spares $old_name
            dict set renamed $old_name $new_name
        }
        connect {
            lassign [lrange $fields 1 end] inst_name pin net_name
            connect_pin [find_iterm $inst_name $pin] $net_name
        }
        default {
            error "input_reset: plan line not understood: $line"
        }
    }
}
close $plan
puts "input_reset: [llength $used_spares] spare cells used, [dict size $touched] nets touched"

# Tie nets left without a load lose their tie cell's pin too
foreach {name net} $touched {
    if {![string match spare_*_tie_* $name]} continue
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads == 0} {
        foreach iterm [$net getITerms] {
            $iterm disconnect
        }
        puts "input_reset: tie net $name has no load left and is removed"
        dict unset touched $name
        odb::dbNet_destroy $net
    }
}

# Unconnected outputs and inputs of the used cells
foreach name $used_spares {
    set inst [$block findInst [expr {[dict exists $renamed $name] ? [dict get $renamed $name] : $name}]]
    foreach iterm [$inst getITerms] {
        if {[$iterm isSpecial] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            error "input_reset: [$inst getName]/[[$iterm getMTerm] getName] is left unconnected"
        }
    }
}

# Route of the touched nets, whose old wires go
set nets_file [open $out/route_nets.txt w]
foreach {name net} $touched {
    puts $nets_file $name
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
close $nets_file
global_route -end_incremental
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 0

# No cell moved, was resized or went away
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        if {$name ni [dict values $renamed]} {
            incr changed
            puts "input_reset: new cell $name"
        }
        continue
    }
    lassign [dict get $start_cells $name] location master
    if {[$inst getLocation] ne $location || [[$inst getMaster] getName] ne $master} {
        incr changed
        puts "input_reset: $name moved or resized"
    }
}
if {$changed || [llength [$block getInsts]] != $start_count} {
    error "input_reset: $changed cells changed, [llength [$block getInsts]] cells for $start_count"
}

# Spare cells taken, with the new names of the flops, for the spare check. The tie cell that
# also ties the s_pix_tready cone's input is listed, and its cluster stays complete.
set used_file [open $out/used_spares.txt w]
puts $used_file [join [concat $used_spares [dict values $renamed]] \n]
close $used_file
set renamed_file [open $out/renamed.tsv w]
dict for {old_name new_name} $renamed {
    puts $renamed_file "$old_name\t$new_name"
}
close $renamed_file

write_def $out/10_routed.def
