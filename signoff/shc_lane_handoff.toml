# the lane's timing views written from its sign-off extraction at each corner, by make handoff-shc_lane
[[macro]]
name = "shc_lane"
lef = "build/handoff/shc_lane/shc_lane.lef"
gds = "build/pnr/shc_lane/final.gds"
lib = { slow = "build/handoff/shc_lane/shc_lane_slow.lib", typical = "build/handoff/shc_lane/shc_lane_typ.lib", fast = "build/handoff/shc_lane/shc_lane_fast.lib" }
