rtl/truss_pkg.sv
rtl/clock_gate.sv
rtl/sram_256x32.sv
rtl/gauss5.sv
rtl/sobel3.sv
rtl/front_end.sv
tests/unit/front_end_tb.sv
