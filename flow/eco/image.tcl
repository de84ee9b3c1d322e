source flow/lib/design.tcl
source flow/$::env(LEVEL)/setup.tcl

read_lefs
read_def [stage_path final.def]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Used spares and the other cells on the changed nets are highlighted, and
# the changed nets' wires shown alone, on a view of the region that holds
# them. Highlights need the GUI, so this runs in an offscreen one and ends
# with exit.
set record [open [stage_path reports/eco_fix.txt]]
set nets {}
set spares {}
foreach line [split [read $record] \n] {
  if {[llength $line] == 5} {
    lassign $line inst pin old arrow new
    lappend nets $new
    if {$old ne "(open)"} {
      lappend nets $old
    }
    if {[string match spare_* $inst]} {
      lappend spares $inst
    }
  }
}
close $record
set xs {}
set ys {}
# an error would leave the offscreen GUI waiting
if {[catch {
foreach name [lsort -unique $nets] {
  set net [$block findNet $name]
  gui::highlight_net $name 1
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
}
foreach name [lsort -unique $spares] {
  gui::highlight_inst $name 0
}
set margin [expr {15 * $dbu}]
set box [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
  [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
set area [lmap value $box {expr {double($value) / $dbu}}]
puts "changed region: $area um"
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
save_image -area $area -width 1000 [stage_path eco.png]
} message]} {
  puts "eco picture: $message"
  exit 1
}
exit
