# Hand-off views of the routed block: abstract, netlists and pin list

source $::env(DESIGN_DIR)/setup.tcl
set out $::env(VIEWS_DIR)
set_thread_count $::env(THREADS)

read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Abstract
# Metal1 to Metal5 are closed over the whole die. On TopMetal1 only the supply grid's own
# shapes are obstructed, so the chip can use the gaps between our straps.
set grid_layer TopMetal1
set grid_rects {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $grid_layer} continue
            lappend grid_rects [format "     RECT  %.3f %.3f %.3f %.3f ;" \
                [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
                [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
        }
    }
}
if {![llength $grid_rects]} {
    error "views: no supply shapes on $grid_layer"
}

write_abstract_lef -bloat_occupied_layers $out/work/bloated.lef
set file [open $out/work/bloated.lef]
set lef [read $file]
close $file
set whole "\n    LAYER $grid_layer ;\n     RECT  0 0 \[0-9.\]+ \[0-9.\]+ ;\n"
if {[regsub $whole $lef "\n    LAYER $grid_layer ;\n[join $grid_rects \n]\n" lef] != 1} {
    error "views: the abstract has no single whole-die obstruction on $grid_layer to replace"
}
set file [open $out/$design_top.lef w]
puts -nonewline $file $lef
close $file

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
# One row for each pin shape, round the die clockwise from its north-west corner. The offset
# runs along the side from its west or south end.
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
            set side [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
            switch $side {
                north { set offset $x; set order $x }
                east { set offset $y; set order [expr {-$y}] }
                south { set offset $x; set order [expr {-$x}] }
                west { set offset $y; set order $y }
            }
            set rank [lsearch {north east south west} $side]
            lappend rows [list $rank $order [$bterm getName] $direction $side $layer $offset $x $y]
        }
    }
}
set csv [open $out/${design_top}_pins.csv w]
puts $csv "name,direction,side,layer,offset_um,x_um,y_um"
foreach row [lsort -index 0 -integer [lsort -index 1 -real $rows]] {
    lassign $row rank order name direction side layer offset x y
    puts $csv [format "%s,%s,%s,%s,%.3f,%.3f,%.3f" $name $direction $side $layer $offset $x $y]
}
close $csv
