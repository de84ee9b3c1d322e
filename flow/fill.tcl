source flow/lib/design.tcl
source flow/lib/checks.tcl
source flow/$::env(LEVEL)/setup.tcl
set_thread_count $::env(THREADS)

# fill cells only: the kit's decap cells break its Metal1 spacing rule
read_db [stage_path 8_shift.odb]
filler_placement $fill_cells
global_connect
check_placement
check_supply_pins
save_stage 9_fill
