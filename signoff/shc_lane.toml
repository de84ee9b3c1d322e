include = ["signoff/shc_lane.limits.toml", "signoff/shc_lane.common.toml"]
design = "designs/shc_lane.json"

[files]
synth = "build/synth/shc_lane/synth.v"
def = "build/pnr/shc_lane/final.def"
gds = "build/pnr/shc_lane/final.gds"

# the buffer read port at the lane's own pins, which the top's bench cannot see
[[extra_bench]]
top = "shc_lane_tb"
files = ["tb/lane/shc_lane_tb.sv"]
plusargs = ["+test=read_port"]


# Release 1.1's pins: the final layout keeps every pin's shape and the order
# on each edge of the pin table, which flow/lib/pin_def.py wrote from release
# 1.1's hand-off LEF.
[frozen]
start = "flow/shc_lane/pins.def"
keep = ["pins", "pin_order"]
reason = "pins and their order as release 1.1 gave them to chip integration"
