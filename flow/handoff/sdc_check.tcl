source flow/lib/design.tcl
source flow/$::env(LEVEL)/setup.tcl
source flow/handoff/constraints.tcl
set_thread_count $::env(THREADS)

set out_dir $::env(OUT_DIR)
set work_dir $::env(WORK_DIR)
set mode $::env(MODE)
set sdc $out_dir/${design}_$mode.sdc
if {[llength $block_views] > 0} {
  set block_views [list $::env(LANE_OUT_DIR)/shc_lane]
}

# the hand-off views alone, and no procedure that the project's constraints call
foreach command {at_mean_arrival mean_clock_arrival} {
  if {[info commands $command] ne ""} {
    error "$command is defined before the constraints are read"
  }
}
# nothing may lean on a script of the project or of the sign-off installation
set channel [open $sdc]
set text [read $channel]
close $channel
foreach line [split $text \n] {
  if {[regexp {^\s*source\s} $line] || [regexp {/opt/|constraints/|flow/} $line]} {
    error "$sdc reads another file: $line"
  }
}

read_libraries {slow}
read_verilog $out_dir/$design.v
link_design $design
read_spef $out_dir/${design}_slow.spef
set warnings [read_constraints_warnings $sdc]
set known [file_lines $work_dir/${design}_${mode}_project_warnings.txt]
set new_warnings 0
foreach warning $warnings {
  if {$warning ni $known} {
    puts "new warning: $warning"
    incr new_warnings
  }
}
if {$new_warnings > 0} {
  error "$sdc: $new_warnings warnings that the project's constraints did not give"
}

write_sdc -no_timestamp -digits 6 $work_dir/${design}_${mode}_reread.sdc
write_constraint_summary $work_dir/${design}_${mode}_reread.txt

# the same clocks, and every port with the same slack, as in the session that read the project's constraints
set project [file_lines $work_dir/${design}_${mode}_project.txt]
set reread [file_lines $work_dir/${design}_${mode}_reread.txt]
set differences 0
foreach line $project {
  if {$line ni $reread} {
    puts "differs, project constraints: $line"
    incr differences
  }
}
foreach line $reread {
  if {$line ni $project} {
    puts "differs, hand-off constraints: $line"
    incr differences
  }
}
if {$differences > 0} {
  error "$sdc: $differences clocks or ports differ from the project's constraints"
}
puts "$sdc: [llength $reread] clocks and ports as in the project's constraints"
