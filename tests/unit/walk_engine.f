rtl/truss_pkg.sv
rtl/clock_gate.sv
rtl/sram_2p_512x16.sv
rtl/walk_control.sv
rtl/bank_crossbar.sv
rtl/walk_lane.sv
rtl/anchor_scanner.sv
rtl/anchor_fifo.sv
rtl/line_fitter.sv
rtl/walk_engine.sv
tests/unit/walk_engine_tb.sv
