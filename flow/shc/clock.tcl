# core_clk reaches the top's registers, its three SRAMs and each lane's
# core_clk pin, where the lane's timing view adds the latency of the lane's
# own tree; each lane clock reaches its lane's lane_clk pin and the top's
# registers of that clock
clock_tree_synthesis -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter {*}$clock_tree_options

# The functional constraints have no scan clock, so repair treats its net as
# data. The five clock mux inputs are put back on the net of its port buffer,
# the scan clock is created with test_mode held at 1, so that it passes the
# muxes, and only that net is built. The functional trees are held meanwhile,
# or the builder resizes them for the scan clock.
set mux_inputs {}
foreach mux [get_cells -hierarchical *_clock_mux.u_cell] {
  lappend mux_inputs [get_full_name $mux]/A1
}
set scan_net [join_clock_inputs scan_clk $mux_inputs]
set functional_tree [get_cells clk*]
set_dont_touch $functional_tree
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_case_analysis 1 [get_ports test_mode]
clock_tree_synthesis -clk_nets [get_nets [$scan_net getName]] \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  {*}$clock_tree_options

# The trees behind the lane muxes run longer than the core tree, and where
# the builder leaves a mux's branch early, shift sees the core and lane
# trees apart. Delay cells at the early muxes close such a gap.
balance_clock_inputs $mux_inputs $scan_balance_margin $scan_delay_cells

# Repair times the functional mode, where the scan clock is data, and with a
# setup margin it rebuilt this tree (the core mux then took scan_clk 1 ns
# before the lane muxes). The tree's cells and nets are kept from it.
set scan_tree [get_cells -quiet "clkbuf_*_[$scan_net getName] clock_delay*"]
set_dont_touch $scan_tree
set scan_nets {}
foreach cell $scan_tree {
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    lappend scan_nets [get_nets -of_objects $pin]
  }
}
set_dont_touch $scan_nets
puts "scan clock tree kept: [llength $scan_tree] cells, [llength $scan_nets] nets"
report_clock_latency -clock scan_clk -corner slow -include_internal_latency
unset_case_analysis [get_ports test_mode]
delete_clock [get_clocks scan_clk]
unset_dont_touch $functional_tree
