kind = "block"
kit = "ihp-sg13g2"
cells = 28000

[timing]
max_delay_ns = 6.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "lane*_clk"
modes = ["func"]
period_ns = 16.275
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = "lane*_sample_*"
modes = ["func"]
input_ns = [0.5, 7.3]
against = "pin"

[[timing.port]]
name = "lane*_steer*"
modes = ["func"]
output_ns = [0.0, 6.5]
against = "pin"

[[timing.port]]
name = "cmd_*"
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = "rsp_*"
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = "axis_*"
modes = ["func"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[[goal]]
figure = "bench_combined_msym_s"
min = 7.67

# outline at RTL freeze: 2,715.93 x 1,810.62 um, 3:2, from 56% utilization
[[goal]]
figure = "die_area_um2"
max = 4918000
