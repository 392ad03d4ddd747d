# Constraints shared by the functional, scan shift and memory BIST modes

# Clocks
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_pix -period $pix_period [get_ports clk_pix]
set_clock_uncertainty -setup 0.23 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Mode pins
# The test pins are static within a mode, so each mode holds them at its own values.
foreach {port value} $mode_case {
    set_case_analysis $value [get_ports $port]
}

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set pix_outside [at_mean_arrival clk_pix]

# Pixel input (clk_pix)
set pixel_inputs [get_ports {s_pix_tdata[*] s_pix_tvalid s_pix_tlast s_pix_tuser}]
set_input_delay {*}$pix_outside -max 4.0 $pixel_inputs
set_input_delay {*}$pix_outside -min 0.0 $pixel_inputs
set_output_delay {*}$pix_outside -max 4.0 [get_ports s_pix_tready]
set_output_delay {*}$pix_outside -min 0.0 [get_ports s_pix_tready]

# Segment output (clk_core)
set segment_outputs [get_ports {m_seg_tdata[*] m_seg_tvalid m_seg_tlast}]
set_output_delay {*}$core_outside -max 3.5 $segment_outputs
set_output_delay {*}$core_outside -min 0.0 $segment_outputs
set_input_delay {*}$core_outside -max 3.5 [get_ports m_seg_tready]
set_input_delay {*}$core_outside -min 0.0 [get_ports m_seg_tready]

# Through bus (clk_core)
set_input_delay {*}$core_outside -max 3.8 [get_ports {feed_in[*]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {feed_in[*]}]
set_output_delay {*}$core_outside -max 3.8 [get_ports {feed_out[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {feed_out[*]}]

# Test and memory BIST (clk_core)
set test_inputs [get_ports {test_mode scan_en mbist_en}]
set_input_delay {*}$core_outside -max 2.0 $test_inputs
set_input_delay {*}$core_outside -min 0.0 $test_inputs
set_output_delay {*}$core_outside -max 2.0 [get_ports {mbist_done mbist_fail}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {mbist_done mbist_fail}]

# Scan chains
# Chains 0 to 14 hold clk_core flops and chain 15 the clk_pix flops.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max $scan_budget $core_scan_in
set_input_delay {*}$core_outside -min 0.0 $core_scan_in
set_output_delay {*}$core_outside -max $scan_budget $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out
set_input_delay {*}$pix_outside -max $scan_budget [get_ports {scan_in[15]}]
set_input_delay {*}$pix_outside -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$pix_outside -max $scan_budget [get_ports {scan_out[15]}]
set_output_delay {*}$pix_outside -min 0.0 [get_ports {scan_out[15]}]

# Resets
# Both resets assert asynchronously in either domain and are released by a reset_sync, so the
# raw paths get no input delay, only a bound on their delay, and no hold relation to a clock.
set_max_delay 7.692 -ignore_clock_latency -from [get_ports {rst_core_n rst_pix_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_pix_n}]

# Pixel FIFO crossings
# Only the pixel FIFO's write side runs on clk_pix. Its Gray pointers cross through sync_cell
# chains and its words are read only once the synchronized pointer shows them, so every path
# between the clocks is bounded to one core period instead of being timed against either edge.
set_max_delay 7.692 -ignore_clock_latency -from [get_clocks clk_pix] -to [get_clocks clk_core]
set_max_delay 7.692 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_pix]
set_false_path -hold -from [get_clocks clk_pix] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_pix]
