# Placement and routing of the top's hold ECO (flow/scripts/hold_eco.tcl)
# follow_edits opens a session before the edits. With -detailed it then places the new
# cells, routes the nets that changed, runs detailed routing and returns a dict that holds
# the violation count.
proc eco_route_begin {} {
  follow_edits
}

proc eco_route_finish {} {
  return [follow_edits -detailed]
}
