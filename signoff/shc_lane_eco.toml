# Release 1.3: the lane after the metal-only fix of release 1.2 (eco/),
# judged with the same locked limits; the design description points at the
# patched copy that make eco-src writes
include = ["signoff/shc_lane.limits.toml", "signoff/shc_lane.common.toml"]
design = "build/eco/shc_lane_eco.json"

[files]
synth = "build/eco/synth/shc_lane/synth.v"
def = "build/eco/pnr/shc_lane/final.def"
gds = "build/eco/pnr/shc_lane/final.gds"

[[extra_bench]]
top = "shc_lane_tb"
files = ["build/eco/src/tb/lane/shc_lane_tb.sv"]
plusargs = ["+test=read_port"]

# release 1.2's routed lane, copied by make before the fix
[frozen]
start = "build/eco/start/shc_lane.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "a metal-only revision: release 1.2's cells in their places, with its ports, pins, outline and clock tree"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
