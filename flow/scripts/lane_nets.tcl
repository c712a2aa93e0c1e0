# Nets of the top's lane data, from each partition lane pin through its buffers to the port
proc lane_data_nets {} {
  set nets {}
  foreach port [get_ports {p*_lane*_data[*]}] {
    set net [get_nets -of_objects $port]
    while {$net ne ""} {
      lappend nets $net
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {[llength $driver] != 1} {
        break
      }
      set cell [get_cells -of_objects $driver]
      if {![get_property $cell is_buffer]} {
        break
      }
      set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
    }
  }
  return $nets
}
