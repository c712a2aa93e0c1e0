# Lane skew against the forwarded clock at the partition pins, one corner per session

proc given {name} {
  return [expr {[info exists ::env($name)] && $::env($name) ne ""}]
}

set corner $::env(LANE_CORNER)
set window 60.0
set offset 0.0
if {[given LANE_OFFSET_PS]} {
  set offset $::env(LANE_OFFSET_PS)
}

# Design and parasitics
foreach lib $::env(LANE_LIBS) {
  read_liberty $lib
}
if {[given LANE_DB]} {
  read_db $::env(LANE_DB)
} else {
  foreach lef $::env(LANE_LEFS) {
    read_lef $lef
  }
  read_def $::env(LANE_DEF)
}
read_spef $::env(LANE_SPEF)

# Functional constraints after the tree
unset -nocomplain ::tcd_flow_sdc ::tcd_views_sdc
set ::clock_tree_built 1
source $::env(LANE_SDC)
set_propagated_clock [all_clocks]

# Derates off
# LANE_DERATES=off times the lanes without the 5% derates, so that the table can show how much
# of the window OCV takes. Such a table is a measurement only, never the verdict.
set derated 1
if {[given LANE_DERATES] && $::env(LANE_DERATES) eq "off"} {
  unset_timing_derate
  set derated 0
}

# Arrivals per lane
# The setup check of a lane bit pairs its latest data with the earliest lane clock edge, and
# the hold check its earliest data with the latest edge. Both clock delays count from the
# falling port_clk edge, so data minus clock is the skew after the half-period offset.
# Common path pessimism is left in, because the two edges cross the shared tree on different
# devices. The timer's own slacks, which credit it, are listed beside the skew for comparison.
proc to_ps {seconds} {
  return [expr {$seconds * 1e12}]
}

set failed 0
set rows {}
foreach lane {0 1 2 3} {
  set late_skew ""
  set early_skew ""
  set clock_early ""
  set clock_late ""
  set worst_setup ""
  set worst_hold ""
  foreach pin [get_ports lane${lane}_data[*]] {
    # A path end lives only until the next search, so each is read before the next one
    set late_end [find_timing_paths -to $pin -path_delay max]
    if {[llength $late_end] != 1} {
      puts "LANE $lane: no setup path to [get_full_name $pin]"
      incr failed
      continue
    }
    set data_late [expr {[to_ps [[$late_end path] arrival]] + $offset}]
    set edge_early [to_ps [$late_end target_clk_delay]]
    set setup_slack [to_ps [$late_end slack]]

    set early_end [find_timing_paths -to $pin -path_delay min]
    if {[llength $early_end] != 1} {
      puts "LANE $lane: no hold path to [get_full_name $pin]"
      incr failed
      continue
    }
    set data_early [expr {[to_ps [[$early_end path] arrival]] + $offset}]
    set edge_late [to_ps [$early_end target_clk_delay]]
    set hold_slack [to_ps [$early_end slack]]
    puts [format "BIT %s %-16s data %7.1f %7.1f  clock %7.1f %7.1f" $corner [get_full_name $pin] \
      $data_early $data_late $edge_early $edge_late]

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
  if {$late_skew eq ""} {
    continue
  }

  set margin [expr {min($window - $late_skew, $early_skew + $window)}]
  if {$margin < 0} {
    incr failed
  }
  lappend rows [list $lane $clock_early $clock_late $early_skew $late_skew $margin $worst_setup $worst_hold]
}

# Table
puts ""
puts "Lane skew at the partition pins, corner $corner, window +/-[format %.0f $window] ps"
puts "The eight port instances are copies of this partition, so each row holds for that lane of"
puts "every port (32 lanes) at the partition pins. The top's pins are not covered."
if {$offset != 0} {
  puts "Data shifted by $offset ps"
}
if {!$derated} {
  puts "Derates removed"
}
puts [format "%-7s %-5s %12s %12s %9s %9s %7s %12s %11s" corner lane "clock early" \
  "clock late" "skew min" "skew max" margin "setup slack" "hold slack"]
foreach row $rows {
  lassign $row lane clock_early clock_late early_skew late_skew margin setup_slack hold_slack
  puts [format "%-7s %-5s %12.1f %12.1f %9.1f %9.1f %7.1f %12.1f %11.1f" $corner $lane \
    $clock_early $clock_late $early_skew $late_skew $margin $setup_slack $hold_slack]
}

if {$failed || [llength $rows] != 4} {
  puts "LANE FAIL"
  exit 1
}
puts "LANE PASS"
