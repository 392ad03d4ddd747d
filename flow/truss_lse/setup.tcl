# Design settings of truss_lse for the layout stages

set design_top truss_lse
set design_sdc constraints/func.sdc

# Kit views
set tech_lef $::env(TECH_LEF)
set std_lef $::env(STD_LEF)
set sram_lefs $::env(SRAM_LEFS)
set slow_libs [list $::env(STD_LIB_SLOW) {*}$::env(SRAM_LIBS_SLOW)]

# Cells
set site_name CoreSite
set tie_low_cell sg13g2_tielo
set buffer_cell sg13g2_buf_4
set scan_twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set clock_gate_cell sg13g2_slgcp_1
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1}

# Layers
set signal_layers Metal2-Metal5
set clock_layers Metal3-Metal5

# Scan
set core_scan_chains 15
set pix_scan_chain 15

# Fast corner, for hold repair after the clock tree
set fast_libs [list $::env(STD_LIB_FAST) {*}$::env(SRAM_LIBS_FAST)]
