# Lane output buffers
# Each lane data bit must sit inside its window about the forwarded lane clock at both
# corners. With both corners in one session the lane clocks get one corner's latency at
# both, so repair sized some buffers against the wrong edge. Each corner is timed here in a
# session of its own, for every buffer size at every lane output, and each output keeps the
# size whose worst slack over both corners and both checks is largest.
set lane_db $::env(RESULTS_DIR)/5_1_lanes.odb
write_db $lane_db
set ::env(LANE_DB) $lane_db
# The level names its lane data ports; the top's are the default
if {![info exists ::env(LANE_PORTS)] || $::env(LANE_PORTS) eq ""} {
  set ::env(LANE_PORTS) {p*_lane*_data[*]}
}
set sizes {}
foreach strength {2 3 4 4f 5 6f 8 10 12 12f 16f} {
  foreach flavor {R L SL} {
    lappend sizes BUFx${strength}_ASAP7_75t_$flavor
  }
}
set ::env(LANE_BUFFERS) $sizes

set worst [dict create]
set buffers [dict create]
foreach corner {slow fast} {
  set ::env(LANE_CORNER) $corner
  set ::env(LANE_TABLE) $::env(RESULTS_DIR)/5_1_lanes_$corner.txt
  exec [info nameofexecutable] -no_init -threads 4 -exit \
    [file join [file dirname [info script]] lane_sizes.tcl] > $::env(LOG_DIR)/5_1_lanes_$corner.log 2>@1
  set input [open $::env(LANE_TABLE)]
  while {[gets $input line] >= 0} {
    lassign $line port buffer master setup hold
    dict set buffers $port $buffer
    set slack [expr {min($setup, $hold)}]
    if {![dict exists $worst $port $master] || $slack < [dict get $worst $port $master]} {
      dict set worst $port $master $slack
    }
  }
  close $input
}

global_route -start_incremental
set changed 0
set least ""
dict for {port buffer} $buffers {
  set best ""
  dict for {master slack} [dict get $worst $port] {
    if {$best eq "" || $slack > [lindex $best 1]} {
      set best [list $master $slack]
    }
  }
  lassign $best master slack
  if {$least eq "" || $slack < $least} {
    set least $slack
  }
  set inst [get_cells $buffer]
  if {[get_property $inst ref_name] ne $master} {
    replace_cell $inst $master
    incr changed
  }
}
detailed_placement
global_route -end_incremental
write_guides $::env(RESULTS_DIR)/route.guide
puts [format "Lane buffers: %d of %d resized, worst lane slack over both corners %.1f ps" \
  $changed [dict size $buffers] $least]
file delete $lane_db
