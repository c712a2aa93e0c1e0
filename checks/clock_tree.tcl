# Clock skew and insertion delay across both levels, and clock-path slew where the SDC limits it

set clock_failures {}
set core_skew_limit 100.0
set core_insertion_limit 600.0
set port_skew_limit 80.0
set port_insertion_limit 600.0
foreach {name variable} {CLOCK_CORE_SKEW_PS core_skew_limit CLOCK_CORE_INSERTION_PS core_insertion_limit
    CLOCK_PORT_SKEW_PS port_skew_limit CLOCK_PORT_INSERTION_PS port_insertion_limit} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    set $variable $::env($name)
  }
}

# Clock arrival at every sink
# A sink is the clock pin of an edge-triggered register, on either edge of the source. The
# macros are left out, because the top clocks them ahead of their registers on purpose, and so
# are clock gates. Each arrival is taken from the source edge that triggers the register and
# counted from the same edge at the top's clock pin, so the delay of the pin's driving cell
# (about 5 ps) is part of it. The early and late arrivals carry the 5% derates. Without them a
# delay lies midway between the two, since the derates are symmetric.
proc arrivals {pin clock} {
  tee -quiet -variable text [list report_arrival -digits 3 $pin]
  set found {}
  foreach line [split $text "\n"] {
    if {[regexp "^\\($clock (\[\\^v\])\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" $line -> edge \
        rise_early rise_late fall_early fall_late]} {
      if {$rise_early ne "---"} {
        dict set found $edge [list $rise_early $rise_late]
      } elseif {$fall_early ne "---"} {
        dict set found $edge [list $fall_early $fall_late]
      }
    }
  }
  return $found
}

proc clock_sinks {clock} {
  set root [lindex [get_property [get_clocks $clock] sources] 0]
  set origin [arrivals $root $clock]
  set sinks {}
  foreach {edge option} {^ -rise_clock v -fall_clock} {
    if {![dict exists $origin $edge]} {
      continue
    }
    set start [lindex [dict get $origin $edge] 0]
    foreach pin [all_registers $option $clock -edge_triggered -clock_pins] {
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell is_macro] || [get_property $cell is_memory]
          || [get_property $cell is_clock_gate]} {
        continue
      }
      set times [arrivals $pin $clock]
      if {![dict exists $times $edge]} {
        continue
      }
      lassign [dict get $times $edge] early late
      lappend sinks [list [get_full_name $pin] [expr {$early - $start}] [expr {$late - $start}]]
    }
  }
  return $sinks
}

# Spread of a set of sinks
# Nominal skew is the spread of the midway delays. Derated skew is the latest late arrival
# less the earliest early one.
proc spread {sinks} {
  set early_min ""
  set late_max ""
  set middle_min ""
  set middle_max ""
  foreach sink $sinks {
    lassign $sink pin early late
    set middle [expr {($early + $late) / 2.0}]
    if {$early_min eq "" || $early < [lindex $early_min 1]} {
      set early_min [list $pin $early]
    }
    if {$late_max eq "" || $late > [lindex $late_max 1]} {
      set late_max [list $pin $late]
    }
    if {$middle_min eq "" || $middle < [lindex $middle_min 1]} {
      set middle_min [list $pin $middle]
    }
    if {$middle_max eq "" || $middle > [lindex $middle_max 1]} {
      set middle_max [list $pin $middle]
    }
  }
  return [dict create count [llength $sinks] early_min $early_min late_max $late_max \
    middle_min $middle_min middle_max $middle_max \
    derated_skew [expr {[lindex $late_max 1] - [lindex $early_min 1]}] \
    nominal_skew [expr {[lindex $middle_max 1] - [lindex $middle_min 1]}]]
}

proc judge {name figure limit} {
  if {$figure > $limit} {
    lappend ::clock_failures [format "%s %.1f ps over the limit of %.0f ps" $name $figure $limit]
    return over
  }
  return met
}

# Trees
set rows {}
set ends {}
set trees [list core_clk "" $core_skew_limit $core_insertion_limit]
foreach copy $copies {
  regexp {(\d+)$} $copy -> port
  lappend trees port_clk$port $copy $port_skew_limit $port_insertion_limit
}
foreach {clock copy skew_limit insertion_limit} $trees {
  set sinks [clock_sinks $clock]
  if {$copy ne ""} {
    set outside {}
    foreach sink $sinks {
      if {![string match $copy/* [lindex $sink 0]]} {
        lappend outside [lindex $sink 0]
      }
    }
    if {[llength $outside]} {
      lappend clock_failures "$clock reaches [llength $outside] registers outside $copy, first [lindex $outside 0]"
    }
  }
  if {![llength $sinks]} {
    lappend clock_failures "$clock reaches no register"
    continue
  }
  set figures [spread $sinks]
  set skew_verdict [judge "$clock skew" [dict get $figures nominal_skew] $skew_limit]
  set insertion [lindex [dict get $figures middle_max] 1]
  set insertion_verdict [judge "$clock insertion delay" $insertion $insertion_limit]
  lappend rows [format "%-10s %7d %8.1f %8.1f %6.0f %-5s %8.1f %8.1f %6.0f %-5s" $clock \
    [dict get $figures count] [dict get $figures nominal_skew] [dict get $figures derated_skew] \
    $skew_limit $skew_verdict $insertion [lindex [dict get $figures late_max] 1] \
    $insertion_limit $insertion_verdict]
  lappend ends $clock [dict get $figures early_min] [dict get $figures late_max] \
    [dict get $figures middle_min] [dict get $figures middle_max]
}

# Clock-path slew
# Only where the SDC limits the slew on clock paths. The walk starts at each clock's source
# and follows the nets through buffers, inverters, gates and muxes to the register and macro
# clock pins, stepping across partition pins by the net that carries the port's name inside.
# A lane clock's tree is its output pin and the gate that drives it.
proc tree_pins {clock} {
  set pins {}
  set queue {}
  set seen {}
  foreach source [get_property [get_clocks $clock] sources] {
    dict set pins [get_full_name $source] $source
    lappend queue {*}[get_nets -quiet -of_objects $source]
  }
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set name [get_full_name $net]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin is_hierarchical]} {
        lappend queue {*}[get_nets -quiet [get_full_name $pin]]
        continue
      }
      dict set pins [get_full_name $pin] $pin
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      if {[get_property $pin is_register_clock] || [get_property $cell is_macro]
          || [get_property $cell is_memory]} {
        continue
      }
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        lappend queue {*}[get_nets -quiet -of_objects $output]
      }
    }
  }
  return [dict values $pins]
}

set slew_rows {}
foreach limit $clock_slew_limits {
  lassign $limit value clocks
  foreach clock $clocks {
    set worst ""
    set over 0
    set pins [tree_pins $clock]
    foreach pin $pins {
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$slew > $value} {
        incr over
      }
      if {$worst eq "" || $slew > [lindex $worst 1]} {
        set worst [list [get_full_name $pin] $slew]
      }
    }
    if {$over} {
      lappend clock_failures [format "%s clock-path slew over %.0f ps at %d pins" $clock $value $over]
    }
    lappend slew_rows [format "%-14s %7d %7.1f %6.0f %6d  %s" $clock [llength $pins] \
      [lindex $worst 1] $value $over [lindex $worst 0]]
  }
}

# Report
puts ""
puts "Clock tree, mode $mode, corner $corner (ps)"
puts "Skew is the spread of clock arrival over the sinks, and insertion delay the latest arrival,"
puts "counted from the clock pin of the top. Both are judged on nominal delays, as the sign-off"
puts "command's clock figures are. The derated columns add the 5% on each side, with no credit"
puts "for the shared part of the tree."
puts [format "%-10s %7s %8s %8s %6s %-5s %8s %8s %6s %-5s" clock sinks skew derated limit "" \
  insertion derated limit ""]
foreach row $rows {
  puts $row
}
puts ""
puts "Sinks at the ends of each spread"
foreach {clock early_min late_max middle_min middle_max} $ends {
  puts [format "%-10s earliest %7.1f  %s" $clock [lindex $early_min 1] [lindex $early_min 0]]
  puts [format "%-10s latest   %7.1f  %s" "" [lindex $late_max 1] [lindex $late_max 0]]
  puts [format "%-10s nominal earliest %7.1f  %s" "" [lindex $middle_min 1] [lindex $middle_min 0]]
  puts [format "%-10s nominal latest   %7.1f  %s" "" [lindex $middle_max 1] [lindex $middle_max 0]]
}
puts ""
if {[llength $clock_slew_limits]} {
  puts "Clock-path slew against the SDC's limits (ps)"
  puts [format "%-14s %7s %7s %6s %6s  %s" clock pins worst limit over "worst pin"]
  foreach row $slew_rows {
    puts $row
  }
} else {
  puts "The SDC sets no clock-path slew limit (set_max_transition -clock_path), so no slew is checked"
}
puts ""
if {[llength $clock_failures]} {
  foreach failure $clock_failures {
    puts "FAIL $failure"
  }
  puts "CLOCK FAIL"
  set exit_status 1
} else {
  puts "CLOCK PASS"
}
