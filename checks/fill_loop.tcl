# Timing of the one-cycle fill loop of the aligner on the routed top, one corner a session

proc given {name} {
  return [expr {[info exists ::env($name)] && $::env($name) ne ""}]
}

set corner $::env(FILL_CORNER)
set failures {}

# Design and parasitics
foreach lib $::env(FILL_LIBS) {
  read_liberty $lib
}
read_db $::env(FILL_DB)
read_spef $::env(FILL_SPEF)

unset -nocomplain ::tcd_flow_sdc ::tcd_views_sdc
set ::clock_tree_built 1
source $::env(FILL_SDC)
if {[given FILL_EXTRA_SDC]} {
  source $::env(FILL_EXTRA_SDC)
}
set_propagated_clock [all_clocks]

# Annotation
# Only the nets of the loop and its neighbours matter here, but a top without parasitics
# would read far too well, so any loaded net without them fails the session.
tee -quiet -variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated 0
foreach line [split $annotation "\n"] {
  if {![regexp {^\s+(\S+)\s*$} $line -> name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {![llength $driver]} {
    set driver [get_ports -quiet $name]
  }
  set net [get_nets -quiet -of_objects $driver]
  if {[llength $net] && $net ne "NULL" && [get_property $net pin_capacitance] > 0} {
    incr unannotated
  }
}
if {$unannotated > 0} {
  lappend failures "$unannotated loaded nets without parasitics"
}

# Path groups
# The fill is read from macro 8 into r2_control, taken from the youngest older word in R2,
# stepped and written to r3_fill on the next edge. The same fill sets the coarse shift into
# r3_window and the fine shift held in r3_fine. R5 writes the control word back to macro 8.
set groups {
  read      {u_ctx_ram8.u_macro/rdata_out[*]} {u_aligner.r2_control*/D}
  loop      {}                                {u_aligner.r3_fill*/D}
  shift     {}                                {u_aligner.r3_window*/D u_aligner.r3_fine*/D}
  writeback {}                                {u_ctx_ram8.u_macro/wdata_in[*] u_ctx_ram8.u_macro/wen_in u_ctx_ram8.u_macro/waddr_in[*]}
}

proc to_ps {value} {
  return [format "%.1f" $value]
}

proc cells_on {path_end} {
  set count 0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output"} {
      incr count
    }
  }
  return $count
}

puts ""
puts "Fill loop, corner $corner"
puts [format "%-10s %-6s %9s %9s %9s %6s  %s" group check slack arrival required cells "start -> end"]
set worst_paths {}
foreach {group from_pattern to_pattern} $groups {
  set to_pins [get_pins $to_pattern]
  set from_args {}
  if {$from_pattern ne ""} {
    set from_pins [get_pins $from_pattern]
    if {![llength $from_pins]} {
      lappend failures "$group: no pin matches $from_pattern"
      continue
    }
    set from_args [list -from $from_pins]
  }
  if {![llength $to_pins]} {
    lappend failures "$group: no pin matches $to_pattern"
    continue
  }
  foreach check {max min} {
    set path_ends [find_timing_paths {*}$from_args -to $to_pins -path_delay $check \
      -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $path_ends]} {
      lappend failures "$group: no timed $check path"
      continue
    }
    set worst [lindex $path_ends 0]
    set slack [get_property $worst slack]
    puts [format "%-10s %-6s %9s %9s %9s %6d  %s -> %s" $group \
      [expr {$check eq "max" ? "setup" : "hold"}] [to_ps $slack] \
      [to_ps [get_property $worst arrival]] [to_ps [get_property $worst required]] \
      [cells_on $worst] [get_full_name [get_property $worst startpoint]] \
      [get_full_name [get_property $worst endpoint]]]
    if {$slack < 0} {
      lappend failures "$group [expr {$check eq "max" ? "setup" : "hold"}] slack [to_ps $slack] ps"
    }
    lappend worst_paths [list $group $check $from_args $to_pins]
  }
}

# Worst loop and shift paths in full
foreach item $worst_paths {
  lassign $item group check from_args to_pins
  if {$group in {loop shift}} {
    puts ""
    puts "Worst $group path, [expr {$check eq "max" ? "setup" : "hold"}], corner $corner"
    report_checks {*}$from_args -to $to_pins -path_delay $check -group_path_count 1 \
      -fields {fanout cap slew} -digits 1
  }
}

puts ""
foreach failure $failures {
  puts "FAIL $failure"
}
puts [expr {[llength $failures] ? "FILL FAIL" : "FILL PASS"}]
exit [expr {[llength $failures] ? 1 : 0}]
