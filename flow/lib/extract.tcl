# Extraction of a routed DEF as sign-off makes it, for the layout stages' timing

foreach lef [list $::env(TECH_LEF) $::env(STD_LEF) {*}$::env(SRAM_LEFS)] {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

source flow/lib/corner_rc.tcl
set_cut_resistance
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
