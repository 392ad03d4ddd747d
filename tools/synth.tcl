# Synthesis of truss_lse (gatesyn script; settings come from tools.mk through the environment)

set out $::env(SYNTH_OUT)
file mkdir $out
set_thread_count $::env(SYNTH_THREADS)

# Libraries
# The standard cells come first, since the first Liberty file sets the units.
read_liberty $::env(STD_LIB_SLOW)
foreach lib $::env(SRAM_LIBS_SLOW) {
    read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
read_lef -library $::env(STD_LEF)
foreach lef $::env(SRAM_LEFS) {
    read_lef -library $lef
}

# Cells kept out of the netlist
# Plain flops are swapped for their scan twins after the floorplan, so synthesis must not pick
# the scan flops itself. Inferred clock gates use sg13g2_slgcp_1 so that scan_en can reach them,
# and that gate counts as barred until it is freed here.
set_dont_use {sg13g2_sdfrbp_* sg13g2_sdfrbpq_* sg13g2_lgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_dlygate* sg13g2_decap_* sg13g2_fill_*}
unset_dont_use sg13g2_slgcp_1

# Registers
# Registers stay as written and hold their own value, so that the netlist pairs with the RTL
# register by register in the sign-off proofs.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_core_n rst_pix_n}

# Clock gating
set_clock_gating -cells sg13g2_slgcp_1

# Sources
set defines {}
foreach define $::env(SYNTH_DEFINES) {
    lappend defines -define $define
}
read_rtl -top $::env(SYNTH_TOP) {*}$defines $::env(SYNTH_FILES)

# Constraints
read_sdc -read_dir /opt/signoff -read_dir constraints $::env(SYNTH_SDC)

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/hints

# Results
write_netlist $out/truss_lse.v
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_checks -path_count 20 > $out/paths.rpt
write_register_record $out/registers.tsv

# Stages and hints for the equivalence proof, which finds no answer without them
write_hints $out/hints
