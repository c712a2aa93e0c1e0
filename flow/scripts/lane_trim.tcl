# Lane clock trim on the routed layout
# The lanes are centred after global routing, where the estimated parasitics put a lane
# clock 13 to 15 ps later on its data at the slow corner than extraction does. Here, on the
# routed layout, each lane clock's last gates (the port's driver and the gate before it, when
# each drives only the next) may change threshold voltage. A change of flavor keeps the
# cell's outline and pins, so the routing stays. The layout is extracted once, and each
# corner is timed in a session of its own for every combination of flavors; each lane keeps
# the combination whose worst slack over its data, both corners and both checks is largest.
if {![info exists ::env(LANE_CLOCK_PORTS)] || $::env(LANE_CLOCK_PORTS) eq ""} {
  error "lane clock trim: LANE_CLOCK_PORTS names no ports"
}

proc single_driver {net} {
  set drivers [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1} {
    return ""
  }
  return [get_cells -of_objects $drivers]
}

# The gates of each lane clock
set lane_gates {}
foreach port [get_ports $::env(LANE_CLOCK_PORTS)] {
  set cell [single_driver [get_nets -of_objects $port]]
  if {$cell eq ""} {
    error "lane clock trim: [get_full_name $port] has no single driver"
  }
  set gates [list [get_full_name $cell]]
  set inputs [get_pins -of_objects $cell -filter "direction == input"]
  if {[llength $inputs] == 1} {
    set input_net [get_nets -of_objects $inputs]
    set before [single_driver $input_net]
    set loads [get_pins -of_objects $input_net -filter "direction == input"]
    if {$before ne "" && [llength $loads] == 1 && [llength [get_ports -quiet -of_objects $input_net]] == 0
        && [regexp {^(INV|BUF|XNOR2|XOR2)x} [get_property $before ref_name]]} {
      lappend gates [get_full_name $before]
    }
  }
  lappend lane_gates [concat [list [get_full_name $port]] $gates]
}
set ::env(LANE_GATES) $lane_gates

set lane_db $::env(RESULTS_DIR)/6_1_lanes.odb
write_db $lane_db
set ::env(LANE_DB) $lane_db

# The layout is extracted once, as the sign-off run extracts it (extract.tcl), since a change
# of flavor keeps every wire. Each corner session reads the result.
set lane_def $::env(RESULTS_DIR)/6_1_lanes.def
write_def $lane_def
set ::env(EXTRACT_LEFS) [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
set ::env(EXTRACT_DEF) $lane_def
set ::env(EXTRACT_SPEF) $::env(RESULTS_DIR)/6_1_lanes.spef
set ::env(EXTRACT_RULES) $::env(RCX_RULES)
set ::env(EXTRACT_SET_RC) $::env(PLATFORM_DIR)/setRC.tcl
exec {*}$::env(EXTRACT_EXE) [file join [file dirname [info script]] extract.tcl] \
  > $::env(LOG_DIR)/6_1_lanes_extract.log 2>@1
set ::env(LANE_SPEF) $::env(EXTRACT_SPEF)
set worst [dict create]
foreach corner {slow fast} {
  set ::env(LANE_CORNER) $corner
  set ::env(LANE_TABLE) $::env(RESULTS_DIR)/6_1_lanes_$corner.txt
  exec [info nameofexecutable] -no_init -threads 4 -exit \
    [file join [file dirname [info script]] lane_trim_corner.tcl] \
    > $::env(LOG_DIR)/6_1_lanes_$corner.log 2>@1
  set input [open $::env(LANE_TABLE)]
  while {[gets $input line] >= 0} {
    lassign $line port combination setup hold
    set slack [expr {min($setup, $hold)}]
    if {![dict exists $worst $port $combination] || $slack < [dict get $worst $port $combination]} {
      dict set worst $port $combination $slack
    }
  }
  close $input
}
file delete $lane_db $lane_def $::env(LANE_SPEF)

set changed 0
set least ""
foreach line $lane_gates {
  set port [lindex $line 0]
  set cells [lrange $line 1 end]
  if {![dict exists $worst $port]} {
    error "lane clock trim: no timing for $port"
  }
  set best ""
  dict for {combination slack} [dict get $worst $port] {
    if {$best eq "" || $slack > [lindex $best 1]} {
      set best [list $combination $slack]
    }
  }
  lassign $best combination slack
  if {$least eq "" || $slack < $least} {
    set least $slack
  }
  foreach cell $cells master $combination {
    set inst [get_cells $cell]
    set original [get_property $inst ref_name]
    if {$original eq $master} {
      continue
    }
    set old [[ord::get_db] findMaster $original]
    set new [[ord::get_db] findMaster $master]
    if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
      error "lane clock trim: $original and $master differ in outline"
    }
    replace_cell $inst $master
    puts "Lane clock trim: $cell at $port $original to $master, worst slack [format %.1f $slack] ps"
    incr changed
  }
}
puts [format "Lane clock trim: %d gates changed on %d lane clocks, worst lane slack over both corners %.1f ps" \
  $changed [llength $lane_gates] $least]
