# Truss-LSE sign-off limits from the specification

kind = "block"
kit = "ihp-sg13g2"

# ceiling, twice the planned 105,000 cells
cells = 210000

# static drop per rail at the workload's power; 2% at 1.25 times that power
[limits]
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# pixel FIFO pointers and asynchronous resets
[timing]
max_delay_ns = 7.692

# clocks by mode
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = "clk_core"
modes = ["func", "mbist"]
period_ns = 7.692
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = "clk_pix"
modes = ["func", "mbist"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.23]

# port budgets by interface
[[timing.port]]
name = "*"
modes = ["func", "shift", "mbist"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "s_pix_*"
modes = ["func", "mbist"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "m_seg_*"
modes = ["func", "mbist"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "feed_*"
modes = ["func", "mbist"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 15

# outline at RTL freeze: 2,826.72 x 1,893.78 um, 3:2, 62% starting utilization,
# within the specification's 7 mm2
[[goal]]
figure = "die_area_um2"
max = 5353200

# walk throughput on the dense-texture frame, at least LANES/8 edge pixels a cycle
[[goal]]
figure = "walk_rate_per_lane"
value = "bench_walk_rate * 8 / bench_lanes"
min = 1.0
