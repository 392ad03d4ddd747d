# Route of a few nets with every other net's wiring held
#
# Every routed net but those listed becomes special, its wire shapes turned into special wires,
# so that the router sees them only as fixed metal and cannot move them. This session starts
# from the DEF, as the sign-off notes advise, since they saw the conversion crash on a database
# read from a saved .odb. Only the
# listed nets' wiring is kept from its result (scripts/splice_nets.py).

source $::env(DESIGN_DIR)/setup.tcl
set reports $::env(HELD_REPORTS)
file mkdir $reports
set_thread_count $::env(THREADS)

read_lef $tech_lef
read_lef $std_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_def $::env(HELD_DEF)
source $::env(FLOW_HOOKS)

set block [ord::get_db_block]
set route [dict create]
set file [open $::env(HELD_NETS)]
foreach name [split [string trim [read $file]] \n] {
    if {[$block findNet $name] eq "NULL"} {
        error "held route: no net $name"
    }
    dict set route $name 1
}
close $file

# Held shapes up to Metal3 by grid square, to find the held nets about a violation
set grid_step 20000
set grid [dict create]
proc note_shape {name x_low y_low x_high y_high} {
    global grid grid_step
    for {set x [expr {$x_low / $grid_step}]} {$x <= $x_high / $grid_step} {incr x} {
        for {set y [expr {$y_low / $grid_step}]} {$y <= $y_high / $grid_step} {incr y} {
            dict lappend grid $x,$y [list $name $x_low $y_low $x_high $y_high]
        }
    }
}
proc held_nets_near {x_low y_low x_high y_high} {
    global grid grid_step
    set names {}
    for {set x [expr {$x_low / $grid_step}]} {$x <= $x_high / $grid_step} {incr x} {
        for {set y [expr {$y_low / $grid_step}]} {$y <= $y_high / $grid_step} {incr y} {
            if {![dict exists $grid $x,$y]} continue
            foreach item [dict get $grid $x,$y] {
                lassign $item name left bottom right top
                if {$left < $x_high && $right > $x_low && $bottom < $y_high && $top > $y_low} {
                    lappend names $name
                }
            }
        }
    }
    return $names
}

# Held wiring
# A via's origin is its shape's corner less the via's own box corner.
set held_wires [dict create]
set shapes 0
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $route [$net getName]]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        dict set held_wires [$net getName] $swire
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set box [$via getBBox]
                odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
                set layer [[$via getBottomLayer] getName]
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
                set layer [[$shape getTechLayer] getName]
            }
            if {$layer in {Metal1 Metal2 Metal3}} {
                note_shape [$net getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
            }
            incr shapes
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
}
puts "held route: [dict size $held_wires] nets held with $shapes shapes, [dict size $route] nets to route"

# Rounds
# A held net that the router finds in a violation with a routed net, or with a new cell
# (HELD_CELLS, a name pattern), is released, its wiring removed, and routed again with the
# others in the next round. The released nets are the only
# other nets whose wiring changes.
set_routing_layers -signal $signal_layers -clock $clock_layers
set rounds $::env(HELD_ROUNDS)
for {set round 1} {$round <= $rounds} {incr round} {
    dict for {name flag} $route {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -congestion_report_file $reports/held_congestion_$round.rpt
    detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
        -output_drc $reports/held_route_drc_$round.rpt -verbose 1
    set file [open $reports/held_route_drc_$round.rpt]
    set report [read $file]
    close $file
    set markers [regexp -all -line {^violation type:} $report]
    set released {}
    set dbu [$block getDbUnitsPerMicron]
    foreach {entry names x_low y_low x_high y_high} [regexp -all -inline -line \
        {^\s*srcs:(.*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $report] {
        set ours 0
        set others {}
        foreach source $names {
            if {[regexp {^(inst|iterm):([^/]*)} $source -> kind name] && [string match $::env(HELD_CELLS) $name]} {
                set ours 1
            }
            if {![regexp {^net:(.*)$} $source -> name]} continue
            if {[dict exists $route $name]} {
                set ours 1
            } elseif {[dict exists $held_wires $name]} {
                lappend others $name
            }
        }
        if {!$ours} continue
        lappend released {*}$others

        # Where only routed nets meet, the held wires within 2 um give way, since the router
        # found no room for them there.
        if {![llength $others]} {
            set margin 2.0
            lappend released {*}[held_nets_near [expr {round(($x_low - $margin) * $dbu)}] [expr {round(($y_low - $margin) * $dbu)}] \
                [expr {round(($x_high + $margin) * $dbu)}] [expr {round(($y_high + $margin) * $dbu)}]]
        }
    }
    set released [lsort -unique [lmap name $released {expr {[dict exists $held_wires $name] ? $name : [continue]}}]]
    puts "held route: round $round leaves $markers violations, [llength $released] held nets in them"
    if {$markers == 0 || $round == $rounds || ![llength $released]} break
    foreach name $released {
        odb::dbSWire_destroy [dict get $held_wires $name]
        dict unset held_wires $name
        [$block findNet $name] clearSpecial
        dict set route $name 1
    }
}
file copy -force $reports/held_route_drc_$round.rpt $reports/held_route_drc.rpt

set unrouted {}
dict for {name flag} $route {
    if {[[$block findNet $name] getWire] eq "NULL"} {
        lappend unrouted $name
    }
}
if {[llength $unrouted]} {
    error "held route: [llength $unrouted] nets left unrouted, such as [lrange $unrouted 0 4]"
}
set routed_file [open $::env(HELD_ROUTED) w]
puts $routed_file [join [lsort [dict keys $route]] \n]
close $routed_file

# Only the routed nets are read from this DEF. The held wiring goes first, since DEF cannot
# write some of the router's small patches as special wires.
dict for {name swire} $held_wires {
    odb::dbSWire_destroy $swire
}
write_def $::env(HELD_OUT)
