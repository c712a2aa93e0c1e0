# Worst slack at each port group of the partition copies, in a session of the linked top

set boundary_side $::env(BOUNDARY_SIDE)
set boundary_copies {u_port0 u_port1 u_port2 u_port3 u_port4 u_port5 u_port6 u_port7}

# Port groups
# An input pin of the timing view ends a path at the view's own check, so the model side
# takes paths to it. In the flat design the same pin lies inside the path, as do the outputs
# on both sides.
set boundary_groups {
  bus_inputs   input  {bus_block[*] bus_trib[*] bus_valid}
  bus_returns  output {credit port_up type_errors[*]}
  lanes        output {lane0_data[*] lane1_data[*] lane2_data[*] lane3_data[*]}
  scan_inputs  input  {scan_in[*]}
  scan_outputs output {scan_out[*]}
  resets       input  {core_rst_n port_rst_n}
}

proc boundary_worst {side option pins} {
  set worst ""
  foreach path_end [find_timing_paths -path_delay $side $option $pins \
      -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] {
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path_end startpoint]] \
        [get_full_name [get_property $path_end endpoint]]]
    }
  }
  return $worst
}

puts ""
puts "Partition boundary, side $boundary_side, mode $mode, corner $corner (ps)"
puts [format "%-13s %-6s %9s  %-50s %s" group check slack startpoint endpoint]
set boundary_failures {}
foreach {group direction patterns} $boundary_groups {
  set pins {}
  foreach copy $boundary_copies {
    foreach pattern $patterns {
      lappend pins {*}[get_pins -quiet $copy/$pattern]
    }
  }
  if {![llength $pins]} {
    lappend boundary_failures "$group: no pins match"
    continue
  }
  set option [expr {$direction eq "input" && $boundary_side eq "model" ? "-to" : "-through"}]
  foreach side {max min} check {setup hold} {
    set worst [boundary_worst $side $option $pins]
    if {$worst eq ""} {
      puts [format "%-13s %-6s %9s" $group $check -]
      puts "BOUNDARY $boundary_side $mode $corner $group $check -"
      continue
    }
    lassign $worst slack startpoint endpoint
    puts [format "%-13s %-6s %9.1f  %-50s %s" $group $check $slack $startpoint $endpoint]
    puts [format "BOUNDARY %s %s %s %s %s %.1f" $boundary_side $mode $corner $group $check $slack]
  }
}

foreach failure $boundary_failures {
  puts "FAIL $failure"
}
# A group without paths in one session is no failure here, since a mode may leave it
# untimed. The comparison fails a group that no session times.
if {[llength $boundary_failures]} {
  puts "BOUNDARY FAIL"
  set exit_status 1
} else {
  puts "BOUNDARY DONE"
}
