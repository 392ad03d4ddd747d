# Scan insertion for truss_lse: flop swap after the floorplan, chains stitched by location
# after global placement

proc port_net {name} {
    set block [ord::get_db_block]
    set port [$block findBTerm $name]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

proc swap_scan_flops {} {
    global scan_twins clock_gate_cell
    set block [ord::get_db_block]
    set enable [port_net scan_en]

    # Flops
    # The scan twin has the pins of the plain flop plus SCD and SCE, so the instance is
    # made anew under its own name with the same connections.
    set swapped 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![dict exists $scan_twins $master_name]} continue
        set twin [[ord::get_db] findMaster [dict get $scan_twins $master_name]]
        set connections {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
                lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        set name [$inst getName]
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block $twin $name]
        foreach {pin net} $connections {
            [$flop findITerm $pin] connect $net
        }
        [$flop findITerm SCE] connect $enable
        incr swapped
    }

    # Test enables
    # Clock gates that synthesis inferred, and flops with both set and clear, which synthesis
    # maps to the kit's only such flop, a scan flop, come with SCE tied low. Every one of
    # them takes scan_en instead, so gates open and chains shift in scan mode.
    set moved 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni [list $clock_gate_cell sg13g2_sdfbbp_1]} continue
        set test_enable [$inst findITerm SCE]
        set old [$test_enable getNet]
        if {$old eq $enable} continue
        $test_enable disconnect
        $test_enable connect $enable
        incr moved
        if {$old ne "NULL" && [llength [$old getITerms]] == 1} {
            disconnect_drivers $old
        }
    }
    puts "scan: $swapped flops swapped, $moved test enables moved onto scan_en"
}

# Removes a cell whose outputs drive nothing, and then whatever fed only that cell.
proc remove_unloaded {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm isSpecial]} continue
        if {[$iterm isOutputSignal]} {
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} return
        } else {
            lappend inputs $net
        }
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            odb::dbNet_destroy [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    foreach net $inputs {
        set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {
            expr {[$iterm isOutputSignal] ? "" : $iterm}}] ""]
        if {[llength $loads] == 0 && [llength [$net getBTerms]] == 0} {
            foreach iterm [$net getITerms] {
                remove_unloaded [$iterm getInst]
            }
        }
    }
}

# Takes the drivers off a net and removes those left without loads.
proc disconnect_drivers {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            $iterm disconnect
            remove_unloaded $driver
        }
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}

# The clock port behind a clock net, through clock gates, buffers and inverters.
proc clock_source {net} {
    global clock_gate_cell clock_of_net
    if {[info exists clock_of_net($net)]} {
        return $clock_of_net($net)
    }
    set source ""
    foreach port [$net getBTerms] {
        if {[$port getIoType] eq "INPUT"} {
            set source [$port getName]
        }
    }
    if {$source eq ""} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] getName] eq $clock_gate_cell} {
                set inputs [list [$inst findITerm CLK]]
            } else {
                set inputs [lsearch -all -inline -not [lmap pin [$inst getITerms] {
                    expr {[$pin isInputSignal] ? $pin : ""}}] ""]
            }
            if {[llength $inputs] == 1 && [[lindex $inputs 0] getNet] ne "NULL"} {
                set source [clock_source [[lindex $inputs 0] getNet]]
            }
        }
    }
    set clock_of_net($net) $source
    return $source
}

# Orders flops along a U: north through the west half of their area, south through the
# east half, in bands of 20 um that alternate direction, so the chain starts and ends
# near the scan pins on the south edge.
proc snake_order {flops} {
    set placed [lmap flop $flops {
        set box [$flop getBBox]
        list $flop [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }]
    set by_x [lsort -integer -index 1 $placed]
    set half [expr {[llength $by_x] / 2}]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set band [expr {20 * $dbu}]
    set order {}
    foreach part [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] direction {up down} {
        set rows {}
        foreach entry $part {
            dict lappend rows [expr {[lindex $entry 2] / $band}] $entry
        }
        set keys [lsort -integer [dict keys $rows]]
        if {$direction eq "down"} {
            set keys [lreverse $keys]
        }
        set east 1
        foreach key $keys {
            set row [lsort -integer -index 1 [dict get $rows $key]]
            if {!$east} {
                set row [lreverse $row]
            }
            set east [expr {!$east}]
            foreach entry $row {
                lappend order [lindex $entry 0]
            }
        }
    }
    return $order
}

# The cell behind a net, through buffers and inverters.
proc driving_cell {net} {
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match {sg13g2_buf_*} [[$driver getMaster] getName]]
            && ![string match {sg13g2_inv_*} [[$driver getMaster] getName]]} {
            return $driver
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

proc output_net {flop} {
    set q [$flop findITerm Q]
    if {[$q getNet] eq "NULL"} {
        $q connect [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan"]
    }
    return [$q getNet]
}

proc place_near_port {inst port} {
    set box [$port getBBox]
    set core [[ord::get_db_block] getCoreArea]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 10000)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 10000)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

proc stitch_scan_chains {} {
    global scan_twins core_scan_chains pix_scan_chain
    set block [ord::get_db_block]
    set scan_cells [dict values $scan_twins]
    lappend scan_cells sg13g2_sdfbbp_1
    set buffer [[ord::get_db] findMaster sg13g2_buf_2]

    # Flops by clock domain
    set domain {}
    set flops {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $scan_cells} continue
        set clock [clock_source [[$inst findITerm CLK] getNet]]
        if {$clock ni {clk_core clk_pix}} {
            error "scan: [$inst getName] is clocked from '$clock'"
        }
        dict set domain $inst $clock
        dict lappend flops $clock $inst
    }

    # Synchronizer first stages
    # A flop whose D comes from a flop of the other clock, through buffers at most, is the
    # first stage of a synchronizer. Its output may feed nothing but the second stage, so no
    # chain ends on it.
    set first_stages {}
    dict for {inst clock} $domain {
        set source [driving_cell [[$inst findITerm D] getNet]]
        if {[dict exists $domain $source] && [dict get $domain $source] ne $clock} {
            lappend first_stages $inst
        }
    }

    # Chains
    # Chains 0 to 14 split the clk_core flops into vertical stripes of equal count, and
    # chain 15 takes every clk_pix flop.
    set by_x [lsort -command {apply {{a b} {
        expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [dict get $flops clk_core]]
    set count [llength $by_x]
    set chains {}
    for {set chain 0} {$chain < $core_scan_chains} {incr chain} {
        set first [expr {$chain * $count / $core_scan_chains}]
        set last [expr {($chain + 1) * $count / $core_scan_chains - 1}]
        lappend chains $chain [snake_order [lrange $by_x $first $last]]
    }
    lappend chains $pix_scan_chain [snake_order [dict get $flops clk_pix]]

    foreach {chain order} $chains {
        set tail [lindex $order end]
        if {$tail in $first_stages} {
            for {set i [expr {[llength $order] - 2}]} {[lindex $order $i] in $first_stages} {incr i -1} {}
            set order [concat [lreplace $order $i $i] [list [lindex $order $i]]]
        }

        set scan_in [$block findBTerm "scan_in\[$chain\]"]
        set in_buffer [odb::dbInst_create $block $buffer "scan_in_buffer_$chain"]
        [$in_buffer findITerm A] connect [port_net "scan_in\[$chain\]"]
        set data [odb::dbNet_create $block "scan_in_$chain"]
        [$in_buffer findITerm X] connect $data
        place_near_port $in_buffer $scan_in

        foreach flop $order {
            set shift [$flop findITerm SCD]
            $shift disconnect
            $shift connect $data
            set data [output_net $flop]
        }

        # The RTL ties scan_out low, so its driver gives way to the chain.
        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        set out_net [port_net "scan_out\[$chain\]"]
        disconnect_drivers $out_net
        set out_buffer [odb::dbInst_create $block $buffer "scan_out_buffer_$chain"]
        [$out_buffer findITerm A] connect $data
        [$out_buffer findITerm X] connect $out_net
        place_near_port $out_buffer $scan_out

        # Setup repair took the port buffer off one chain's input in a later run, and sign-off
        # wants a buffer at every switching port, so both port buffers stay as placed.
        $in_buffer setDoNotTouch 1
        $out_buffer setDoNotTouch 1
        puts "scan: chain $chain has [llength $order] flops"
    }
}
