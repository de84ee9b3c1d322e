# The routed layout takes on the new netlist: registers, ports and blocks
# get the new netlist's signals, the cells that still serve stay, and new
# cells are put near their nets, not yet on legal sites. Detailed wires of
# the nets that change are removed.
proc take_netlist {file} {
  update_netlist $file
}
