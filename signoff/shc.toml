include = ["signoff/shc.limits.toml", "signoff/shc.common.toml", "signoff/shc_lane_$lane_views.toml"]
design = "design.json"

# the lane's views from its layout ("placed"), from its sign-off extraction ("handoff", as make signoff
# judges the top), or its RTL's ports alone for an early run before it has any ("none")
[vars]
lane_views = "placed"

[files]
synth = "build/synth/shc/synth.v"
def = "build/pnr/shc/final.def"
gds = "build/pnr/shc/final.gds"


# Release 1.1's pins: the final layout keeps every pin's shape and the order
# on each edge of the pin table, which flow/lib/pin_def.py wrote from release
# 1.1's hand-off LEF.
[frozen]
start = "flow/shc/pins.def"
keep = ["pins", "pin_order"]
reason = "pins and their order as release 1.1 gave them to chip integration"
