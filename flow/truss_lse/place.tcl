# Placement of truss_lse

# Read registers beside their SRAM
# Read data leave the SRAM late, 6.8 ns into the 7.7 ns period at the slow corner, so every
# flop that takes an SRAM output on D, straight or through buffers, goes next to that pin just
# outside the keep-out in the pin channel. The flops stay fixed through global placement, so
# that the placer builds around them, and legal placement then finds each a site near there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set read_registers {}
foreach sram [$block getInsts] {
    if {![[$sram getMaster] isBlock]} continue
    set box [$sram getBBox]
    set facing_north [expr {[$sram getOrient] eq "MX"}]
    foreach pin [$sram getITerms] {
        if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} continue
        set pin_x [lindex [$pin getAvgXY] 1]
        set nets [list [$pin getNet]]
        while {[llength $nets]} {
            set nets [lassign $nets net]
            foreach load [$net getITerms] {
                set cell [$load getInst]
                set master [[$cell getMaster] getName]
                if {[string match {sg13g2_buf_*} $master] || [string match {sg13g2_inv_*} $master]} {
                    set output [$cell findITerm [expr {[string match {sg13g2_buf_*} $master] ? "X" : "Y"}]]
                    if {[$load isInputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                } elseif {[[$load getMTerm] getName] eq "D" && $master in [dict values $scan_twins]} {
                    set height [[$cell getMaster] getHeight]
                    set y [expr {$facing_north ? [$box yMax] + 6 * $dbu : [$box yMin] - 6 * $dbu - $height}]
                    $cell setLocation [expr {int($pin_x)}] [expr {int($y)}]
                    $cell setPlacementStatus FIRM
                    lappend read_registers $cell
                }
            }
        }
    }
}
puts "place: [llength $read_registers] read registers set beside their SRAM"

global_placement -timing_driven -density 0.60
foreach cell $read_registers {
    $cell setPlacementStatus PLACED
}

# Scan chains
# Ports get their buffers first, so that the scan ports keep the buffers the stitching adds.
buffer_ports
stitch_scan_chains
global_connect

# Repair and legal placement
# scan_en, test_mode and mbist_en are constant in the functional constraints, and their
# nets are buffered all the same.
estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup
detailed_placement
global_connect
check_placement

# Placed timing
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} > $reports/3_place_paths.rpt
report_slack_by_unit $reports/3_place_units.rpt
write_stage_figures $reports/3_place.figures
