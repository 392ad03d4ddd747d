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

save_image -resolution 1 $::env(PICTURE_PNG)
