# the lane's timing views written from its sign-off extraction at each corner, by make handoff-shc_lane
[[macro]]
name = "shc_lane"
lef = "$handoff/shc_lane/shc_lane.lef"
gds = "$pnr/shc_lane/final.gds"
report = "$lane_run/report.json"
lib = { slow = "$handoff/shc_lane/shc_lane_slow.lib", typical = "$handoff/shc_lane/shc_lane_typ.lib", fast = "$handoff/shc_lane/shc_lane_fast.lib" }
