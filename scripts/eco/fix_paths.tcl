source flow/lib/design.tcl
source flow/lib/checks.tcl
source flow/lib/route.tcl
source flow/$::env(LEVEL)/setup.tcl
source flow/eco/$::env(LEVEL).tcl

# setup and hold through each used spare's output, at both corners on the
# level's own extraction after the fix
set clock_tree_built 1
load_stage final
read_stage_parasitics final
foreach inst [dict keys $fix_spares] {
  foreach delay {max min} {
    set paths [find_timing_paths -through [get_pins $inst/Y] -path_delay $delay -group_path_count 1]
    foreach path $paths {
      puts [format "fix path %-20s %s slack %+.3f ns at %s" $inst [expr {$delay eq "max" ? "setup" : "hold"}] \
        [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
  }
}
