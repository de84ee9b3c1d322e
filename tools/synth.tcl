# gatesyn tools/synth.tcl LEVEL FILE_LIST OUT_DIR
lassign $argv level file_list out_dir
file mkdir $out_dir
set_thread_count 4

# libraries: kit cells at the slow corner first, since the first file sets the units, then the macros
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib

# without the technology LEF the library's wire load model is taken, which overstates a block this size
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef

set_dont_use -quiet {sg13g2_IOPad* sg13g2_Corner* sg13g2_Filler*}

# registers stay as written, with their own polarity, so that equivalence and the
# sign-off rtl check pair them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources
set files {}
set includes {}
set list_file [open $file_list]
foreach line [split [read $list_file] \n] {
    set line [string trim [regsub {(//|#).*$} $line {}]]
    if {$line eq ""} continue
    if {[string match +incdir+* $line]} {
        lappend includes {*}[lrange [split $line +] 2 end]
    } else {
        lappend files $line
    }
}
close $list_file
set options [list -top $level]
foreach folder $includes {
    lappend options -include $folder
}
if {$level eq "shc"} {
    lappend options -blackbox shc_lane
}
read_rtl {*}$options $files

if {$level eq "shc"} {
    set_reset_inputs {core_rst_n lane0_rst_n lane1_rst_n lane2_rst_n lane3_rst_n}
} else {
    set_reset_inputs {lane_rst_n core_rst_n}
}

# constraints of the functional mode, with the test pins held
set test_pins held
read_sdc -read_dir /opt/signoff constraints/${level}_func.sdc

# instantiated clock gates stay, also where their enable is constant
set gates [get_cells -hierarchical -quiet -filter {ref_name =~ sg13g2_*lgcp_*}]
if {[llength $gates]} {
    set_dont_touch $gates
}

synthesize -stages $out_dir/stages
write_netlist $out_dir/synth.v
write_register_record $out_dir/registers.tsv

# reports
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cell_usage.rpt
report_checks -path_count 20 > $out_dir/paths.rpt

# cell counts, macros and black boxes apart
set cells [get_cells -filter {is_macro == false} *]
set macros [get_cells -filter {is_macro == true} *]
set buffers [get_cells -filter {is_buffer == true} *]
set inverters [get_cells -filter {is_inverter == true} *]
set flops {}
foreach cell [all_registers -cells -edge_triggered] {
    if {![get_property $cell is_macro]} {
        lappend flops $cell
    }
}
set cell_area 0.0
foreach cell $cells {
    set cell_area [expr {$cell_area + [get_property $cell area]}]
}
set macro_area 0.0
foreach cell $macros {
    set area [get_property $cell area]
    if {$area ne ""} {
        set macro_area [expr {$macro_area + $area}]
    }
}
set counts [open $out_dir/counts.txt w]
puts $counts [format "%-16s %s" level $level]
puts $counts [format "%-16s %d" cells [llength $cells]]
puts $counts [format "%-16s %d" buffers [llength $buffers]]
puts $counts [format "%-16s %d" inverters [llength $inverters]]
puts $counts [format "%-16s %d" flops [llength $flops]]
puts $counts [format "%-16s %.1f" cell_area_um2 $cell_area]
puts $counts [format "%-16s %d" macros [llength $macros]]
puts $counts [format "%-16s %.1f" macro_area_um2 $macro_area]
close $counts
