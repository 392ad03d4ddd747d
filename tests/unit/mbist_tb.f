rtl/clock_gate.sv
rtl/sram_256x32.sv
rtl/sram_512x32.sv
rtl/sram_2p_512x16.sv
rtl/mbist_controller.sv
tests/unit/mbist_tb.sv
