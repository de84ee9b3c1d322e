source flow/lib/design.tcl
source flow/$::env(LEVEL)/setup.tcl

foreach lef $lef_files {
  read_lef $lef
}
read_def [stage_path 4_place.def]
save_image -width 1200 [stage_path place.png]
