# IR repair stage: drop maps of the virus power, local straps, via arrays and spread clock buffers

source $::env(DESIGN_DIR)/setup.tcl
set out $::env(FLOW_OUT)
set reports $out/reports
file mkdir $reports
set_thread_count $::env(THREADS)

# The typical corner gives the cell powers, as for the power sign-off
define_corners slow fast typ
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}
set typ_libs [list $::env(STD_LIB_TYP) {*}$::env(SRAM_LIBS_TYP)]
foreach lib $typ_libs {
    read_liberty -corner typ $lib
}
read_db $out/4_cts.odb
set ::clock_tree_built 1
read_sdc $design_sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $dont_use_cells

source flow/lib/reports.tcl
source $::env(DESIGN_DIR)/ir_repair.tcl

write_db $out/4_ir.odb
write_def $out/4_ir.def
write_verilog $out/4_ir.v
write_sdc $out/4_ir.sdc
