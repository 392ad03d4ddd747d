# Scan shift power estimate of the routed netlist (openroad -exit scripts/shift_power.tcl)

# Sign-off has no shift workload, so the activity is set here: every flop output toggles
# SHIFT_TOGGLES times a shift cycle (1 for the bound, 0.5 for the flush's 0011 pattern),
# the scan inputs once a cycle, and the other inputs are held.
set netlist $::env(SHIFT_NETLIST)
set spef $::env(SHIFT_SPEF)
set toggles [expr {[info exists ::env(SHIFT_TOGGLES)] ? $::env(SHIFT_TOGGLES) : 1.0}]

# Views at the typical corner, as sign-off's power check
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro {1P_256x32 1P_512x32 2P_512x16} {
    read_lef $sram_dir/lef/RM_IHPSG13_${macro}_c2_bm_bist.lef
    read_liberty $sram_dir/lib/RM_IHPSG13_${macro}_c2_bm_bist_typ_1p20V_25C.lib
}

read_verilog $netlist
link_design truss_lse
read_spef $spef
report_parasitic_annotation
source constraints/shift.sdc

# Inputs
# A zero activity is refused, so held inputs get one toggle in a million cycles. The resets
# are held inactive, as in the flush.
set_power_activity -input -activity 1e-6 -duty 0.0
set_power_activity -input_ports [get_ports {rst_core_n rst_pix_n}] -activity 1e-6 -duty 1.0
set_power_activity -input_ports [get_ports {scan_in[*]}] -activity 1.0 -duty 0.5

# Flops
# The timer takes no activity on the SRAM outputs, whose rising-edge arcs make them register
# outputs without a register function, so the read data nets count as idle.
set flop_outputs {}
foreach pin [all_registers -edge_triggered -output_pins] {
    if {![string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend flop_outputs $pin
    }
}
set_power_activity -pins $flop_outputs -activity $toggles -duty 0.5
puts "shift period $core_period ns, [llength $flop_outputs] flop outputs at $toggles toggles a cycle"
puts [format "clk_core %.4g and a flop output %.4g transitions a second" \
    [lindex [get_property [get_ports clk_core] activity] 0] \
    [lindex [get_property [lindex $flop_outputs 0] activity] 0]]

puts "\nPropagated by the timer"
report_power -digits 4

# Cap the logic at one toggle a cycle
# The timer adds the toggles of a gate's inputs as if they came at different times, so an
# XOR tree or an adder reaches tens of toggles a cycle. Between two shift edges the flops
# change together and a gate settles once, so without glitches no net toggles more than once.
# Capping a net lowers the nets behind it, so the cap is repeated until nothing is over it.
set logic_outputs [get_pins -filter "direction == output" */*]
set ceiling [expr {1.0 / ($core_period * 1e-9)}]
for {set pass 1} {$pass <= 20} {incr pass} {
    # Read every net before setting any, since each setting starts the propagation afresh.
    set over {}
    foreach pin $logic_outputs {
        lassign [get_property $pin activity] density duty origin
        if {$origin eq "propagated" && $density > 1.001 * $ceiling} {
            lappend over $pin $duty
        }
    }
    foreach {pin duty} $over {
        set_power_activity -pins $pin -activity 1.0 -duty $duty
    }
    puts "cap pass $pass: [expr {[llength $over] / 2}] nets capped"
    if {$over eq {}} break
}

puts "\nCapped at one toggle a cycle"
report_power -digits 4
