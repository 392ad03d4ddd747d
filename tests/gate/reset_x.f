tests/gate/reset_x_tb.sv
tests/gate/sram_x_monitor.sv
