{
  "top": "truss_lse",
  "files": [
    "rtl/truss_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_cell.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_2p_512x16.sv",
    "rtl/feed_pipe.sv",
    "rtl/pix_fifo.sv",
    "rtl/frame_control.sv",
    "rtl/gauss5.sv",
    "rtl/sobel3.sv",
    "rtl/front_end.sv",
    "rtl/band_writer.sv",
    "rtl/band_buffer.sv",
    "rtl/anchor_fifo.sv",
    "rtl/anchor_scanner.sv",
    "rtl/bank_crossbar.sv",
    "rtl/walk_lane.sv",
    "rtl/line_fitter.sv",
    "rtl/walk_control.sv",
    "rtl/walk_engine.sv",
    "rtl/segment_output.sv",
    "rtl/mbist_controller.sv",
    "rtl/truss_lse.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 7.692, "target_ns": 7.692},
    {"port": "clk_pix", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_pix_n", "active": "low", "sync": false}],
  "bench": {
    "top": "truss_lse_tb",
    "files": ["tb/truss_lse_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=dense", "+test=virus", "+test=backpressure", "+test=configs", "+test=heights", "+test=headon", "+test=reset_core +then=reset_pix", "+test=reset_both", "+test=reset_fifo", "+test=reset_packet", "+test=reset_fifo_full", "+test=mbist"]
  },
  "spec": "doc/interface.rst",
  "model": "model/truss_model.py",
  "macros": ["RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_2P_512x16_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/truss_lse/setup.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "walk_rate_per_lane", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
