# Floorplan stage: die, macros, pins, scan flops and the power grid

source $::env(DESIGN_DIR)/setup.tcl
set out $::env(FLOW_OUT)
set_thread_count $::env(THREADS)

read_lef $tech_lef
read_lef $std_lef
foreach lef $sram_lefs {
    read_lef $lef
}
foreach lib $slow_libs {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $design_top
read_sdc $design_sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $dont_use_cells

source $::env(DESIGN_DIR)/floorplan.tcl

# Scan flops go in before the grid is built. OpenROAD's own swap crashes on this kit once
# the grid exists, and ours keeps to the same order.
source $::env(DESIGN_DIR)/scan.tcl
swap_scan_flops

source $::env(DESIGN_DIR)/pdn.tcl

report_design_area
write_db $out/2_floorplan.odb
write_def $out/2_floorplan.def
