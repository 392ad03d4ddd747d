# The kit's extra DRC rules on the release 1.4 layout, in a run of their own
# (signoff run signoff/truss_lse_input_reset_extra_rules.toml --only drc): they take over an hour
# on one core at this die size, so the whole sign-off leaves them out.
include = ["signoff/truss_lse.limits.toml"]
design = "build/eco/input_reset/design.json"
patience = 3

[files]
synth = "build/eco/input_reset/synth_edit/truss_lse.v"
def = "build/eco/input_reset/flow/10_eco.def"
gds = "build/eco/input_reset/flow/10_eco.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[decks]
extra_rules = true
