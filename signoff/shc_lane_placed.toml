[[macro]]
name = "shc_lane"
lef = "build/pnr/shc_lane/shc_lane.lef"
gds = "build/pnr/shc_lane/final.gds"
lib = { slow = "build/pnr/shc_lane/shc_lane_slow.lib", typical = "build/pnr/shc_lane/shc_lane_typ.lib", fast = "build/pnr/shc_lane/shc_lane_fast.lib" }
