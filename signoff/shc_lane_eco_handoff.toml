# the fixed lane's timing views written from its sign-off extraction at each corner, by make eco-handoff-lane
[[macro]]
name = "shc_lane"
lef = "build/eco/handoff/shc_lane/shc_lane.lef"
gds = "build/eco/pnr/shc_lane/final.gds"
lib = { slow = "build/eco/handoff/shc_lane/shc_lane_slow.lib", typical = "build/eco/handoff/shc_lane/shc_lane_typ.lib", fast = "build/eco/handoff/shc_lane/shc_lane_fast.lib" }
