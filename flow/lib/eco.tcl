# Functional ECO stage on a routed database

source $::env(DESIGN_DIR)/setup.tcl
set out $::env(ECO_OUT)
set reports $out/reports
file mkdir $reports
set_thread_count $::env(THREADS)

define_corners slow fast
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc $design_sdc
set_propagated_clock [all_clocks]
source flow/lib/corner_rc.tcl
set_corner_layer_rc $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $dont_use_cells

source flow/lib/reports.tcl
source $::env(FLOW_HOOKS)
source $::env(ECO_SCRIPT)

write_db $out/7_eco.odb
write_def $out/7_eco.def
write_verilog $out/7_eco.v
write_sdc $out/7_eco.sdc
