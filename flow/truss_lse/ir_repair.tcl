# Power-virus IR repair of truss_lse

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set started [clock seconds]

# Virus power
# The virus run gives its activity on the final netlist only, so the flow works from an
# estimate of it: every pin switches 0.15 times a cycle and the bus inputs once a cycle, as the
# virus drives them. Drops are then scaled to the 72.35 mW that sign-off run 3 found for the
# virus run, and by the 1.25 of the specification's target. Note that at this rate the kit's
# Liberty gives each SRAM about 4.4 mW, far more than the virus run does, so the estimate
# leans towards the bank groups.
set virus_power_mw 72.35
set power_margin 1.25
set supply 1.2
set_power_activity -global -activity 0.15
set_power_activity -input -activity 0.15
set_power_activity -input_ports [get_ports feed_in*] -activity 1.0
set_pdnsim_net_voltage -net VDD -voltage $supply -corner typ
set_pdnsim_net_voltage -net VSS -voltage 0 -corner typ
estimate_parasitics -placement
report_power -corner typ -format json > $reports/4_ir_power.json
set file [open $reports/4_ir_power.json]
if {![regexp {"Total": \{[^\}]*"total": ([-0-9.e+]+)} [read $file] -> estimate_watts]} {
    error "ir: no total in $reports/4_ir_power.json"
}
close $file
set drop_scale [expr {$power_margin * $virus_power_mw / ($estimate_watts * 1000.0)}]
puts [format "ir: estimate %.1f mW at the typical corner, drops scaled by %.4f to %.1f mW" \
    [expr {$estimate_watts * 1000}] $drop_scale [expr {$power_margin * $virus_power_mw}]]

# Repair settings
# A rail is repaired where its drop comes within a tenth of its worst, and only where that
# worst is over a quarter of the 2% limit. Clock-tree cells are judged on VDD drop plus VSS rise.
set rail_limit 0.02
set repair_floor [expr {0.25 * $rail_limit * $supply}]
set spot_tile 20.0
set spot_band 0.9
set spots_per_rail 6
set strap_width 10.0
set strap_least_width 4.0
set strap_spacing 2.0
set strap_reach 80.0
set strap_reach_y 240.0
set straps_joined_most 4
set edge_band 40.0
set clock_spread 10.0
set clock_moves_most 40

# Drop maps
# Each supply pin as {instance x y drop}, in um and in volts at the scaled power.
proc drop_map {net_name stem} {
    global supply drop_scale block
    analyze_power_grid -net $net_name -corner typ -voltage_file $stem.csv
    set ground [expr {[[$block findNet $net_name] getSigType] eq "GROUND"}]
    set file [open $stem.csv]
    gets $file header
    if {$header ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
        error "ir: $stem.csv starts with '$header'"
    }
    set pins {}
    while {[gets $file line] >= 0} {
        set fields [split $line ,]
        if {[llength $fields] != 6} {
            error "ir: $stem.csv: cannot read '$line'"
        }
        lassign $fields inst - - x y volts
        set drop [expr {$ground ? $volts : $supply - $volts}]
        lappend pins [list $inst $x $y [expr {$drop * $drop_scale}]]
    }
    close $file
    if {![llength $pins]} {
        error "ir: $stem.csv holds no pins"
    }
    return $pins
}

proc worst_drop {pins} {
    set worst 0.0
    foreach pin $pins {
        set worst [expr {max($worst, [lindex $pin 3])}]
    }
    return $worst
}

# Worst drop of each instance over its pins
proc instance_drops {pins} {
    set drops [dict create]
    foreach pin $pins {
        lassign $pin inst x y drop
        if {![dict exists $drops $inst] || $drop > [dict get $drops $inst]} {
            dict set drops $inst $drop
        }
    }
    return $drops
}

# Hot spots
# Squares of spot_tile whose worst pin is within the band of the worst, joined where they
# touch. Each spot is {drop x y xmin ymin xmax ymax} in um, worst first.
proc hot_spots {pins {band ""}} {
    global spot_tile spot_band
    if {$band eq ""} {
        set band $spot_band
    }
    set tiles [dict create]
    foreach pin $pins {
        lassign $pin inst x y drop
        set key [list [expr {int($x / $spot_tile)}] [expr {int($y / $spot_tile)}]]
        if {![dict exists $tiles $key] || $drop > [lindex [dict get $tiles $key] 0]} {
            dict set tiles $key [list $drop $x $y]
        }
    }
    set floor [expr {$band * [worst_drop $pins]}]
    set hot [dict filter $tiles script {key entry} {expr {[lindex $entry 0] >= $floor}}]
    set spots {}
    while {[dict size $hot]} {
        set queue [list [lindex [dict keys $hot] 0]]
        set best {0.0 0 0}
        lassign [lindex $queue 0] xmin ymin
        set xmax $xmin
        set ymax $ymin
        while {[llength $queue]} {
            set queue [lassign $queue key]
            if {![dict exists $hot $key]} continue
            set entry [dict get $hot $key]
            dict unset hot $key
            if {[lindex $entry 0] > [lindex $best 0]} {
                set best $entry
            }
            lassign $key i j
            set xmin [expr {min($xmin, $i)}]
            set xmax [expr {max($xmax, $i)}]
            set ymin [expr {min($ymin, $j)}]
            set ymax [expr {max($ymax, $j)}]
            foreach di {-1 0 1} {
                foreach dj {-1 0 1} {
                    lappend queue [list [expr {$i + $di}] [expr {$j + $dj}]]
                }
            }
        }
        lappend spots [list {*}$best [expr {$xmin * $spot_tile}] [expr {$ymin * $spot_tile}] \
            [expr {($xmax + 1) * $spot_tile}] [expr {($ymax + 1) * $spot_tile}]]
    }
    return [lsort -real -decreasing -index 0 $spots]
}

# Plain shapes of supply nets on a layer that overlap a box, as {xmin ymin xmax ymax} in dbu
proc supply_shapes {net_names layer_name box} {
    global block tech
    set layer [$tech findLayer $layer_name]
    lassign $box x0 y0 x1 y1
    set shapes {}
    foreach net_name $net_names {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia] || [$sbox getTechLayer] ne $layer} continue
                if {[$sbox xMax] <= $x0 || [$sbox xMin] >= $x1 || [$sbox yMax] <= $y0 || [$sbox yMin] >= $y1} continue
                lappend shapes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            }
        }
    }
    return $shapes
}

# Via arrays
# A via of each cut layer is cloned from one that the grid generator made for a rail, the one
# with the least enclosure along the rail, with as many cuts as fit the crossing: across it
# inside the wider enclosure, along it inside the lower layer's.
set via_templates [dict create]
foreach via [$block getVias] {
    if {![$via hasParams]} continue
    set lower [[$via getBottomLayer] getName]
    if {![dict exists $via_templates $lower]
        || [[$via getViaParams] getYBottomEnclosure] < [[[dict get $via_templates $lower] getViaParams] getYBottomEnclosure]} {
        dict set via_templates $lower $via
    }
}
set via_count 0

proc via_array {swire lower box} {
    global via_templates block via_count
    lassign $box x0 y0 x1 y1
    set params [[dict get $via_templates $lower] getViaParams]
    set enclosure_x [expr {max([$params getXBottomEnclosure], [$params getXTopEnclosure])}]
    set enclosure_y [$params getYBottomEnclosure]
    set pitch_x [expr {[$params getXCutSize] + [$params getXCutSpacing]}]
    set pitch_y [expr {[$params getYCutSize] + [$params getYCutSpacing]}]
    set columns [expr {max(1, ($x1 - $x0 - 2 * $enclosure_x - $::grid_step + [$params getXCutSpacing]) / $pitch_x)}]
    set rows [expr {max(1, ($y1 - $y0 - 2 * $enclosure_y + [$params getYCutSpacing]) / $pitch_y)}]
    set name "ir_${lower}_${columns}x${rows}"
    set via [$block findVia $name]
    if {$via eq "NULL"} {
        set via [odb::dbVia_create $block $name]
        $params setNumCutCols $columns
        $params setNumCutRows $rows
        $via setViaParams $params
    }
    odb::dbSBox_create $swire $via [on_grid [expr {($x0 + $x1) / 2}]] [on_grid [expr {($y0 + $y1) / 2}]] STRIPE
    incr via_count
}

proc via_stack {swire box} {
    foreach lower {Metal1 Metal2 Metal3 Metal4 Metal5} {
        via_array $swire $lower $box
    }
}

# Local straps
# A TopMetal1 strap of the rail goes into the free gap between straps nearest the spot, and
# reaches up and down to the Metal5 straps of its net over the SRAMs next to it. It takes a via
# stack at every rail of its net that it crosses and a via array at every Metal5 strap. The
# vias of the main straps on those Metal5 straps, one row of cuts each, become arrays of two
# rows. A spot with no SRAM grid within reach gets no strap, since a strap that joins only the
# rails below it moves little current, and its via stacks take the router's tracks. Metal5
# bridges from such a strap to the main straps were tried and left the global route 14% more
# overflow along the bus channel.
set strap_count 0
set upgraded_vias 0
set local_straps [dict create]
set grid_step [expr {2 * [$tech getManufacturingGrid]}]

proc on_grid {value} {
    global grid_step
    expr {int(round(double($value) / $grid_step)) * $grid_step}
}

proc add_local_strap {net_name spot} {
    global block dbu core tech strap_width strap_least_width strap_spacing strap_reach strap_reach_y \
        straps_joined_most edge_band strap_count local_straps
    lassign $spot drop hot_x hot_y xmin ymin xmax ymax
    set net [$block findNet $net_name]
    set hot_x [expr {int($hot_x * $dbu)}]
    if {[dict exists $local_straps $net_name]} {
        foreach strap [dict get $local_straps $net_name] {
            lassign $strap sx0 sy0 sx1 sy1
            if {$hot_y * $dbu >= $sy0 && $hot_y * $dbu <= $sy1 && abs(($sx0 + $sx1) / 2 - $hot_x) < $strap_reach * $dbu / 4} {
                return "already served by a local strap"
            }
        }
    }
    set reach [expr {int($strap_reach * $dbu)}]
    set reach_y [expr {int($strap_reach_y * $dbu)}]
    set low [expr {max(int($ymin * $dbu) - $reach_y, [$core yMin] + int($edge_band * $dbu))}]
    set high [expr {min(int($ymax * $dbu) + $reach_y, [$core yMax] - int($edge_band * $dbu))}]

    # Gap and reach
    # In each gap within reach the strap may sit at the spot, against either side, or just
    # over the end of a Metal5 strap of the net. Of the places that cross a rail of the net in
    # the spot, the one that reaches most Metal5 straps (up to straps_joined_most, the nearest)
    # wins, then the one nearest the spot. Metal5 straps count where they are long and over no
    # rail of the net, which leaves out via pads.
    set taken [list [list -1 [$core xMin]] [list [$core xMax] [expr {[$core xMax] + 1}]]]
    foreach shape [supply_shapes {VDD VSS} TopMetal1 [list [$core xMin] $low [$core xMax] $high]] {
        lappend taken [list [lindex $shape 0] [lindex $shape 2]]
    }
    set taken [lsort -integer -index 0 $taken]
    set spacing [expr {int($strap_spacing * $dbu)}]
    set least_overlap [expr {int(1.5 * $dbu)}]
    set candidates [supply_shapes $net_name Metal5 [list [expr {$hot_x - $reach}] $low [expr {$hot_x + $reach}] $high]]
    set candidates [lsearch -all -inline -not [lmap shape $candidates {
        lassign $shape sx0 sy0 sx1 sy1
        expr {$sy1 - $sy0 < $least_overlap || $sx1 - $sx0 < 20 * $dbu || [llength [supply_shapes $net_name Metal1 $shape]] ? "" : [list $shape]}
    }] ""]
    set candidates [lmap shape $candidates {lindex $shape 0}]
    set best {}
    set edge [lindex $taken 0 1]
    foreach interval [lrange $taken 1 end] {
        lassign $interval left right
        set gap_low [on_grid [expr {$edge + $spacing + $::grid_step / 2}]]
        set gap_high [on_grid [expr {$left - $spacing - $::grid_step / 2}]]
        set edge [expr {max($edge, $right)}]
        set width [on_grid [expr {min(int($strap_width * $dbu), $gap_high - $gap_low) - $::grid_step / 2}]]
        if {$width < $strap_least_width * $dbu || $gap_low > $hot_x + $reach || $gap_high < $hot_x - $reach} continue
        set places [list [expr {$hot_x - $width / 2}] $gap_low [expr {$gap_high - $width}]]
        foreach shape $candidates {
            lappend places [expr {[lindex $shape 0] + $least_overlap + $::grid_step - $width}] [expr {[lindex $shape 2] - $least_overlap - $::grid_step}]
        }
        foreach x0 [lsort -unique [lmap place $places {on_grid [expr {min(max($place, $gap_low), $gap_high - $width)}]}]] {
            set x1 [expr {$x0 + $width}]
            set rails [lsearch -all -inline -not [lmap shape [supply_shapes $net_name Metal1 [list $x0 [expr {int($ymin * $dbu)}] $x1 [expr {int($ymax * $dbu)}]]] {
                expr {min([lindex $shape 2], $x1) - max([lindex $shape 0], $x0) < $least_overlap ? "" : 1}
            }] ""]
            if {![llength $rails]} continue
            set joined [lsearch -all -inline -not [lmap shape $candidates {
                lassign $shape sx0 sy0 sx1 sy1
                expr {min($sx1, $x1) - max($sx0, $x0) < $least_overlap ? "" : [list $shape]}
            }] ""]
            set joined [lmap shape $joined {lindex $shape 0}]
            set joined [lrange [lsort -command [list apply {{y a b} {
                expr {abs(([lindex $a 1] + [lindex $a 3]) / 2 - $y) < abs(([lindex $b 1] + [lindex $b 3]) / 2 - $y) ? -1 : 1}
            }} [expr {int($hot_y * $dbu)}]] $joined] 0 [expr {$straps_joined_most - 1}]]
            set distance [expr {abs($x0 + $width / 2 - $hot_x)}]
            if {$best eq "" || [llength $joined] > [llength [lindex $best 3]]
                || ([llength $joined] == [llength [lindex $best 3]] && $distance < [lindex $best 0])} {
                set best [list $distance $x0 $x1 $joined]
            }
        }
    }
    if {$best eq ""} {
        return "no free gap"
    }
    lassign $best distance x0 x1 joined
    if {![llength $joined]} {
        return [format "no Metal5 strap of the net within %.0f um" $strap_reach_y]
    }
    set y0 [on_grid [expr {($ymin - 10) * $dbu}]]
    set y1 [on_grid [expr {($ymax + 10) * $dbu}]]
    foreach shape $joined {
        set y0 [expr {min($y0, [on_grid [expr {[lindex $shape 1] - $dbu}]])}]
        set y1 [expr {max($y1, [on_grid [expr {[lindex $shape 3] + $dbu}]])}]
    }
    set y0 [expr {max($y0, [on_grid $low])}]
    set y1 [expr {min($y1, [on_grid $high])}]

    set swire [odb::dbSWire_create $net ROUTED]
    odb::dbSBox_create $swire [$tech findLayer TopMetal1] $x0 $y0 $x1 $y1 STRIPE
    dict lappend local_straps $net_name [list $x0 $y0 $x1 $y1]
    incr strap_count

    # Via stacks to the rails of the spot and arrays to the Metal5 straps
    # Rails that the strap only passes on its way to the SRAM grid get no stack, which keeps
    # the router's tracks there.
    set rails 0
    set spot_low [on_grid [expr {($ymin - 10) * $dbu}]]
    set spot_high [on_grid [expr {($ymax + 10) * $dbu}]]
    foreach shape [supply_shapes $net_name Metal1 [list $x0 $spot_low $x1 $spot_high]] {
        lassign $shape sx0 sy0 sx1 sy1
        if {$sy0 < $spot_low || $sy1 > $spot_high || min($sx1, $x1) - max($sx0, $x0) < $least_overlap} continue
        via_stack $swire [list [expr {max($sx0, $x0)}] $sy0 [expr {min($sx1, $x1)}] $sy1]
        incr rails
    }
    set straps 0
    set upgraded 0
    foreach shape $joined {
        lassign $shape sx0 sy0 sx1 sy1
        if {$sy0 < $y0 || $sy1 > $y1} continue
        via_array $swire Metal5 [list [expr {max($sx0, $x0)}] $sy0 [expr {min($sx1, $x1)}] $sy1]
        incr straps
        incr upgraded [widen_strap_vias $net_name $shape [expr {$x0 - $reach}] [expr {$x1 + $reach}]]
    }
    return [format "strap %.2f-%.2f x %.2f-%.2f um, %d rails, %d Metal5 straps, %d strap vias widened" \
        [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y0 / double($dbu)}] \
        [expr {$y1 / double($dbu)}] $rails $straps $upgraded]
}

# Vias from a Metal5 strap to TopMetal1 between two x, one row of cuts each, become arrays
# that fill the strap's height.
proc widen_strap_vias {net_name strap from to} {
    global tech upgraded_vias
    lassign $strap sx0 sy0 sx1 sy1
    set metal5 [$tech findLayer Metal5]
    set widened 0
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] || [$sbox getBlockVia] eq "NULL"} continue
            set via [$sbox getBlockVia]
            if {[$via getBottomLayer] ne $metal5 || ![$via hasParams] || [[$via getViaParams] getNumCutRows] > 1} continue
            lassign [$sbox getViaXY] x y
            if {$x < $from || $x > $to || $y <= $sy0 || $y >= $sy1} continue
            set width [expr {[$sbox xMax] - [$sbox xMin]}]
            odb::dbSBox_destroy $sbox
            via_array $swire Metal5 [list [expr {$x - $width / 2}] $sy0 [expr {$x + $width / 2}] $sy1]
            incr widened
            incr upgraded_vias
        }
    }
    return $widened
}

# Drops before the repair
set rails [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        dict set rails [$net getName] [drop_map [$net getName] $reports/4_ir_before_[$net getName]]
    }
}

# Clock-tree cells
set clock_cells {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match {sg13g2_buf_*} $master] && ![string match {sg13g2_inv_*} $master]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            lappend clock_cells $inst
        }
    }
}

proc clock_cell_drops {rails} {
    global clock_cells
    set per_rail [dict map {net pins} $rails {instance_drops $pins}]
    set drops [dict create]
    foreach inst $clock_cells {
        set name [$inst getName]
        set total 0.0
        dict for {net drops_of_rail} $per_rail {
            if {[dict exists $drops_of_rail $name]} {
                set total [expr {$total + [dict get $drops_of_rail $name]}]
            }
        }
        dict set drops $inst $total
    }
    return $drops
}

set spot_report [open $reports/4_ir_spots.rpt w]
puts $spot_report [format "%-5s %9s %9s %9s  %s" rail drop_mV x_um y_um action]

# Local straps at the hot spots
dict for {net_name pins} $rails {
    set worst [worst_drop $pins]
    if {$worst < $repair_floor} {
        puts $spot_report [format "%-5s %9.2f %9s %9s  under the repair floor" $net_name [expr {$worst * 1000}] - -]
        continue
    }
    foreach spot [lrange [hot_spots $pins] 0 [expr {$spots_per_rail - 1}]] {
        lassign $spot drop x y
        set action [add_local_strap $net_name $spot]
        puts $spot_report [format "%-5s %9.2f %9.1f %9.1f  %s" $net_name [expr {$drop * 1000}] $x $y $action]
    }
}

# Local straps at the through bus
# The estimate leaves the bus registers at the global rate, where the virus switches the whole
# bus every cycle, from the input buffers through both stages and their repeaters to the
# output buffers. The places with most of these cells count as hot spots of both rails.
proc passes_signal {inst} {
    expr {[string match {sg13g2_buf_*} [[$inst getMaster] getName]] || [string match {sg13g2_inv_*} [[$inst getMaster] getName]]
        || [string match {sg13g2_dlygate*} [[$inst getMaster] getName]]}
}
set bus_cells [dict create]
foreach inst [$block getInsts] {
    if {![string match {u_feed.*} [$inst getName]]} continue
    dict set bus_cells $inst 1
    set nets [list [[$inst findITerm Q] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            set load [$iterm getInst]
            if {[$iterm isInputSignal] && [passes_signal $load] && ![dict exists $bus_cells $load]} {
                dict set bus_cells $load 1
                foreach output [$load getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    set net [[$inst findITerm D] getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [passes_signal [$iterm getInst]]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || [dict exists $bus_cells $driver]} break
        dict set bus_cells $driver 1
        set net "NULL"
        foreach input [$driver getITerms] {
            if {[$input isInputSignal]} {
                set net [$input getNet]
            }
        }
    }
}

# Spots are taken where the bus cells are densest, and where its registers are.
set bus_tile 40.0
set bus_band 0.5
proc density_pins {insts} {
    global bus_tile dbu
    set tiles [dict create]
    set places {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set key [list [expr {int($x / $dbu / $bus_tile)}] [expr {int($y / $dbu / $bus_tile)}]]
        dict incr tiles $key
        lappend places [list [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $key]
    }
    lmap place $places {
        lassign $place name x y key
        list $name $x $y [dict get $tiles $key]
    }
}
set bus_registers [lsearch -all -inline -glob -not [lmap inst [dict keys $bus_cells] {
    expr {[string match {u_feed.*} [$inst getName]] ? $inst : "-"}}] -]
set bus_spots [concat [lrange [hot_spots [density_pins [dict keys $bus_cells]] $bus_band] 0 [expr {$spots_per_rail - 1}]] \
    [lrange [hot_spots [density_pins $bus_registers] $bus_band] 0 [expr {$spots_per_rail - 1}]]]
puts "ir: [dict size $bus_cells] cells on the through bus"
foreach spot $bus_spots {
    lassign $spot count x y
    foreach net_name [dict keys $rails] {
        set action [add_local_strap $net_name $spot]
        puts $spot_report [format "%-5s %9s %9.1f %9.1f  %s %s" bus "$count cells" $x $y $net_name $action]
    }
}

# Local straps at the clock-tree cells
# The worst clock-tree cells get straps of both rails, since their target is the sum of the two.
set clock_drops [clock_cell_drops $rails]
set clock_pins {}
dict for {inst drop} $clock_drops {
    lassign [$inst getLocation] x y
    lappend clock_pins [list [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $drop]
}
foreach spot [lrange [hot_spots $clock_pins] 0 [expr {$spots_per_rail - 1}]] {
    lassign $spot drop x y
    foreach net_name [dict keys $rails] {
        set action [add_local_strap $net_name $spot]
        puts $spot_report [format "%-5s %9.2f %9.1f %9.1f  %s %s" clock [expr {$drop * 1000}] $x $y $net_name $action]
    }
}
global_connect

# Spread clock buffers
# Clock-tree cells within the band of the worst VDD drop plus VSS rise, or in a bus spot, with
# another clock-tree cell on the same rails within clock_spread, go to the free place of least
# drop nearby. The trunk stays where the clock-tree stage put it.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set halo [expr {int(4 * $dbu)}]
        lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}

proc crosses_macro {box} {
    global macro_boxes
    lassign $box x0 y0 x1 y1
    foreach macro $macro_boxes {
        lassign $macro mx0 my0 mx1 my1
        if {$x0 < $mx1 && $x1 > $mx0 && $y0 < $my1 && $y1 > $my0} {
            return 1
        }
    }
    return 0
}
set combined [dict create]
dict for {net_name pins} $rails {
    foreach pin $pins {
        lassign $pin inst x y drop
        set key [list [expr {int($x / $clock_spread)}] [expr {int($y / $clock_spread)}]]
        dict set combined $key $net_name [expr {[dict exists $combined $key $net_name] ?
            max([dict get $combined $key $net_name], $drop) : $drop}]
    }
}
proc place_drop {x y} {
    global combined clock_spread dbu
    set key [list [expr {int($x / double($dbu) / $clock_spread)}] [expr {int($y / double($dbu) / $clock_spread)}]]
    if {![dict exists $combined $key] || [dict size [dict get $combined $key]] < 2} {
        return ""
    }
    return [tcl::mathop::+ {*}[dict values [dict get $combined $key]]]
}
set clock_places [dict create]
foreach inst $clock_cells {
    lassign [$inst getLocation] x y
    dict lappend clock_places [list [expr {$x / int($clock_spread * $dbu)}] [expr {$y / $row_height}]] $inst
}
proc clock_neighbours {inst x y} {
    global clock_places clock_spread dbu row_height
    set step [expr {int($clock_spread * $dbu)}]
    set count 0
    foreach i {-1 0 1} {
        foreach j {-1 0 1} {
            set key [list [expr {$x / $step + $i}] [expr {$y / $row_height + $j}]]
            if {![dict exists $clock_places $key]} continue
            foreach other [dict get $clock_places $key] {
                lassign [$other getLocation] ox oy
                if {$other ne $inst && abs($ox - $x) < $step && abs($oy - $y) < 2 * $row_height} {
                    incr count
                }
            }
        }
    }
    return $count
}

set clock_drops [clock_cell_drops $rails]
set clock_worst [tcl::mathfunc::max 0.0 {*}[dict values $clock_drops]]
set moves 0
proc in_bus_spot {x y} {
    global bus_spots dbu
    foreach spot $bus_spots {
        lassign $spot count hot_x hot_y xmin ymin xmax ymax
        if {$x >= $xmin * $dbu && $x <= $xmax * $dbu && $y >= $ymin * $dbu && $y <= $ymax * $dbu} {
            return 1
        }
    }
    return 0
}
foreach {inst drop} [lsort -stride 2 -index 1 -real -decreasing $clock_drops] {
    if {$moves >= $clock_moves_most} break
    lassign [$inst getLocation] x y
    if {$drop < $spot_band * $clock_worst && ![in_bus_spot $x $y]} continue
    if {[$inst isDoNotTouch] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue
    if {[clock_neighbours $inst $x $y] == 0} continue
    set best {}
    foreach steps {-3 -2 -1 1 2 3} {
        foreach rows {-2 -1 0 1 2} {
            set nx [expr {$x + int($steps * $clock_spread * $dbu)}]
            set ny [expr {$y + $rows * $row_height}]
            set width [[$inst getMaster] getWidth]
            if {$nx < [$core xMin] || $nx + $width > [$core xMax] || [crosses_macro [list $nx $ny [expr {$nx + $width}] [expr {$ny + $row_height}]]]} continue
            set place [place_drop $nx $ny]
            if {$place eq "" || [clock_neighbours $inst $nx $ny] > 0} continue
            if {$best eq "" || $place < [lindex $best 0]} {
                set best [list $place $nx $ny]
            }
        }
    }
    if {$best eq "" || [lindex $best 0] >= [place_drop $x $y]} continue
    lassign $best place nx ny
    set step [expr {int($clock_spread * $dbu)}]
    set key [list [expr {$x / $step}] [expr {$y / $row_height}]]
    dict set clock_places $key [lsearch -all -inline -not -exact [dict get $clock_places $key] $inst]
    dict lappend clock_places [list [expr {$nx / $step}] [expr {$ny / $row_height}]] $inst
    $inst setLocation $nx $ny
    $inst setPlacementStatus PLACED
    incr moves
    puts $spot_report [format "%-5s %9.2f %9.1f %9.1f  clock cell %s moved to %.1f %.1f" clock [expr {$drop * 1000}] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$inst getName] [expr {$nx / double($dbu)}] [expr {$ny / double($dbu)}]]
}
detailed_placement
global_connect
check_placement
close $spot_report

# Drops after the repair
set before $rails
set rails [dict create]
foreach net_name [dict keys $before] {
    dict set rails $net_name [drop_map $net_name $reports/4_ir_after_$net_name]
}
set clock_after [tcl::mathfunc::max 0.0 {*}[dict values [clock_cell_drops $rails]]]

# Timing after the repair
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} > $reports/4_ir_paths.rpt
write_stage_figures $reports/4_ir.figures
set figures [open $reports/4_ir.figures a]
puts $figures "ir_estimate_mw [format %.1f [expr {$estimate_watts * 1000}]]"
puts $figures "ir_scaled_to_mw [format %.2f [expr {$power_margin * $virus_power_mw}]]"
foreach net_name [dict keys $before] {
    puts $figures "ir_${net_name}_before_pct [format %.3f [expr {100 * [worst_drop [dict get $before $net_name]] / $supply}]]"
    puts $figures "ir_${net_name}_after_pct [format %.3f [expr {100 * [worst_drop [dict get $rails $net_name]] / $supply}]]"
}
puts $figures "ir_clock_cells_before_pct [format %.3f [expr {100 * $clock_worst / $supply}]]"
puts $figures "ir_clock_cells_after_pct [format %.3f [expr {100 * $clock_after / $supply}]]"
puts $figures "ir_local_straps $strap_count"
puts $figures "ir_widened_vias $upgraded_vias"
puts $figures "ir_vias $via_count"
puts $figures "ir_clock_moves $moves"
puts $figures "ir_seconds [expr {[clock seconds] - $started}]"
close $figures
puts "ir: [exec cat $reports/4_ir.figures]"
