# Clock arrival at every sink of each clock, for one corner and one mode

set corner $::env(CLOCK_CORNER)
set mode $::env(CLOCK_MODE)
set out_file $::env(CLOCK_OUT)

# Layout and views
foreach lef $::env(CLOCK_LEFS) {
    read_lef $lef
}
foreach lib $::env(CLOCK_LIBS) {
    read_liberty $lib
}
read_def $::env(CLOCK_DEF)

# Constraints
# The SDC sources its helpers by paths from the project's root, also when it is a release's
# patched copy.
cd $::env(CLOCK_ROOT)
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# Parasitics
# Without the sign-off run's SPEF the wires are estimated from placement, which serves only
# to develop the check on an unrouted layout.
if {$::env(CLOCK_SPEF) eq "estimate"} {
    source $::env(CLOCK_RC)
    estimate_parasitics -placement
    puts "clock_tree: wires estimated from placement"
} else {
    read_spef $::env(CLOCK_SPEF)
}

# Arrivals are read from the graph below, so timing is brought up to date first.
sta::find_timing 1

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_patterns $::env(CLOCK_BUFFERS)

proc is_buffer {master} {
    foreach pattern $::buffer_patterns {
        if {[string match $pattern $master]} {
            return 1
        }
    }
    return 0
}

proc output_term {inst} {
    foreach term [$inst getITerms] {
        if {[$term getIoType] eq "OUTPUT" && [$term getNet] ne "NULL"} {
            return $term
        }
    }
    return NULL
}

# Latest and earliest arrival of the rising edge at a pin, in ns from the clock's edge
proc arrival {pin clock_name} {
    set vertex [lindex [$pin vertices] 0]
    set clock [sta::find_clock $clock_name]
    set found {}
    foreach side {max min} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {\S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> name mark]} continue
            if {$name ne $clock_name} continue
            set edge [expr {$mark eq "^" ? [$clock time rise] : [$clock time fall]}]
            set time [expr {([$path arrival] - $edge) * 1e9}]
            if {![dict exists $found $side]} {
                dict set found $side $time
            } else {
                dict set found $side [tcl::mathfunc::$side [dict get $found $side] $time]
            }
        }
        $paths finish
    }
    if {[dict size $found] != 2} {
        return {}
    }
    list [dict get $found max] [dict get $found min]
}

# State of a cell's output under the mode's case analysis
proc held {inst} {
    set term [output_term $inst]
    if {$term eq "NULL"} {
        return 0
    }
    set pin [sta::find_pin "[$inst getName]/[[$term getMTerm] getName]"]
    expr {$pin ne "NULL" && [sta::pin_sim_logic_value $pin] in {0 1}}
}

proc pin_value {inst name} {
    set pin [sta::find_pin "[$inst getName]/$name"]
    if {$pin eq "NULL"} {
        return X
    }
    sta::pin_sim_logic_value $pin
}

# Sinks by tracing the clock nets
# The walk goes through buffers, inverters and clock gates. A gate's clock pin is a sink and
# its gated output is walked on. Any other load is reported as other, so the check can fail
# on a clock that reaches logic it does not expect. A cell whose output the mode's case
# analysis holds constant passes no clock, so every sink behind it is marked off.
set reached {}
set output [open $out_file w]
puts $output "clock\tkind\tpin\tlate_ns\tearly_ns\tx_um\ty_um\tinversions\tmaster\tpath\tgate"
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set nets {}
    foreach source [sta::Clock_sources $clock] {
        set port [$block findBTerm [get_full_name $source]]
        if {$port eq "NULL" || [$port getNet] eq "NULL"} {
            error "clock_tree: clock $clock_name has no port net in the layout"
        }
        lappend nets [list [$port getNet] 0 on]
    }
    set seen {}
    set sinks 0
    set off 0
    while {[llength $nets]} {
        set nets [lassign $nets entry]
        lassign $entry net inversions path
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach term [$net getITerms] {
            if {[$term getIoType] ne "INPUT"} continue
            set inst [$term getInst]
            set master [[$inst getMaster] getName]
            set pin_name "[$inst getName]/[[$term getMTerm] getName]"
            set kind ""
            set gate -
            if {[[$inst getMaster] isBlock]} {
                set kind macro
            } elseif {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
                set kind gate
                if {$path eq "off" || [held $inst]} {
                    set gate off
                } elseif {"1" in [list [pin_value $inst GATE] [pin_value $inst SCE]]} {
                    set gate open
                } else {
                    set gate gated
                }
                lappend nets [list [[$inst findITerm GCLK] getNet] $inversions [expr {$gate eq "off" ? "off" : $path}]]
            } elseif {[is_buffer $master]} {
                set driven [output_term $inst]
                if {$driven ne "NULL"} {
                    set next_path [expr {[held $inst] ? "off" : $path}]
                    lappend nets [list [$driven getNet] [expr {$inversions + [string match *inv* $master]}] $next_path]
                }
                continue
            } elseif {[[$term getMTerm] getName] eq "CLK"} {
                set kind register
            } else {
                set kind other
            }
            set pin [sta::find_pin $pin_name]
            if {$pin eq "NULL"} {
                error "clock_tree: no pin $pin_name in the timing graph"
            }
            set pin_name [get_full_name $pin]
            lassign [$inst getLocation] x y
            set times [arrival $pin $clock_name]
            if {![llength $times]} {
                set times {none none}
            } else {
                set times [lmap time $times {format %.4f $time}]
            }
            dict set reached $pin_name 1
            puts $output [join [list $clock_name $kind $pin_name {*}$times \
                [format %.2f [expr {$x / double($dbu)}]] [format %.2f [expr {$y / double($dbu)}]] $inversions $master \
                $path $gate] \t]
            incr sinks
            if {$path eq "off"} {
                incr off
            }
        }
    }
    puts "clock_tree: $clock_name $corner $mode: $sinks sinks over [dict size $seen] nets, $off held off by case analysis"
}

# Register clock pins that the walk missed
foreach pin [all_registers -clock_pins] {
    set pin_name [get_full_name $pin]
    if {![dict exists $reached $pin_name]} {
        puts $output [join [list - unreached $pin_name none none 0 0 0 - - -] \t]
    }
}
puts $output "# end"
close $output
