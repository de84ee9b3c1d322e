source flow/lib/design.tcl
source flow/lib/checks.tcl
source flow/lib/timing.tcl
source flow/lib/route.tcl
source flow/$::env(LEVEL)/setup.tcl
set_thread_count $::env(THREADS)

set clock_tree_built 1
load_stage 9_fill
write_db [stage_path final.odb]
write_def [stage_path final.def]
write_verilog -remove_cells $fill_cells [stage_path final.v]

extract_stage_parasitics final
save_report final_area.rpt report_design_area
check_antennas -report_file [stage_path reports/final_antennas.rpt]
report_design_rules [stage_path reports/final_rules.rpt]
report_stage_timing [stage_path reports/final_timing.rpt]
