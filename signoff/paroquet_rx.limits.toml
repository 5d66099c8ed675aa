kind = "block"
kit = "ihp-sg13g2"
cells = 96000

[limits]
ir_drop_pct = 2.4

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.692
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.23]

[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.1]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 40

[[goal]]
figure = "burst_budget_margin_cycles"
value = "7 * 4096 / bench_lanes + 1200 - bench_burst_cycles"
min = 0

# Outline fixed at RTL freeze: die 4993.92 x 1266.30 um, 4:1, from the
# frozen synthesis at the starting utilization of 57%.
[[goal]]
figure = "die_area_um2"
max = 6323801
