# Hand-off views of the routed block: abstract, netlists and pin list

source $::env(DESIGN_DIR)/setup.tcl
set out $::env(VIEWS_DIR)
set_thread_count $::env(THREADS)

read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]

# Abstract
# Every layer in use is closed over the whole die, so the chip routes over the block only on
# TopMetal2 and reaches the supply taps from there.
write_abstract_lef -bloat_occupied_layers $out/$design_top.lef

# Netlists
# Spacer cells (fillers and decaps) carry no signal, so the plain netlist leaves them out.
# The copy with supply pins keeps every cell, for LVS and power tools.
set spacers {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isFiller]} {
            lappend spacers [$master getName]
        }
    }
}
write_verilog -remove_cells $spacers $out/$design_top.v
write_verilog -include_pwr_gnd $out/${design_top}_power.v

# Pin list
# One row for each pin shape, in order round the die clockwise from its north-west corner.
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set rows {}
foreach bterm [$block getBTerms] {
    set direction [string tolower [$bterm getIoType]]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            set gaps [list \
                north [expr {[$die yMax] - [$box yMax]}] \
                east [expr {[$die xMax] - [$box xMax]}] \
                south [expr {[$box yMin] - [$die yMin]}] \
                west [expr {[$box xMin] - [$die xMin]}]]
            set edge [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
            switch $edge {
                north { set along $x }
                east { set along [expr {-$y}] }
                south { set along [expr {-$x}] }
                west { set along $y }
            }
            set rank [lsearch {north east south west} $edge]
            lappend rows [list $rank $along [$bterm getName] $direction $layer $edge $x $y]
        }
    }
}
set csv [open $out/${design_top}_pins.csv w]
puts $csv "name,direction,layer,edge,x_um,y_um"
foreach row [lsort -index 0 -integer [lsort -index 1 -real $rows]] {
    lassign $row rank along name direction layer edge x y
    puts $csv [format "%s,%s,%s,%s,%.3f,%.3f" $name $direction $layer $edge $x $y]
}
close $csv
