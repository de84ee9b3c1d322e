# the ECO'd lane's views, written from its sign-off extraction at each corner
[[macro]]
name = "shc_lane"
lef = "build/eco/handoff/shc_lane/shc_lane.lef"
gds = "build/eco/pnr/shc_lane/final.gds"
report = "build/signoff/shc_lane_eco/report.json"
lib = { slow = "build/eco/handoff/shc_lane/shc_lane_slow.lib", typical = "build/eco/handoff/shc_lane/shc_lane_typ.lib", fast = "build/eco/handoff/shc_lane/shc_lane_fast.lib" }
