source flow/lib/design.tcl
source flow/eco/lib.tcl
source flow/$::env(LEVEL)/setup.tcl

read_lefs
read_def [stage_path final.def]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# New cells are highlighted, on a view of the region that holds the middle
# nine tenths of them, with cells alone. Highlights need the GUI, so this
# runs in an offscreen one and ends with exit.
set released [read_records [stage_path released_cells.txt]]
set xs {}
set ys {}
foreach inst [$block getInsts] {
  if {![dict exists $released [$inst getName]] && ![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    gui::highlight_inst [$inst getName] 0
    lassign [inst_center $inst] x y
    lappend xs $x
    lappend ys $y
  }
}
set xs [lsort -integer $xs]
set ys [lsort -integer $ys]
set low [expr {[llength $xs] / 20}]
set high [expr {[llength $xs] - 1 - $low}]
set margin [expr {20 * $dbu}]
set core [$block getCoreArea]
set box [list [expr {max([$core xMin], [lindex $xs $low] - $margin)}] [expr {max([$core yMin], [lindex $ys $low] - $margin)}] \
  [expr {min([$core xMax], [lindex $xs $high] + $margin)}] [expr {min([$core yMax], [lindex $ys $high] + $margin)}]]
set area [lmap value $box {expr {double($value) / $dbu}}]
puts "changed region: $area um"
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
save_image -area $area -width 800 [stage_path eco.png]
exit
