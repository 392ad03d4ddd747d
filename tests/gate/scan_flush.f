tests/gate/scan_flush_tb.sv
