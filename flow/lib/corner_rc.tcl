# Parasitics of the sign-off corners for the layout stages

# Sign-off extracts once with the kit's rules and its own cut resistances, then scales the
# capacitance of the whole file for each corner (more at slow, less at fast), resistance
# unchanged. The stages copy that, so that their repairs see the corners' slack.
set corner_cap_scale {slow 1.12 fast 0.88}
set cut_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}

proc set_cut_resistance {} {
    set tech [ord::get_db_tech]
    dict for {layer ohms} $::cut_resistance {
        [$tech findLayer $layer] setResistance $ohms
    }
}

# Layer values for estimates, scaled per corner, from the platform's own script
proc set_corner_layer_rc {platform_script {corners {slow fast}}} {
    set file [open $platform_script]
    set lines [split [read $file] \n]
    close $file
    foreach line $lines {
        if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s} $line]} continue
        foreach corner $corners {
            set scale [dict get $::corner_cap_scale $corner]
            set words [lrange $line 0 end]
            set at [lsearch -exact $words -capacitance]
            if {$at >= 0} {
                lset words [expr {$at + 1}] [expr {[lindex $words [expr {$at + 1}]] * $scale}]
            }
            {*}$words -corner $corner
        }
    }
}

# Routed parasitics: the layout goes out as DEF to OpenROAD's extraction, which sign-off
# also uses, since the router's own extraction read setup up to 0.12 ns apart from sign-off's
# on the same wires. Each corner then gets the SPEF with its capacitance unit scaled.
proc read_corner_parasitics {rules folder} {
    file mkdir $folder
    write_def $folder/extract.def
    set env_vars [list EXTRACT_DEF=$folder/extract.def EXTRACT_RULES=$rules EXTRACT_SPEF=$folder/nominal.spef]
    exec env {*}$env_vars openroad -no_init -no_splash -threads $::env(THREADS) -exit flow/lib/extract.tcl \
        > $folder/extract.log 2>@1
    if {![file exists $folder/nominal.spef]} {
        error "extraction wrote no SPEF, see $folder/extract.log"
    }
    foreach {corner scale} $::corner_cap_scale {
        set in [open $folder/nominal.spef]
        set out [open $folder/$corner.spef w]
        set unit_found 0
        while {[gets $in line] >= 0} {
            if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
                puts $out "*C_UNIT [expr {$value * $scale}] $unit"
                set unit_found 1
                break
            }
            puts $out $line
        }
        if {!$unit_found} {
            error "no *C_UNIT line in $folder/nominal.spef"
        }
        fcopy $in $out
        close $in
        close $out
        read_spef -corner $corner $folder/$corner.spef
    }
    file delete $folder/extract.def $folder/nominal.spef
}
