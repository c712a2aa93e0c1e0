# Hook before the top's final report: resistance of the top metals, then the lane clock trim
source [file join [file dirname [info script]] top_layer_rc.tcl]

# The lane clocks' output buffers are kept from repair, and the trim only changes their
# threshold voltage, so they are freed for it alone.
set kept {}
foreach port [get_ports $::env(LANE_CLOCK_PORTS)] {
  set driver [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == output"]
  set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $driver]]]
  if {$inst ne "NULL" && [$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend kept $inst
  }
}
source [file join [file dirname [info script]] lane_trim.tcl]
foreach inst $kept {
  $inst setDoNotTouch 1
}
