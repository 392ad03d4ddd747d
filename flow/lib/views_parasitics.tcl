# Nominal parasitics of the routed block, read and extracted as sign-off does

set_thread_count $::env(THREADS)
foreach lef [list $::env(TECH_LEF) $::env(STD_LEF) {*}$::env(SRAM_LEFS)] {
    read_lef $lef
}
read_def $::env(VIEWS_DEF)

# Cut resistances
# Sign-off gives the vias ten times the technology LEF's resistance, so we set its values
# before extracting.
set cut_ohms {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
set tech [ord::get_db_tech]
dict for {name ohms} $cut_ohms {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
        error "views: no cut layer $name"
    }
    $layer setResistance $ohms
}

# Extraction
# The rules hold one process model, so each corner's SPEF is this file with its own C_UNIT.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(VIEWS_SPEF)
