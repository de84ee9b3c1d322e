# modes, macros, port budgets, crossings and scan of shc, which every release's
# configuration of the level includes
[[mode]]
name = "func"
sdc = ["constraints/shc_func.sdc"]
vars = { test_pins = "held" }

[[mode]]
name = "shift"
sdc = ["constraints/shc_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# resets count from their pins, and their bound is a set_max_delay
[[timing.port]]
name = "*_rst_n"
modes = ["func"]
input_ns = [0.0, 0.0]

# scan outputs in the functional mode
[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "lane*_scan_out*"
modes = ["func"]
output_ns = [0.0, 3.5]

# tester timing in shift mode
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [20.0, 20.0]
output_ns = [0.0, 10.0]

[[crossing]]
scheme = "synchroniser"
from = ["u_lane*.wr_gray"]
reason = "Gray write pointer of each lane into its buf_reader on core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane*.cfg_ack"]
reason = "configuration acknowledge toggle of each lane"

[[crossing]]
scheme = "qualified"
from = ["u_lane*.cfg_rdata"]
reason = "read data held by the lane from before the acknowledge toggle until the next request"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane*.locked"]
reason = "lock state of each lane, a level"

[[crossing]]
scheme = "other"
from = ["*"]
to = ["u_lane*.rd_gray", "u_lane*.cfg_req", "u_lane*.cfg_we", "u_lane*.cfg_addr", "u_lane*.cfg_wdata", "u_lane*.core_rst_n", "u_lane*.lane_rst_n"]
reason = "read pointer, request toggle with its held data, and resets into a lane, whose own run verifies the synchronisers behind these pins"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "lane0_rst_n", "lane1_rst_n", "lane2_rst_n", "lane3_rst_n"]
modes = ["func"]
reason = "asserted asynchronously and synchronised in each domain, each lane interface on the AND of both resets"


[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*", "lane*_scan_in*", "lane*_scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"
