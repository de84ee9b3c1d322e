# new flops join leaves of the built tree and scan enable nets within this
# distance of their own place (um), under the kit's fanout limit of 8
set join_reach 120.0
set scan_enable_fanout 8

# routed repair and antenna rounds at most
set eco_repair_rounds 3
