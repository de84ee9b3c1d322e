source flow/lib/design.tcl
source flow/lib/checks.tcl
source flow/lib/scan.tcl
source flow/eco/lib.tcl
source flow/$::env(LEVEL)/setup.tcl
source flow/eco/$::env(LEVEL).tcl
source $::env(ECO_HOOKS)
set_thread_count $::env(THREADS)

set clock_tree_built 1
read_libraries
read_db $::env(START_ODB)
read_timing_setup
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# the released layout without its fill
remove_fillers
set released [cell_records]
write_records [stage_path released_cells.txt] $released
set pins_before [net_pins]
set places_before [cell_places]
set chains [read_chains [stage_path scan_chains.txt]]

global_route -start_incremental

# new netlist, and no gate left without a load
take_netlist [stage_path target.v]
eliminate_dead_logic

set new_cells {}
set new_flops {}
foreach inst [$block getInsts] {
  if {![dict exists $released [$inst getName]]} {
    lappend new_cells $inst
    if {[[$inst getMaster] findMTerm CLK] ne "NULL"} {
      lappend new_flops $inst
    }
  }
}
puts "eco: [llength $new_cells] new cells, [llength $new_flops] of them flops"

# new flops as scan flops, on the enable port until they have their places
set enable_port [port_net $scan_enable]
set clock_of {}
set scan_flops {}
foreach flop $new_flops {
  set name [$flop getName]
  dict set clock_of $name [flop_clock $flop]
  lappend scan_flops [swap_to_scan $flop $enable_port]
}

# New cells are placed around the released ones, which stay locked. The
# places that the netlist step gives them are too far apart for the
# coherence test's adders, which then missed setup by 10 ns before routing.
lock_released $released
global_placement -density $place_density
detailed_placement
unlock_released
check_placement

# Clock: each new flop joins the nearest leaf of its clock's built tree
# that has room under the fanout limit. The netlist step hangs them on any
# leaf, so they are taken off first.
foreach flop $scan_flops {
  [$flop findITerm CLK] disconnect
}
set released_flops {}
foreach chain $chains {
  foreach name [lindex $chain 1] {
    lappend released_flops [$block findInst $name]
  }
}
set leaves [nets_driving $released_flops CLK]
set leaf_clock {}
foreach net [dict keys $leaves] {
  dict set leaf_clock $net [flop_clock [[lindex [pin_loads $net CLK] 0] getInst]]
}
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round($join_reach * $dbu)}]
set clock_joins {}
foreach flop $scan_flops {
  set clock [dict get $clock_of [$flop getName]]
  set candidates [dict filter $leaves script {net count} {expr {[dict get $leaf_clock $net] eq $clock}}]
  set leaf [nearest_net_with_room $candidates [inst_center $flop] $clock_cluster_size $reach]
  if {$leaf eq ""} {
    error "no leaf of $clock within $join_reach um of [$flop getName] has room"
  }
  [$flop findITerm CLK] connect $leaf
  dict incr leaves $leaf
  lappend clock_joins [list [$flop getName] $clock [$leaf getName] \
    [format %.1f [expr {double([distance [inst_center $flop] [net_center $leaf]]) / $dbu}]]]
}

# scan: each new flop takes the nearest enable net with room, and they are
# spliced into the chains of their clock
set enables [nets_driving $released_flops SCE]
foreach flop $scan_flops {
  set enable [nearest_net_with_room $enables [inst_center $flop] $scan_enable_fanout $reach]
  if {$enable eq ""} {
    error "no scan enable net within $join_reach um of [$flop getName] has room"
  }
  set pin [$flop findITerm SCE]
  $pin disconnect
  $pin connect $enable
  dict incr enables $enable
}
set flop_clocks [lsort -unique [dict values $clock_of]]
if {[llength $flop_clocks] != 1} {
  error "new flops on [llength $flop_clocks] clocks, where one chain group takes one clock"
}
set chain_indices {}
for {set index 0} {$index < [llength $scan_chain_clocks]} {incr index} {
  if {[lindex $scan_chain_clocks $index] eq $flop_clocks} {
    lappend chain_indices $index
  }
}
set splices [splice_scan_flops $scan_flops $chains $chain_indices]
foreach splice $splices {
  lassign $splice scan_in after before flops
  puts "scan: [llength $flops] new flops on the chain from $scan_in, between $after and $before"
}
global_connect

# only the nets that changed are routed again
set rerouted [unwire_changed_nets $pins_before $places_before]
puts "eco: [llength $rerouted] nets to route again"
global_route -end_incremental

check_supply_pins
save_stage eco_netlist

# what changed, for the report
set channel [open [stage_path eco_changes.txt] w]
foreach join $clock_joins {
  puts $channel "clock $join"
}
foreach splice $splices {
  puts $channel "scan $splice"
}
foreach name $rerouted {
  puts $channel [list net $name]
}
close $channel
