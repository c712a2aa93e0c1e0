# Lane output slack for every buffer size, one corner per session
set corner $::env(LANE_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(LANE_DB)

set ::clock_tree_built 1
set ::tcd_flow_sdc 1
read_sdc $::env(FLOW_FUNC_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -global_routing

set table [open $::env(LANE_TABLE) w]
foreach port [get_ports $::env(LANE_PORTS)] {
  set driver [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == output"]
  set buffer [get_cells -of_objects $driver]
  set original [get_property $buffer ref_name]
  if {![string match BUF* $original]} {
    continue
  }
  foreach master $::env(LANE_BUFFERS) {
    replace_cell $buffer $master
    puts $table [format "%s %s %s %.2f %.2f" [get_full_name $port] [get_full_name $buffer] $master \
      [get_property $port slack_max] [get_property $port slack_min]]
  }
  replace_cell $buffer $original
}
close $table
