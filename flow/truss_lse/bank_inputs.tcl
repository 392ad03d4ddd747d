# Hold at the bank address, data and mask pins

# Each bank's A_ADDR, A_DIN and A_BM pins are fed by a 2:1 mux of the crossbar's request
# (long, from the centre) and the band writer's store register (short). Hold delay placed
# on the mux output would also slow the crossbar branch, which is the longest path into
# the bank, so the store registers get their delay ahead of the mux and hold repair is kept
# off the nets between the mux and the pins.

set store_registers {u_band.u_writer.store_addr* u_band.u_writer.store_slot* u_band.u_writer.store_data*}
set store_delay_cell sg13g2_dlygate4sd3_1

# Nets from the bank pins back through buffers and inverters to the first logic gate
proc bank_input_nets {} {
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock] || ![string match u_band.g_bank* [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            if {![regexp {^A_(ADDR|DIN|BM)\[} [[$iterm getMTerm] getName]]} continue
            set net [$iterm getNet]
            while {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                lappend nets $net
                set driver NULL
                foreach pin [$net getITerms] {
                    if {[$pin isOutputSignal]} {
                        set driver $pin
                    }
                }
                if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv|dlygate)} [[[$driver getInst] getMaster] getName]]} break
                set net NULL
                foreach pin [[$driver getInst] getITerms] {
                    if {[$pin isInputSignal]} {
                        set net [$pin getNet]
                    }
                }
            }
        }
    }
    return [lsort -unique $nets]
}

# One delay cell behind each store register, kept under dont_touch so that later repairs
# leave it in place
proc insert_store_delays {} {
    set cells {}
    foreach register [get_cells $::store_registers] {
        set output [get_pins -of_objects $register -filter "direction == output"]
        regsub -all {[^A-Za-z0-9_]} [get_full_name $register] _ base
        set inst [sta::sta_to_db_inst $register]
        set dbu [[ord::get_db_block] getDbUnitsPerMicron]
        set location [lmap v [$inst getLocation] {expr {$v / double($dbu)}}]
        set cell [insert_buffer -buffer_cell $::store_delay_cell -net [get_nets -of_objects $output] \
            -location $location -buffer_name store_delay_$base -net_name store_delay_$base]
        lappend cells [get_full_name $cell]
    }
    if {![llength $cells]} {
        error "no store registers match $::store_registers"
    }
    set_dont_touch [get_cells $cells]
    puts "bank inputs: [llength $cells] store delay cells"
}

# Hold repair with the nets between the muxes and the bank pins held
proc repair_hold_off_bank_inputs {args} {
    set nets [bank_input_nets]
    foreach net $nets {
        $net setDoNotTouch 1
    }
    repair_timing -hold {*}$args
    foreach net $nets {
        $net setDoNotTouch 0
    }
    puts "bank inputs: hold repair kept off [llength $nets] nets"
}
