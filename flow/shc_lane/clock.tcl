# core_clk reaches the two SRAM B ports and their read registers, lane_clk
# the rest, with the searcher bank behind its clock gate
clock_tree_synthesis -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter {*}$clock_tree_options
