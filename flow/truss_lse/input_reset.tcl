# Release 1.4 ECO of truss_lse on the routed 1.3.1 database, in metal alone
#
# The pixel FIFO's change is made with the spare cells of one cluster, as scripts/input_reset_edit.py
# plans it (plan.tsv). No cell is placed, moved or resized: spare pins leave their tie nets for
# the new nets, the two spare flops become the new synchronizer and take its names, and only
# the nets whose pins change are routed again.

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
set_cut_resistance
source flow/lib/reports.tcl
source $::env(FLOW_HOOKS)

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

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

# Start state, to show afterwards that no cell moved
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set start_count [dict size $start_cells]

global_route -start_incremental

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

# Route of the touched nets only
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
puts $figures "spare_cells_used [llength $used_spares]"
puts $figures "nets_rerouted [dict size $touched]"
close $figures

# Exceptions of the frozen check
# The two spare flops that became the synchronizer count as removed under their spare names and
# as new sinks of their clk_core leaves under the new ones.
set frozen [open $out/frozen.toml w]
puts $frozen "# Written by flow/truss_lse/input_reset.tcl, the release 1.4 ECO: the two spare flops that became"
puts $frozen "# the pixel FIFO's synchronizer u_run_sync, under both names. make input-frozen copies it."
puts $frozen "\[frozen\]"
puts $frozen "except = \["
dict for {old_name new_name} $renamed {
    set leaf [[[$block findInst $new_name] findITerm CLK] getNet]
    puts $frozen "    # spare flop $old_name, now $new_name, on the clk_core leaf net [$leaf getName]"
    puts $frozen "    \"$old_name\","
    puts $frozen "    \"$new_name\","
}
puts $frozen "\]"
close $frozen

# Spare cells taken, with the new names of the flops, for the spare check. The tie cell that
# also ties the s_pix_tready cone's input is listed, and its cluster stays complete.
set used_file [open $out/used_spares.txt w]
puts $used_file [join [concat $used_spares [dict values $renamed]] \n]
close $used_file

write_db $out/10_eco.odb
write_def $out/10_eco.def
write_verilog $out/10_eco.v
write_sdc $out/10_eco.sdc
