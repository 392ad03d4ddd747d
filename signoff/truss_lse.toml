include = ["signoff/truss_lse.limits.toml", "signoff/coverage.toml"]
design = "design.json"

# The flat block is large for the machine, so every tool gets three times its usual time.
patience = 3

# The layout to judge; -D layout=build/flow/3_place.def checks the placed design in between,
# and -D final=FOLDER/6_final judges a copy of a finished run while the flow goes on.
[vars]
final = "build/flow/6_final"
layout = "$final.def"

[files]
synth = "build/synth/truss_lse.v"
def = "$layout"
gds = "$final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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

# The pixel FIFO's pointers, storage and synchronizers are reset only while both domains are,
# so their reset is released by whichever domain leaves reset first.
[[crossing]]
scheme = "other"
from = ["u_rst_core.stage2", "u_rst_pix.stage2"]
to = ["u_pix_fifo.*"]
reason = "the release reaches the other domain's FIFO registers while they hold their reset values and their inputs hold the same values, since neither pointer can move until the core gives the go through its own synchronizer, so a late release there changes no register"

# Power and IR drop on the power-virus run, between its first beat and its trailer
[power]
workload = "test=virus"
mode = "func"
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"

# The main IHP rules run on every pass. The extra rules take over an hour at this die size and
# run on one core, so they are left out, as a release run of a block over 10,000 cells does.
[decks]
extra_rules = false
