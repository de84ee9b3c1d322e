# the lane with the light case (the pilot alone at SF 256) as its power run
include = ["signoff/shc_lane.toml"]

[power]
workload = "+test=$light_case"

[vars]
light_case = "light"
