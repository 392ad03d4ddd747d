rtl/truss_pkg.sv
rtl/sram_512x32.sv
rtl/band_writer.sv
rtl/band_buffer.sv
tests/unit/band_buffer_tb.sv
