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
# The SDC sources its helpers by paths from the project's root.
cd $::env(CLOCK_ROOT)
read_sdc constraints/$mode.sdc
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

# Sinks by tracing the clock nets
# The walk goes through buffers, inverters and clock gates. A gate's clock pin is a sink and
# its gated output is walked on. Any other load is reported as other, so the check can fail
# on a clock that reaches logic it does not expect.
set reached {}
set output [open $out_file w]
puts $output "clock\tkind\tpin\tlate_ns\tearly_ns\tx_um\ty_um\tinversions\tmaster"
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set nets {}
    foreach source [sta::Clock_sources $clock] {
        set port [$block findBTerm [get_full_name $source]]
        if {$port eq "NULL" || [$port getNet] eq "NULL"} {
            error "clock_tree: clock $clock_name has no port net in the layout"
        }
        lappend nets [list [$port getNet] 0]
    }
    set seen {}
    set sinks 0
    while {[llength $nets]} {
        set nets [lassign $nets entry]
        lassign $entry net inversions
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach term [$net getITerms] {
            if {[$term getIoType] ne "INPUT"} continue
            set inst [$term getInst]
            set master [[$inst getMaster] getName]
            set pin_name "[$inst getName]/[[$term getMTerm] getName]"
            set kind ""
            if {[[$inst getMaster] isBlock]} {
                set kind macro
            } elseif {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
                set kind gate
                lappend nets [list [[$inst findITerm GCLK] getNet] $inversions]
            } elseif {[is_buffer $master]} {
                set driven [output_term $inst]
                if {$driven ne "NULL"} {
                    lappend nets [list [$driven getNet] [expr {$inversions + [string match *inv* $master]}]]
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
                [format %.2f [expr {$x / double($dbu)}]] [format %.2f [expr {$y / double($dbu)}]] $inversions $master] \t]
            incr sinks
        }
    }
    puts "clock_tree: $clock_name $corner $mode: $sinks sinks over [dict size $seen] nets"
}

# Register clock pins that the walk missed
foreach pin [all_registers -clock_pins] {
    set pin_name [get_full_name $pin]
    if {![dict exists $reached $pin_name]} {
        puts $output [join [list - unreached $pin_name none none 0 0 0 -] \t]
    }
}
puts $output "# end"
close $output
