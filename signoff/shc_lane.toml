include = ["signoff/shc_lane.limits.toml", "signoff/shc_lane.common.toml"]
design = "designs/shc_lane.json"

# the netlists and layouts judged: another release's with -D synth=FOLDER -D pnr=FOLDER
[vars]
pnr = "build/pnr"
synth = "build/synth"

[files]
synth = "$synth/shc_lane/synth.v"
def = "$pnr/shc_lane/final.def"
gds = "$pnr/shc_lane/final.gds"

# the buffer read port at the lane's own pins, which the top's bench cannot see
[[extra_bench]]
top = "shc_lane_tb"
files = ["tb/lane/shc_lane_tb.sv"]
plusargs = ["+test=read_port"]

# an overflow decided by a slot's first symbol, a write before an order's activation slot and search peaks on a dwell's last hypotheses
[[extra_bench]]
top = "shc_lane_detail_tb"
files = ["tb/lane/shc_lane_detail_tb.sv"]
plusargs = ["+test=edges"]


# Release 1.3's outline, core rows, pins and pin order, which a new base layer
# keeps (pins and order as release 1.1 gave them); flow/shc_lane/outline_1_3.def
# was written by scripts/frozen_def.py from release 1.3's routed DEF.
[frozen]
start = "flow/shc_lane/outline_1_3.def"
keep = ["pins", "pin_order", "outline"]
reason = "outline, core, pins and pin order of release 1.3, which release 1.4 keeps"

# release 1.4: lane power in the workload run, typical corner: 15% below release 1.3's 8.07 mW
[[goal]]
figure = "power_mw"
max = 6.86

# release 1.4: the clock and register classes no higher than release 1.3's (its sign-off figures,
# typical corner); the logic class may rise with a reason, which make power-classes checks
[[goal]]
figure = "clock_power_mw"
max = 1.9392

[[goal]]
figure = "sequential_power_mw"
max = 4.4775

