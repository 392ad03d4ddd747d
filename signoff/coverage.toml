# Coverage exclusions and extra benches

[[coverage.exclude]]
module = "band_writer"
text = ["end else if (accept & half_start & half_end) begin"]
reason = "half_start needs an entry at x = 0 and half_end one at x = LINE_WIDTH - 1 = 639, so no single entry is both while truss_pkg fixes lines at 640 pixels"

# Packet runs longer than eight beats, and test mode, at the block's ports
[[extra_bench]]
top = "truss_lse_ports_tb"
files = ["tests/unit/truss_lse_ports_tb.sv"]
plusargs = ["+test=long_packet", "+test=test_mode"]
