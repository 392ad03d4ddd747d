# Power grid of truss_lse

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Metal1 rails join wide TopMetal1 straps through stacked vias. Metal5 stays free for signals
# over the logic, and carries supply only over the SRAMs.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 10.0 -pitch 80.0 -offset 20.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grids
# The SRAM supply pins run north-south on Metal4 (VDD! in the 39 um next to the pin edge,
# VDDARRAY! and VSS! over the rest). Metal5 straps every 15 um cross each of them and rise
# to the TopMetal1 straps of the core grid, which run on over the SRAMs.
define_pdn_grid -macro -name sram -cells {RM_IHPSG13_.*} -halo 4.0 -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 30.0 -offset 8.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# The block pins are only the taps below, so the grid makes none of its own.
pdngen -dont_add_pins

# Edge bars
# Each rail has a TopMetal1 bar along the north and the south edge that ties all of its
# straps to the taps. Two bars on one layer must cross the other rail's straps, so each bar
# is cut where such a strap passes and bridged underneath on Metal5. Rows stop short of the
# bars' bands, and the SRAM straps on Metal5 are cleared from them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
set metal5 [$tech findLayer Metal5]
set top_metal [$tech findLayer TopMetal1]
set bar_height [expr {10 * $dbu}]
set bar_spacing [expr {4 * $dbu}]
set bar_gap [expr {2 * $dbu}]
set bridge_overlap [expr {4 * $dbu}]

# Straps by rail
set straps {VDD {} VSS {}}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] && [$sbox getTechLayer] eq $top_metal && [$sbox getDY] > [$sbox getDX]} {
                dict lappend straps $net_name [list [$sbox xMin] [$sbox xMax]]
            }
        }
    }
}

# Bands as {net low high}: the outer bar at the core edge, the inner bar inside it.
set core [$block getCoreArea]
set top [$core yMax]
set bottom [$core yMin]
set bands [list \
    [list VDD [expr {$top - $bar_height}] $top] \
    [list VSS [expr {$top - 2 * $bar_height - $bar_spacing}] [expr {$top - $bar_height - $bar_spacing}]] \
    [list VSS $bottom [expr {$bottom + $bar_height}]] \
    [list VDD [expr {$bottom + $bar_height + $bar_spacing}] [expr {$bottom + 2 * $bar_height + $bar_spacing}]]]
set north_band [list [expr {$top - 2 * $bar_height - 2 * $bar_spacing}] $top]
set south_band [list $bottom [expr {$bottom + 2 * $bar_height + 2 * $bar_spacing}]]

# Metal5 cleared from the bands
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set via [$sbox getBlockVia]
                if {$via eq "NULL" || ([$via getBottomLayer] ne $metal5 && [$via getTopLayer] ne $metal5)} continue
            } elseif {[$sbox getTechLayer] ne $metal5} {
                continue
            }
            foreach band [list $north_band $south_band] {
                if {[$sbox yMax] > [lindex $band 0] && [$sbox yMin] < [lindex $band 1]} {
                    odb::dbSBox_destroy $sbox
                    break
                }
            }
        }
    }
}

# Bars and bridges
set segments {}
foreach band $bands {
    lassign $band net_name low high
    set other [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]
    set edge [expr {$low > ($top + $bottom) / 2 ? "north" : "south"}]
    set swire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
    set start [$core xMin]
    foreach strap [lsort -integer -index 0 [dict get $straps $other]] {
        lassign $strap left right
        odb::dbSBox_create $swire $top_metal $start $low [expr {$left - $bar_gap}] $high STRIPE
        dict lappend segments "$net_name $edge" [list $start [expr {$left - $bar_gap}] $low $high]
        odb::dbSBox_create $swire $metal5 [expr {$left - $bar_gap - $bridge_overlap}] $low \
            [expr {$right + $bar_gap + $bridge_overlap}] $high STRIPE
        set start [expr {$right + $bar_gap}]
    }
    odb::dbSBox_create $swire $top_metal $start $low [$core xMax] $high STRIPE
    dict lappend segments "$net_name $edge" [list $start [$core xMax] $low $high]
}

# Vias between the bars and their bridges
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name bars -existing
add_pdn_connect -grid bars -layers {Metal5 TopMetal1}
pdngen -dont_add_pins

# Taps
# Each rail gets three block pins on its north bar and two on its south bar, 20 um wide,
# where the chip's TopMetal2 grid lands. A pin goes on the bar segment nearest its place.
set die_width [[$block getDieArea] dx]
set tap_width [expr {20 * $dbu}]
set taps [list north [list [expr {$die_width / 6}] [expr {$die_width / 2}] [expr {5 * $die_width / 6}]] \
    south [list [expr {$die_width / 4}] [expr {3 * $die_width / 4}]]]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set port [odb::dbBTerm_create $net $net_name]
    $port setSpecial
    $port setIoType INOUT
    $port setSigType [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
    foreach {edge places} $taps {
        foreach x $places {
            set best {}
            foreach segment [dict get $segments "$net_name $edge"] {
                lassign $segment left right low high
                if {$right - $left < $tap_width} continue
                set center [expr {min(max($x, $left + $tap_width / 2), $right - $tap_width / 2)}]
                if {$best eq "" || abs($center - $x) < abs([lindex $best 0] - $x)} {
                    set best [list $center $low $high]
                }
            }
            lassign $best center low high
            set pin [odb::dbBPin_create $port]
            odb::dbBox_create $pin $top_metal [expr {$center - $tap_width / 2}] $low [expr {$center + $tap_width / 2}] $high
            $pin setPlacementStatus FIRM
        }
    }
}
