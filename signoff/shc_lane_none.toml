[[macro]]
name = "shc_lane"
