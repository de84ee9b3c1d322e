# timing repair on the extracted layout, rerouting only the nets it touched
repair_routed_design [stage_path reports/eco_drc.rpt]
