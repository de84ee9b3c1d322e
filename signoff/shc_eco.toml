# Release 1.3: the top after the metal-only fix of release 1.2 (eco/), with
# the lane's views written from the fixed lane's own sign-off extraction
include = ["signoff/shc.limits.toml", "signoff/shc.common.toml", "signoff/shc_lane_eco_handoff.toml"]
design = "build/eco/$eco_design.json"

# the patched copy, or for make eco-on-1.2 the patched bench on release 1.2's RTL
[vars]
eco_design = "shc_eco"

[files]
synth = "build/eco/synth/shc/synth.v"
def = "build/eco/pnr/shc/final.def"
gds = "build/eco/pnr/shc/final.gds"

# release 1.2's routed top, copied by make before the fix
[frozen]
start = "build/eco/start/shc.def"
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
