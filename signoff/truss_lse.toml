include = "signoff/truss_lse.limits.toml"
design = "design.json"

# The flat block is large for the machine, so every tool gets three times its usual time.
patience = 3

[files]
synth = "build/synth/truss_lse.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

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
