# Picture of the placed block for the README
read_lef $::env(TECH_LEF)
read_lef $::env(STD_LEF)
foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The straps would hide the cells, so this session drops its copy of them
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
    }
}

# One pixel a micron over the die, so that marks can be drawn from layout coordinates
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] -resolution 1 $::env(PICTURE_PNG)
