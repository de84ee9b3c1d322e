# modes, macros, port budgets, crossings and scan of shc_lane, which every release's
# configuration of the level includes
[[mode]]
name = "func"
sdc = ["constraints/shc_lane_func.sdc"]
vars = { test_pins = "held" }

[[mode]]
name = "shift"
sdc = ["constraints/shc_lane_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# the top's SRAM, simulated only, since the lane is tested where it stands in the top's bench
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# the lane's share of the top's port budgets, derived beside the functional constraints
[[timing.port]]
name = "sample_*"
modes = ["func"]
input_ns = [-2.2, 7.5]

[[timing.port]]
name = "steer*"
modes = ["func"]
output_ns = [0.0, 9.4]

[[timing.port]]
name = "rd_en"
modes = ["func"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "rd_addr*"
modes = ["func"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "rd_data*"
modes = ["func"]
output_ns = [0.0, 3.0]

# crossing inputs count from their pins, and their bounds are set_max_delay
[[timing.port]]
name = "rd_gray*"
modes = ["func"]
input_ns = [0.0, 0.0]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.0]

[[timing.port]]
name = "*_rst_n"
modes = ["func"]
input_ns = [0.0, 0.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 4.0]

# rd_data faces the top's input register, not the tester; see the shift constraints
[[timing.port]]
name = "rd_data*"
modes = ["shift"]
output_ns = [0.2, 10.0]

# tester timing in shift mode
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [20.0, 20.0]
output_ns = [0.0, 10.0]

[[crossing]]
scheme = "synchroniser"
from = ["rd_gray"]
reason = "Gray read pointer from the top's buf_reader on core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["cfg_req"]
reason = "configuration request toggle from the top's core_clk"

[[crossing]]
scheme = "qualified"
from = ["cfg_we", "cfg_addr", "cfg_wdata"]
reason = "held by the top while the request toggle crosses, and taken only after it has been synchronised"

[[crossing]]
scheme = "reset"
from = ["lane_rst_n", "core_rst_n"]
modes = ["func"]
reason = "asserted asynchronously and synchronised in each domain, by a reset_sync or, for the interface hold, a sync_2ff on the AND of both resets"


[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"
