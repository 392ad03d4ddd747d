rtl/truss_pkg.sv
rtl/clock_gate.sv
rtl/reset_sync.sv
rtl/sync_cell.sv
rtl/sram_256x32.sv
rtl/sram_512x32.sv
rtl/sram_2p_512x16.sv
rtl/feed_pipe.sv
rtl/pix_fifo.sv
rtl/frame_control.sv
rtl/gauss5.sv
rtl/sobel3.sv
rtl/front_end.sv
rtl/band_writer.sv
rtl/band_buffer.sv
rtl/anchor_fifo.sv
rtl/anchor_scanner.sv
rtl/bank_crossbar.sv
rtl/walk_lane.sv
rtl/line_fitter.sv
rtl/walk_control.sv
rtl/walk_engine.sv
rtl/segment_output.sv
rtl/mbist_controller.sv
rtl/truss_lse.sv
tests/unit/truss_lse_queue_tb.sv
