# the top with the light case (the pilot alone at SF 256) as its power run, each lane at its own light run
include = ["signoff/shc.toml"]

[power]
workload = "+test=$light_case"

[vars]
light_case = "light"
