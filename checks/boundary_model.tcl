# The top over its partitions' timing view, one corner a session

set session_start [clock milliseconds]
set mode $::env(BOUNDARY_MODE)
set corner $::env(BOUNDARY_CORNER)
set exit_status 0

foreach lib $::env(BOUNDARY_LIBS) {
  read_liberty $lib
}
read_verilog $::env(BOUNDARY_TOP_NETLIST)
link_design rockling_tcd

# A partition copy without its view becomes an empty box, and the top's constraints then put
# their own side of the bus budget on its pins, so such a session is no comparison.
set copies [get_cells -quiet u_port*]
set boxes [lmap copy $copies {
  expr {[get_property $copy liberty_cell] in {"" NULL} ? [get_full_name $copy] : [continue]}
}]
if {[llength $copies] != 8 || [llength $boxes]} {
  puts "FAIL partition copies without a timing view: [llength $boxes] of [llength $copies]"
  puts "BOUNDARY FAIL"
  puts [format "Session %s %s: %.0f s" $mode $corner [expr {([clock milliseconds] - $session_start) / 1000.0}]]
  exit 1
}
read_spef $::env(BOUNDARY_TOP_SPEF)

unset -nocomplain ::tcd_flow_sdc ::tcd_views_sdc
set ::clock_tree_built 1
source $::env(BOUNDARY_SDC)
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] boundary_groups.tcl]

puts ""
puts [format "Session %s %s: %.0f s" $mode $corner [expr {([clock milliseconds] - $session_start) / 1000.0}]]
exit $exit_status
