kind = "block"
kit = "ihp-sg13g2"
cells = 32000

[timing]
max_delay_ns = 6.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "lane_clk"
modes = ["func"]
period_ns = 16.275
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# lane outline at RTL freeze: 2,260.80 x 438.48 um, from 56% utilization
[[goal]]
figure = "die_area_um2"
max = 991400
