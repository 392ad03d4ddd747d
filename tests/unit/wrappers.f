rtl/reset_sync.sv
rtl/sync_cell.sv
rtl/clock_gate.sv
rtl/feed_pipe.sv
rtl/sram_2p_512x16.sv
tests/unit/wrappers_tb.sv
