# Release 1.4: the pixel input mended under resets, in metal alone on the routed 1.3.1 database
include = ["signoff/truss_lse.limits.toml", "signoff/truss_lse_input_reset.frozen.toml"]
design = "build/eco/input_reset/design.json"

# The flat block is large for the machine, so every tool gets three times its usual time.
patience = 3

# The layout to judge, and the run and window whose activity gives power. The default is the
# power virus; -D workload=test=mbist -D window_start=bist_group2_start_ns
# -D window_end=bist_group2_end_ns -D power_mode=mbist judges one BIST group instead, and
# -D "workload=+test=shift +period_ns=40" -D window_start=shift_0101_start_ns
# -D window_end=shift_0101_end_ns -D power_mode=shift one shift pattern.
[vars]
final = "build/eco/input_reset/flow/10_eco"
layout = "$final.def"
workload = "test=virus"
window_start = "virus_start_ns"
window_end = "virus_end_ns"
power_mode = "func"
# The equivalence checks take the release 1.2 synthesized netlist with the pixel FIFO's change
# drawn in gates (scripts/input_reset_edit.py), as the layout makes it with spare cells.
synth = "build/eco/input_reset/synth_edit/truss_lse.v"

[files]
synth = "$synth"
def = "$layout"
gds = "$final.gds"

# What the release 1.4 ECO keeps of the routed 1.3.1 layout, which make rebuilds from the 1.0
# scripts, both earlier ECOs and the spare stage. The exceptions are written by the ECO (included
# file above): the two spare flops that became the synchronizer u_run_sync, under both names.
[frozen]
start = "build/eco/spares/flow/9_spares.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the ECO is made in metal alone: the spare cells of one cluster take the pixel FIFO's new logic where they stand, its two spare flops keep their clock leaves and take the synchronizer's names, and only the nets whose pins change are routed again"

[[rebuilt]]
committed = "signoff/truss_lse_input_reset.frozen.toml"
built = "build/eco/input_reset/flow/frozen.toml"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco/input_reset/constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and chained by location after global placement, and scan_en also opens the clock gates"

[[allow]]
what = "constant_output"
names = ["m_seg_tdata[51]", "m_seg_tdata[52]", "m_seg_tdata[53]", "m_seg_tdata[54]", "m_seg_tdata[55]", "m_seg_tdata[56]", "m_seg_tdata[57]", "m_seg_tdata[58]", "m_seg_tdata[59]", "m_seg_tdata[60]", "m_seg_tdata[61]"]
reason = "bits 61:51 are 0 in both the segment word and the frame trailer (Truss-LSE interface specification, Output stream)"

# Resets in test modes
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_pix_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives every reset pin directly"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_pix_n"]
modes = ["func", "mbist"]
reason = "outside pins, asserted asynchronously and released through reset_sync in each domain"

# Pixel FIFO
[[crossing]]
scheme = "synchroniser"
from = ["u_pix_fifo.wr_gray", "u_pix_fifo.rd_gray", "u_pix_fifo.core_go", "u_pix_fifo.pix_stop"]
reason = "Gray pointers that step by one, and level handshakes held until seen"

[[crossing]]
scheme = "qualified"
from = ["u_pix_fifo.slots"]
reason = "FIFO words, read only once the synchronized write pointer shows them written"

# The pixel domain's synchronized reset, seen by the core as a level (release 1.4)
[[crossing]]
scheme = "synchroniser"
from = ["u_rst_pix.stage2"]
to = ["u_pix_fifo.u_run_sync.*"]
modes = ["func", "mbist"]
reason = "a level that changes only at a pixel reset's start and release, each held at least 16 clk_pix cycles, sampled by two clk_core flops that feed the drain and the go"

# The pixel FIFO's pointers, storage and synchronizers are reset only while both domains are,
# so their reset is released by whichever domain leaves reset first.
[[crossing]]
scheme = "other"
from = ["u_rst_core.stage2", "u_rst_pix.stage2"]
to = ["u_pix_fifo.*"]
reason = "the release reaches the other domain's FIFO registers while they hold their reset values and their inputs hold the same values, since neither pointer can move until the core gives the go through its own synchronizer, so a late release there changes no register"

# Power and IR drop on the chosen run and window
[power]
workload = "$workload"
mode = "$power_mode"
from_ns = "$window_start"
to_ns = "$window_end"

# Each BIST group's and each shift pattern's power at or below the power virus's, which is
# 82.964 mW on the release 1.4 layout (its closing run, runs/eco-input-reset.rst; 82.958 mW on
# release 1.3.1, whose spare cells drew no current but their flops' clock pins). The virus run
# itself meets it by its own figure.
[[goal]]
figure = "power_mw"
max = 82.97

# The main IHP rules run on every pass. The extra rules take over an hour at this die size and
# run on one core, so they run once, in a run of their own.
[decks]
extra_rules = false

# Coverage exclusion and extra benches, as for release 1.0, on the patched copy
[[coverage.exclude]]
module = "band_writer"
text = ["end else if (accept & half_start & half_end) begin"]
reason = "half_start needs an entry at x = 0 and half_end one at x = LINE_WIDTH - 1 = 639, so no single entry is both while truss_pkg fixes lines at 640 pixels"

# Packet runs longer than eight beats, and test mode, at the block's ports
[[extra_bench]]
top = "truss_lse_ports_tb"
files = ["build/eco/input_reset/tests/unit/truss_lse_ports_tb.sv"]
plusargs = ["+test=long_packet", "+test=test_mode"]

# Memory BIST on good memories and on a stuck cell in a macro of every group and of every type;
# the cells marked from_write fail only in the last reads of the checkerboard pattern, so they
# are seen in the group's last words, after the next group has started. Each stuck run then
# restarts BIST with a read fault in every other macro of its group.
[[extra_bench]]
top = "truss_lse_mbist_tb"
files = ["build/eco/input_reset/tests/unit/sram_stuck_models.sv", "build/eco/input_reset/tests/unit/truss_lse_mbist_tb.sv"]
plusargs = [
    "+test=good",
    "+stuck=g_bank[8]. +group=0 +stuck_word=510 +stuck_bit=9 +stuck_value=1 +stuck_from_write=10",
    "+stuck=g_bank[5]. +group=1 +stuck_word=300 +stuck_bit=30 +stuck_value=0",
    "+stuck=g_bank[14]. +group=2 +stuck_word=511 +stuck_bit=17 +stuck_value=0",
    "+stuck=g_bank[11]. +group=3 +stuck_word=511 +stuck_bit=17 +stuck_value=1 +stuck_from_write=10",
    "+stuck=g_raw[2]. +group=4 +stuck_word=255 +stuck_bit=2 +stuck_value=1",
    "+stuck=u_anchor_fifo. +group=4 +stuck_word=511 +stuck_bit=9 +stuck_value=1 +stuck_from_write=10",
]

# A frame whose anchors fill the anchor queue to its 512 limit at six lanes, with and without freezes
[[extra_bench]]
top = "truss_lse_queue_tb"
files = ["build/eco/input_reset/tests/unit/truss_lse_queue_tb.sv"]
plusargs = ["+test=ready", "+test=pressure"]

# Every SRAM memory enable held low while scan_en is high, seen at the 48 macro pins in stretches of
# a frame and of each BIST group. The bench's own macro models stay outside the flattened mutant.
[[extra_bench]]
top = "truss_lse_scan_hold_tb"
files = ["build/eco/input_reset/tests/unit/sram_hold_models.sv", "build/eco/input_reset/tests/unit/truss_lse_scan_hold_tb.sv"]

# Beats offered at every clk_pix edge across core resets at random phases and across BIST exits
# and an entry, with the beats accepted while rst_core_n is low counted and followed (release 1.4)
[[extra_bench]]
top = "truss_lse_input_reset_tb"
files = ["build/eco/input_reset/tests/unit/truss_lse_input_reset_tb.sv"]
plusargs = ["+test=all"]
