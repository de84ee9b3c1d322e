# Options of the router's repair that the flow's scripts name in plain
# settings (flow/LEVEL/setup.tcl), kept here because they are this router's
# own and not in the flow's common command set.

# route_repair_failing_only 1: the timing repair at global route changes the
# cells of failing paths alone, and skips its closing pass that resizes and
# buffers the whole design for slack and area.
proc route_repair_options {} {
  if {[info exists ::route_repair_failing_only] && $::route_repair_failing_only} {
    return {-few_cells}
  }
  return {}
}
