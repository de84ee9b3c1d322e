# Netlist and parasitics of a placed level for the flat timing run, estimated
# from the placement of a stage's DEF. This runs in OpenROAD, because the
# layout tool writes the capacitances of its estimated SPEF a million times
# too large.
source flow/lib/design.tcl
source flow/$::env(LEVEL)/setup.tcl

read_lefs
read_libraries {slow}
read_def [stage_path $::env(STAGE).def]
set_corner_rc

set out $::env(OUT_DIR)/$::env(STAGE)
file mkdir $::env(OUT_DIR)
estimate_parasitics -placement -spef_file $out.spef
write_verilog $out.v
