rtl/truss_pkg.sv
rtl/sync_cell.sv
rtl/reset_sync.sv
rtl/pix_fifo.sv
rtl/frame_control.sv
tests/unit/input_tb.sv
