# Floorplan of truss_lse

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
    if {[$lib findSite $site_name] ne "NULL"} {
        set site [$lib findSite $site_name]
    }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

proc snap {value step} {
    expr {floor($value / $step + 1e-6) * $step}
}

# Cell area with scan
# Every flop will carry the area of its scan twin, so the core is sized for the swapped netlist.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $scan_twins [$master getName]]} {
        set master [[ord::get_db] findMaster [dict get $scan_twins [$master getName]]]
    }
    set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Macros by kind
# Each kind is found by its kit macro and the unit that holds it, in the order of the names.
proc find_macros {master_pattern name_pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $master_pattern [[$inst getMaster] getName]]
            && [string match $name_pattern [$inst getName]]} {
            lappend found [list [$inst getName] $inst]
        }
    }
    lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }
}
set line_buffers [find_macros RM_IHPSG13_1P_256x32_* u_front.*]
set banks [find_macros RM_IHPSG13_1P_512x32_* u_band.*]
set anchor_fifo [find_macros RM_IHPSG13_2P_512x16_* *u_anchor_fifo.*]
if {[llength $line_buffers] != 6 || [llength $banks] != 16 || [llength $anchor_fifo] != 1} {
    error "floorplan: expected 6 line buffers, 16 banks and 1 anchor FIFO, found [llength $line_buffers], [llength $banks] and [llength $anchor_fifo]"
}

proc put_macro {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

proc macro_size {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}
lassign [macro_size [lindex $line_buffers 0]] buffer_width buffer_height
lassign [macro_size [lindex $banks 0]] bank_width bank_height
set fifo [lindex $anchor_fifo 0]
lassign [macro_size $fifo] fifo_width fifo_height

# Macro spacing
# The front-end band under the line buffers holds about 10,000 cells. Pin channels take the
# banks' read registers next to their pins, and the bus channel takes 144 bits each way on
# Metal3 and Metal5.
set buffer_gap 2.0
set front_band 178.0
set pin_channel 50.0
set bus_channel 50.0
set column_gap 10.0
set south_band_least 400.0

# Core and die
# The core is a 3:2 rectangle at 62% utilization with a 10 um margin to the die. It never
# shrinks below what the macro rows need (a gap of 150 um at least between the line buffers
# for the pixel side), and then grows to 3:2 again.
set utilization 0.62
set margin_x [expr {ceil(10.0 / $site_width) * $site_width}]
set margin_y [expr {ceil(10.0 / $row_height) * $row_height}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set least_gap 150.0
set least_width [expr {6 * $buffer_width + 4 * $buffer_gap + $least_gap}]
set least_height [expr {$buffer_height + $front_band + 4 * $bank_height + 2 * $pin_channel + $bus_channel + $south_band_least}]
set core_width [expr {max(sqrt($core_area * 1.5), $least_width, $least_height * 1.5)}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_width / 1.5 / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "floorplan: cells %.0f um2 with scan, macros %.0f um2, core %.1f x %.1f um, die %.1f x %.1f um" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Supply bands
# The supply bars run along the north and south core edges over the first 30 um, so the rows
# there go.
set band [expr {8 * $row_height}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < ($margin_y + $band) * $dbu - 1 || [$box yMax] > ($margin_y + $core_height - $band) * $dbu + 1} {
        odb::dbRow_destroy $row
    }
}

# Tracks
# Metal1 to Metal5 use the cells' own grid of 0.48 um across and 0.42 um along the rows.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

set core_left $margin_x
set core_right [expr {$margin_x + $core_width}]
set core_bottom $margin_y
set core_top [expr {$margin_y + $core_height}]
set center_x [expr {$die_width / 2}]

# Every kit SRAM has its pins on the bottom edge, so R0 faces them south and MX north.

# Line buffers
# Three against each side edge on the north edge, pins facing the front end below. The gap
# between them takes the pixel pins, the FIFO's write side and the clk_pix tree.
set buffer_y [snap [expr {$core_top - $buffer_height}] $row_height]
for {set i 0} {$i < 3} {incr i} {
    set west_x [expr {$core_left + $i * ($buffer_width + $buffer_gap)}]
    set east_x [expr {$core_right - ($i + 1) * $buffer_width - $i * $buffer_gap}]
    put_macro [lindex $line_buffers $i] [snap $west_x $site_width] $buffer_y R0
    put_macro [lindex $line_buffers [expr {5 - $i}]] [snap $east_x $site_width] $buffer_y R0
}

# Bank groups
# Eight banks against each side edge, two wide and four high, the top row just under the
# front-end band. Rows face each other in pairs across pin channels, and the through bus
# crosses between the pairs.
set group_top [snap [expr {$buffer_y - $front_band}] $row_height]
set row_y {}
set y $group_top
foreach space [list 0 $pin_channel $bus_channel $pin_channel] {
    set y [expr {$y - $space - $bank_height}]
    lappend row_y [snap $y $row_height]
}
set row_orientation {R0 MX R0 MX}
set group_x [list $core_left [expr {$core_right - 2 * $bank_width - $column_gap}]]
for {set bank 0} {$bank < 16} {incr bank} {
    set group [expr {$bank / 8}]
    set row [expr {($bank % 8) / 2}]
    set column [expr {$bank % 2}]
    set x [expr {[lindex $group_x $group] + $column * ($bank_width + $column_gap)}]
    put_macro [lindex $banks $bank] [snap $x $site_width] [lindex $row_y $row] [lindex $row_orientation $row]
}
set bus_bottom [expr {[lindex $row_y 2] + $bank_height}]
set bus_top [lindex $row_y 1]
if {[lindex $group_x 1] - ($core_left + 2 * $bank_width + $column_gap) < $fifo_width + 100} {
    error "floorplan: the centre between the bank groups is too narrow"
}

# Anchor FIFO
# In the centre column under the front-end band, pins facing the lanes below it.
put_macro $fifo [snap [expr {$center_x - $fifo_width / 2}] $site_width] [snap [expr {$group_top - $fifo_height}] $row_height] R0

# Keep-outs
# Rows stop 4 um short of every macro so that its pins stay reachable.
cut_rows -halo_width_x 4 -halo_width_y 4 -row_min_width 10
# The bus channel carries only the through bus, so a soft blockage keeps logic out of it.
foreach x $group_x {
    create_blockage -soft -region [list $x $bus_bottom [expr {$x + 2 * $bank_width + $column_gap}] $bus_top]
}

# Pins
# Pins sit on Metal2 and Metal4 on the north and south edges, Metal3 and Metal5 on the side edges.
place_pin -pin_name clk_core -layer Metal4 -location [list $center_x 0] -force_to_die_boundary
place_pin -pin_name clk_pix -layer Metal4 -location [list $center_x $die_height] -force_to_die_boundary

proc ports {args} {
    set names {}
    foreach pattern $args {
        foreach port [[ord::get_db_block] getBTerms] {
            if {[string match $pattern [$port getName]]} {
                lappend names [$port getName]
            }
        }
    }
    return $names
}

# North and south pins are spread evenly over their stretch of the edge, on Metal2 and
# Metal4 in turn. Left to the pin placer they crowd onto neighbouring tracks next to their
# registers, and the router then cannot enter them without Metal3 spacing faults at the edge.
proc spread_pins {names y from to} {
    set pitch [expr {($to - $from) / [llength $names]}]
    set index 0
    foreach name [lsort -dictionary $names] {
        set x [snap [expr {$from + ($index + 0.5) * $pitch}] 0.48]
        set layer [expr {$index % 2 ? "Metal4" : "Metal2"}]
        place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
        incr index
    }
}

# The clock pins sit at the centre of these stretches, so each stretch is split around them.
proc spread_pins_around {names y center half_width} {
    set names [lsort -dictionary $names]
    set half [expr {[llength $names] / 2}]
    spread_pins [lrange $names 0 $half-1] $y [expr {$center - $half_width}] [expr {$center - 4}]
    spread_pins [lrange $names $half end] $y [expr {$center + 4}] [expr {$center + $half_width}]
}

spread_pins_around [ports s_pix_* rst_pix_n] $die_height $center_x 60
spread_pins_around [ports m_seg_* rst_core_n] 0 $center_x 160
spread_pins [ports scan_in* test_mode scan_en mbist_en] 0 [expr {$center_x - 420}] [expr {$center_x - 180}]
spread_pins [ports scan_out* mbist_done mbist_fail] 0 [expr {$center_x + 180}] [expr {$center_x + 420}]
set_io_pin_constraint -pin_names [ports feed_in*] -region left:$bus_bottom-$bus_top
set_io_pin_constraint -pin_names [ports feed_out*] -region right:$bus_bottom-$bus_top
# The bus channel fits its 144 pins a side only with pins on neighbouring tracks.
place_pins -hor_layers {Metal3 Metal5} -ver_layers {Metal2 Metal4} -corner_avoidance 20 \
    -min_distance 1 -min_distance_in_tracks

# Routing layers
set_routing_layers -signal $signal_layers -clock $clock_layers
