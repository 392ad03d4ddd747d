# Power grid of truss_lse

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Metal1 rails join wide TopMetal1 straps through stacked vias. Metal5 stays free for signals
# over the logic, and carries supply only over the SRAMs.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 10.0 -pitch 80.0 -offset 20.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grids
# The SRAM supply pins run north-south on Metal4 (VDD! in the 39 um next to the pin edge,
# VDDARRAY! and VSS! over the rest). Metal5 straps every 15 um cross each of them and rise
# to the TopMetal1 straps of the core grid, which run on over the SRAMs.
define_pdn_grid -macro -name sram -cells {RM_IHPSG13_.*} -halo 4.0 -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 30.0 -offset 8.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
