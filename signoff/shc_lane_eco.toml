# Release 1.1: the lane after the lock detector's functional ECO of release
# 1.0 (eco/), judged with the same locked limits as release 1.0; the design
# description points at the patched copy that make eco-src writes
include = "signoff/shc_lane.limits.toml"
design = "build/eco/shc_lane_eco.json"

[files]
synth = "build/eco/synth/shc_lane/synth.v"
def = "build/eco/pnr/shc_lane/final.def"
gds = "build/eco/pnr/shc_lane/final.gds"

# the released lane, copied by make before the ECO
[frozen]
start = "build/eco/start/shc_lane.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = [
  "u_lane_cfg.lock_mode$_DFFE_PP0P_",
  "u_tracker.pair_acc[0]$_DFFE_PP0P_",
  "u_tracker.pair_acc[1]$_DFFE_PP0P_",
  "u_tracker.pair_acc[2]$_DFFE_PP0P_",
  "u_tracker.pair_acc[3]$_DFFE_PP0P_",
  "u_tracker.pair_acc[4]$_DFFE_PP0P_",
  "u_tracker.pair_acc[5]$_DFFE_PP0P_",
  "u_tracker.pair_acc[6]$_DFFE_PP0P_",
  "u_tracker.pair_acc[7]$_DFFE_PP0P_",
  "u_tracker.pair_acc[8]$_DFFE_PP0P_",
  "u_tracker.pair_acc[9]$_DFFE_PP0P_",
  "u_tracker.pair_acc[10]$_DFFE_PP0P_",
  "u_tracker.pair_acc[11]$_DFFE_PP0P_",
  "u_tracker.pair_acc[12]$_DFFE_PP0P_",
  "u_tracker.pair_acc[13]$_DFFE_PP0P_",
  "u_tracker.pair_acc[14]$_DFFE_PP0P_",
  "u_tracker.pair_acc[15]$_DFFE_PP0P_",
  "u_tracker.pair_acc[16]$_DFFE_PP0P_",
  "u_tracker.pair_acc[17]$_DFFE_PP0P_",
  "u_tracker.pair_acc[18]$_DFFE_PP0P_",
  "u_tracker.pair_count[0]$_DFFE_PP0P_",
  "u_tracker.pair_count[1]$_DFFE_PP0P_",
  "u_tracker.pair_count[2]$_DFFE_PP0P_",
  "u_tracker.pair_count[3]$_DFFE_PP0P_",
  "u_tracker.single_acc[0]$_DFFE_PP0P_",
  "u_tracker.single_acc[1]$_DFFE_PP0P_",
  "u_tracker.single_acc[2]$_DFFE_PP0P_",
  "u_tracker.single_acc[3]$_DFFE_PP0P_",
  "u_tracker.single_acc[4]$_DFFE_PP0P_",
  "u_tracker.single_acc[5]$_DFFE_PP0P_",
  "u_tracker.single_acc[6]$_DFFE_PP0P_",
  "u_tracker.single_acc[7]$_DFFE_PP0P_",
  "u_tracker.single_acc[8]$_DFFE_PP0P_",
  "u_tracker.single_acc[9]$_DFFE_PP0P_",
  "u_tracker.single_acc[10]$_DFFE_PP0P_",
  "u_tracker.single_acc[11]$_DFFE_PP0P_",
  "u_tracker.single_acc[12]$_DFFE_PP0P_",
  "u_tracker.single_acc[13]$_DFFE_PP0P_",
  "u_tracker.single_acc[14]$_DFFE_PP0P_",
  "u_tracker.single_acc[15]$_DFFE_PP0P_",
  "u_tracker.single_acc[16]$_DFFE_PP0P_",
  "u_tracker.single_acc[17]$_DFFE_PP0P_",
  "u_tracker.single_acc[18]$_DFFE_PP0P_",
  "u_tracker.weak_windows[0]$_DFFE_PP0P_",
  "u_tracker.weak_windows[1]$_DFFE_PP0P_",
]
reason = "the coherence test's registers in the tracker and lock_mode in lane_cfg are new flops, each hung on a leaf of the released lane clock tree"

# The patched netlist has about 800 cells more than release 1.0's, 45 of
# them flops, and repair adds its buffers to that.
[[goal]]
figure = "cells_added"
max = 1000

# the cones that the new netlist replaces
[[goal]]
figure = "cells_removed"
max = 50

# released cells stay locked in their places, but for one that repair
# resizes, which the legalizer may then move by a row or a few sites
[[goal]]
figure = "cells_moved"
max = 5

[[goal]]
figure = "cells_resized"
max = 50

# the nets of new and changed cells, about two a cell
[[goal]]
figure = "nets_rerouted"
max = 2000

# the buffer read port at the lane's own pins, which the top's bench cannot see
[[extra_bench]]
top = "shc_lane_tb"
files = ["build/eco/src/tb/lane/shc_lane_tb.sv"]
plusargs = ["+test=read_port"]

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
