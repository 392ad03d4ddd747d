# Written by flow/truss_lse/input_reset_final.tcl, the release 1.4 ECO: the two spare flops that
# became the pixel FIFO's synchronizer u_run_sync, under both names. make input-frozen copies it.
[frozen]
except = [
    # spare flop spare_66_sdfrbpq_1, now u_pix_fifo.u_run_sync.stage1$_DFF_PN0_, on the clk_core leaf net clknet_leaf_1139_clk_core_trunk031165
    "spare_66_sdfrbpq_1",
    "u_pix_fifo.u_run_sync.stage1$_DFF_PN0_",
    # spare flop spare_66_sdfrbpq_2, now u_pix_fifo.u_run_sync.stage2$_DFF_PN0_, on the clk_core leaf net clknet_leaf_1140_clk_core_trunk031165
    "spare_66_sdfrbpq_2",
    "u_pix_fifo.u_run_sync.stage2$_DFF_PN0_",
]
