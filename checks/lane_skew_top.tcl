# Lane skew against the forwarded clock at the top's pins, for all 32 lanes of the flat chip

set window 60.0
set offset 0.0
if {[info exists ::env(LANE_OFFSET_PS)] && $::env(LANE_OFFSET_PS) ne ""} {
  set offset $::env(LANE_OFFSET_PS)
}

# Derates off
# As in the partition's table, LANE_DERATES=off measures the lanes without the 5% derates. The
# flat timing above has already been reported with them.
set derated 1
if {[info exists ::env(LANE_DERATES)] && $::env(LANE_DERATES) eq "off"} {
  unset_timing_derate
  set derated 0
}

# Arrivals per lane
# The definitions are those of the partition's table. The setup check of a lane bit pairs its
# latest data with the earliest lane clock edge, and the hold check its earliest data with the
# latest edge. Both clock delays count from the falling port_clk edge, so data minus clock is
# the skew after the half-period offset. Common path pessimism is left in, because the two
# edges cross the shared tree on different devices. The timer's own slacks, which credit it,
# are listed beside the skew for comparison.
proc to_ps {seconds} {
  return [expr {$seconds * 1e12}]
}

proc lane_row {port lane} {
  global offset window
  set late_skew ""
  set early_skew ""
  set clock_early ""
  set clock_late ""
  set worst_setup ""
  set worst_hold ""
  set bits [get_ports p${port}_lane${lane}_data[*]]
  if {[llength $bits] != 18} {
    puts "LANE $port.$lane: [llength $bits] data pins, not 18"
    return ""
  }
  foreach pin $bits {
    # A path end lives only until the next search, so each is read before the next one
    set late_end [find_timing_paths -to $pin -path_delay max]
    if {[llength $late_end] != 1} {
      puts "LANE $port.$lane: no setup path to [get_full_name $pin]"
      return ""
    }
    set data_late [expr {[to_ps [[$late_end path] arrival]] + $offset}]
    set edge_early [to_ps [$late_end target_clk_delay]]
    set setup_slack [to_ps [$late_end slack]]

    set early_end [find_timing_paths -to $pin -path_delay min]
    if {[llength $early_end] != 1} {
      puts "LANE $port.$lane: no hold path to [get_full_name $pin]"
      return ""
    }
    set data_early [expr {[to_ps [[$early_end path] arrival]] + $offset}]
    set edge_late [to_ps [$early_end target_clk_delay]]
    set hold_slack [to_ps [$early_end slack]]

    set late [expr {$data_late - $edge_early}]
    set early [expr {$data_early - $edge_late}]
    if {$late_skew eq "" || $late > $late_skew} {
      set late_skew $late
    }
    if {$early_skew eq "" || $early < $early_skew} {
      set early_skew $early
    }
    if {$clock_early eq "" || $edge_early < $clock_early} {
      set clock_early $edge_early
    }
    if {$clock_late eq "" || $edge_late > $clock_late} {
      set clock_late $edge_late
    }
    if {$worst_setup eq "" || $setup_slack < $worst_setup} {
      set worst_setup $setup_slack
    }
    if {$worst_hold eq "" || $hold_slack < $worst_hold} {
      set worst_hold $hold_slack
    }
  }
  set margin [expr {min($window - $late_skew, $early_skew + $window)}]
  return [list $clock_early $clock_late $early_skew $late_skew $margin $worst_setup $worst_hold]
}

set lane_failed 0
set lane_rows {}
foreach copy $copies {
  regexp {(\d+)$} $copy -> port
  foreach lane {0 1 2 3} {
    set row [lane_row $port $lane]
    if {$row eq ""} {
      incr lane_failed
      continue
    }
    if {[lindex $row 4] < 0} {
      incr lane_failed
    }
    lappend lane_rows [list $port $lane {*}$row]
  }
}

# Table
puts ""
puts "Lane skew at the top's pins, corner $corner, window +/-[format %.0f $window] ps"
if {$offset != 0} {
  puts "Data shifted by $offset ps"
}
if {!$derated} {
  puts "Derates removed"
}
puts [format "%-7s %-4s %-4s %12s %12s %9s %9s %7s %12s %11s" corner port lane "clock early" \
  "clock late" "skew min" "skew max" margin "setup slack" "hold slack"]
foreach row $lane_rows {
  lassign $row port lane clock_early clock_late early_skew late_skew margin setup_slack hold_slack
  puts [format "%-7s %-4s %-4s %12.1f %12.1f %9.1f %9.1f %7.1f %12.1f %11.1f" $corner $port $lane \
    $clock_early $clock_late $early_skew $late_skew $margin $setup_slack $hold_slack]
}

if {$lane_failed || [llength $lane_rows] != 32} {
  puts "LANE FAIL"
  set exit_status 1
} else {
  puts "LANE PASS"
}
