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

# Memory BIST on one stuck cell in each macro type; the test-only models stand in for the kit's
[[extra_bench]]
top = "truss_lse_mbist_tb"
files = ["tests/unit/sram_stuck_models.sv", "tests/unit/truss_lse_mbist_tb.sv"]
plusargs = ["+test=good", "+stuck=g_bank[11]. +stuck_word=511 +stuck_bit=17 +stuck_value=0", "+stuck=g_smooth[1]. +stuck_word=255 +stuck_bit=2 +stuck_value=1", "+stuck=u_anchor_fifo. +stuck_word=300 +stuck_bit=9 +stuck_value=1"]

# A frame whose anchors fill the anchor queue to its 512 limit at six lanes, with and without freezes
[[extra_bench]]
top = "truss_lse_queue_tb"
files = ["tests/unit/truss_lse_queue_tb.sv"]
plusargs = ["+test=ready", "+test=pressure"]
