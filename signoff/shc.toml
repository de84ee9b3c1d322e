include = ["signoff/shc.limits.toml", "signoff/shc.common.toml", "signoff/shc_lane_$lane_views.toml"]
design = "design.json"

# the lane's views from its layout ("placed"), from its sign-off extraction ("handoff", as make signoff
# judges the top), or its RTL's ports alone for an early run before it has any ("none")
[vars]
lane_views = "placed"
pnr = "build/pnr"
synth = "build/synth"
handoff = "build/handoff"
lane_run = "build/signoff/shc_lane"

[files]
synth = "$synth/shc/synth.v"
def = "$pnr/shc/final.def"
gds = "$pnr/shc/final.gds"


# Release 1.3's outline, core rows, pins and pin order, which a new base layer
# keeps (pins and order as release 1.1 gave them); flow/shc/outline_1_3.def
# was written by scripts/frozen_def.py from release 1.3's routed DEF.
[frozen]
start = "flow/shc/outline_1_3.def"
keep = ["pins", "pin_order", "outline"]
reason = "outline, core, pins and pin order of release 1.3, which release 1.4 keeps"

# release 1.4: block power in the workload run with the four lanes at the lane's own figure: 20% below release 1.3's 49.68 mW
[[goal]]
figure = "power_mw"
max = 39.7

# release 1.4: the clock and register classes no higher than release 1.3's (its sign-off figures,
# typical corner); the logic class may rise with a reason, which make power-classes checks
[[goal]]
figure = "clock_power_mw"
max = 4.8589

[[goal]]
figure = "sequential_power_mw"
max = 11.5432


# release 1.5's cases, on the same testbench beside its twelve runs
[[extra_bench]]
top = "shc_tb"
files = ["tb/case_params.sv", "tb/lane_source.sv", "tb/stream_monitor.sv", "tb/shc_tb.sv"]
plusargs = ["+test=nearest_start", "+test=nearest_restart", "+test=fanout_lane1", "+test=fanout_lane2",
            "+test=phase_loop"]
