# timing repair on the extracted layout, rerouting only the nets it touched
repair_routed_design [stage_path reports/eco_drc.rpt]
# The gated branches' clock trees took the lane past 58% utilization: the
# cells with slack to spare are sized down on the routed layout, keeping a
# setup margin of 0.1 ns against the extracted wires (the flow's setup read
# 0.24 ns below sign-off's in release 1.4).
recover_routed_area $recover_setup_margin [stage_path reports/recover_drc.rpt]
