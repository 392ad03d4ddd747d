rtl/clock_gate.sv
rtl/line_fitter.sv
tests/unit/fitter_tb.sv
