rtl/truss_pkg.sv
rtl/segment_output.sv
tests/unit/segment_output_tb.sv
