source flow/lib/design.tcl
source flow/$::env(LEVEL)/setup.tcl

read_lefs
read_def [stage_path $::env(STAGE).def]
save_image -width 800 [stage_path [expr {$::env(STAGE) eq "final" ? "route" : "place"}].png]
