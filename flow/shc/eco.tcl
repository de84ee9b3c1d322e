# timing repair on the extracted layout, rerouting only the nets it touched
repair_routed_design [stage_path reports/eco_drc.rpt]
# The top's new base layer of release 1.5 came out near 58.5% utilization:
# the cells with slack to spare are sized down on the routed layout, keeping
# a setup margin against the extracted wires.
recover_routed_area $recover_setup_margin [stage_path reports/recover_drc.rpt]
