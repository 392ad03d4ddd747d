# Clock tree stage: trunk and trees, port budgets against the tree, setup and hold repair

source $::env(DESIGN_DIR)/setup.tcl
set out $::env(FLOW_OUT)
set reports $out/reports
file mkdir $reports
set_thread_count $::env(THREADS)

# Both corners, so that hold is repaired at the fast one
define_corners slow fast
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}
read_db $out/3_place.odb
read_sdc $design_sdc
source flow/lib/corner_rc.tcl
set_corner_layer_rc $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $dont_use_cells

source flow/lib/reports.tcl
source $::env(FLOW_HOOKS)
source $::env(DESIGN_DIR)/cts.tcl

write_db $out/4_cts.odb
write_def $out/4_cts.def
write_verilog $out/4_cts.v
write_sdc $out/4_cts.sdc
