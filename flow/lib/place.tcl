# Placement stage: global placement, scan stitching, repair and legal placement

source $::env(DESIGN_DIR)/setup.tcl
set out $::env(FLOW_OUT)
set reports $out/reports
file mkdir $reports
set_thread_count $::env(THREADS)

# Setup is repaired here at the slow corner alone
define_corners slow
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
read_db $out/2_floorplan.odb
read_sdc $design_sdc
source flow/lib/corner_rc.tcl
set_corner_layer_rc $::env(PLATFORM_DIR)/setRC.tcl slow
set_dont_use $dont_use_cells

source flow/lib/reports.tcl
source $::env(DESIGN_DIR)/scan.tcl
source $::env(DESIGN_DIR)/place.tcl

write_db $out/3_place.odb
write_def $out/3_place.def
write_verilog $out/3_place.v
