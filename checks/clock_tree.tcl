# Clock skew, nominal and with OCV less common-path credit, insertion delay across both levels,
# and clock-path slew where the SDC limits it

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
      lappend sinks [list [get_full_name $pin] [expr {$early - $start}] [expr {$late - $start}] $edge]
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
  if {$limit eq ""} {
    return "-"
  }
  if {$figure > $limit} {
    lappend ::clock_failures [format "%s %.1f ps over the limit of %.0f ps" $name $figure $limit]
    return over
  }
  return met
}

# Clock network
# The walk starts at each source of the clock and follows the nets through buffers, clock
# gates and muxes to the register and macro clock pins. It steps into a partition by the net
# that carries the pin's name inside, so a load inside takes the driver outside as its parent.
# The parents make a tree over leaf pins. An output reached a second time, through another
# input of its cell, is noted, because the tree then no longer gives one path to a sink.
proc clock_tree {clock} {
  set parents {}
  set pins {}
  set merged {}
  set queue {}
  set seen {}
  foreach source [get_property [get_clocks $clock] sources] {
    set name [get_full_name $source]
    dict set pins $name $source
    dict set parents $name ""
    foreach net [get_nets -quiet -of_objects $source] {
      lappend queue [list $net $name]
    }
  }
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net driver
    set net_name [get_full_name $net]
    if {[dict exists $seen $net_name]} {
      continue
    }
    dict set seen $net_name 1
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin is_hierarchical]} {
        foreach inner [get_nets -quiet [get_full_name $pin]] {
          lappend queue [list $inner $driver]
        }
        continue
      }
      set name [get_full_name $pin]
      if {$name eq $driver} {
        continue
      }
      dict set pins $name $pin
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      dict set parents $name $driver
      set cell [get_cells -of_objects $pin]
      if {[get_property $pin is_register_clock] || [get_property $cell is_macro]
          || [get_property $cell is_memory]
          || ([get_property $cell is_sequential] && ![get_property $cell is_clock_gate])} {
        continue
      }
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        set output_name [get_full_name $output]
        if {[dict exists $parents $output_name]} {
          lappend merged $output_name
          continue
        }
        dict set pins $output_name $output
        dict set parents $output_name $name
        foreach next [get_nets -quiet -of_objects $output] {
          lappend queue [list $next $output_name]
        }
      }
    }
  }
  return [dict create parents $parents pins $pins merged $merged]
}

# Credit at a shared pin
# For two sinks on one source edge the credit is the spread of the pin's own arrival, late
# less early. Where the sinks take different edges, the pin carries a rise for one and a fall
# for the other. The timer then credits the late less the early derate factor on the
# undrated early arrival of the earlier transition, which is less (6.56 against 8.95 ps at a
# port_clk leaf buffer, fast corner), and we follow it.
proc shared_credit {pin clock edges} {
  set times [arrivals $pin $clock]
  set origin [arrivals [lindex [get_property [get_clocks $clock] sources] 0] $clock]
  set spreads {}
  set earliest ""
  foreach edge $edges {
    if {![dict exists $times $edge] || ![dict exists $origin $edge]} {
      return ""
    }
    lassign [dict get $times $edge] early late
    lappend spreads [expr {$late - $early}]
    set early [expr {$early - [lindex [dict get $origin $edge] 0]}]
    if {$earliest eq "" || $early < $earliest} {
      set earliest $early
    }
  }
  if {[llength $edges] == 1} {
    return [lindex $spreads 0]
  }
  set early_derate [dict get $::clock_derates early]
  set late_derate [dict get $::clock_derates late]
  return [expr {$earliest / $early_derate * ($late_derate - $early_derate)}]
}

# Skew with common-path credit
# For sinks a and b whose clock paths last share pin d, the skew is late(a) - early(b) less
# the credit at d, as in the timer's pessimism removal. One pass runs up the tree from the
# sinks: every pin keeps the latest late and the earliest early arrival below it for each
# source edge, and a pin with two or more branches compares the ends of different branches.
proc common_path_skew {clock sinks tree} {
  set parents [dict get $tree parents]
  set pins [dict get $tree pins]
  set below {}
  set branches {}
  set missing {}
  foreach sink $sinks {
    lassign $sink name early late edge
    if {![dict exists $parents $name]} {
      lappend missing $name
      continue
    }
    dict set below $name $edge [list $late $name $early $name]
  }
  set worst ""
  set failure ""
  foreach name [lreverse [dict keys $parents]] {
    if {[dict exists $branches $name]} {
      set list [dict get $branches $name]
      dict unset branches $name
      if {[llength $list] > 1} {
        set candidate [branch_pairs $clock [dict get $pins $name] $name $list]
        if {[dict exists $candidate failure]} {
          set failure [dict get $candidate failure]
        } elseif {[dict size $candidate]
            && ($worst eq "" || [dict get $candidate skew] > [dict get $worst skew])} {
          set worst $candidate
        }
      }
      set merged {}
      foreach branch $list {
        dict for {edge ends} $branch {
          lassign $ends late late_pin early early_pin
          if {![dict exists $merged $edge]} {
            dict set merged $edge $ends
            continue
          }
          lassign [dict get $merged $edge] top_late top_late_pin low_early low_early_pin
          if {$late > $top_late} {
            set top_late $late
            set top_late_pin $late_pin
          }
          if {$early < $low_early} {
            set low_early $early
            set low_early_pin $early_pin
          }
          dict set merged $edge [list $top_late $top_late_pin $low_early $low_early_pin]
        }
      }
      dict set below $name $merged
    }
    set parent [dict get $parents $name]
    if {$parent ne "" && [dict exists $below $name]} {
      dict lappend branches $parent [dict get $below $name]
      dict unset below $name
    }
  }
  return [dict create worst $worst missing $missing failure $failure]
}

# Latest late against earliest early over different branches of one shared pin. Two of each
# are kept, because the latest and the earliest can lie in one branch.
proc branch_pairs {clock pin name list} {
  set edges [lsort -unique [concat {*}[lmap branch $list {dict keys $branch}]]]
  set best {}
  set credits {}
  foreach late_edge $edges {
    foreach early_edge $edges {
      set lates {}
      set earlies {}
      set index 0
      foreach branch $list {
        if {[dict exists $branch $late_edge]} {
          lassign [dict get $branch $late_edge] late late_pin
          lappend lates [list $late $late_pin $index]
        }
        if {[dict exists $branch $early_edge]} {
          lassign [dict get $branch $early_edge] - - early early_pin
          lappend earlies [list $early $early_pin $index]
        }
        incr index
      }
      set lates [lrange [lsort -real -decreasing -index 0 $lates] 0 1]
      set earlies [lrange [lsort -real -increasing -index 0 $earlies] 0 1]
      foreach late $lates {
        foreach early $earlies {
          if {[lindex $late 2] == [lindex $early 2]} {
            continue
          }
          set key [lsort -unique [list $late_edge $early_edge]]
          if {![dict exists $credits $key]} {
            set credit [shared_credit $pin $clock $key]
            if {$credit eq ""} {
              return [dict create failure "$clock has no arrival at $name for the edges $key"]
            }
            dict set credits $key $credit
          }
          set credit [dict get $credits $key]
          set skew [expr {[lindex $late 0] - [lindex $early 0] - $credit}]
          if {![dict size $best] || $skew > [dict get $best skew]} {
            set best [dict create skew $skew late [lindex $late 0] late_pin [lindex $late 1] \
              early [lindex $early 0] early_pin [lindex $early 1] shared $name credit $credit]
          }
        }
      }
    }
  }
  return $best
}

# Cell outputs from the source down to a pin, which are the stages of its clock path
proc stages {tree name} {
  set parents [dict get $tree parents]
  set pins [dict get $tree pins]
  set path {}
  while {$name ne ""} {
    set pin [dict get $pins $name]
    if {[catch {get_property $pin direction} direction] == 0 && $direction eq "output"} {
      set path [linsert $path 0 $name]
    }
    set name [dict get $parents $name]
  }
  return $path
}

proc last_shared {tree first second} {
  set parents [dict get $tree parents]
  set above {}
  for {set name $first} {$name ne ""} {set name [dict get $parents $name]} {
    dict set above $name 1
  }
  for {set name $second} {$name ne ""} {set name [dict get $parents $name]} {
    if {[dict exists $above $name]} {
      return $name
    }
  }
  return ""
}

# Credit against the timer
# The timer's own pessimism removal on a few register-to-register paths of the clock, setup
# and hold, must give the credit that the tree gives at the pin where the two clock paths part.
# The paths start at the clock's registers, because the worst paths of a clock may all start
# at input ports (core_clk at the fast corner in release 1.4), which have no clock path.
proc timer_credits {clock tree edges} {
  set rows {}
  set failures {}
  foreach side {max min} {
    set found 0
    foreach path_end [find_timing_paths -path_delay $side -from [all_registers -clock $clock] \
        -to [get_clocks $clock] -group_path_count 50 -endpoint_path_count 1] {
      set start [get_property $path_end startpoint]
      if {[catch {get_cells -of_objects $start} cell] || ![llength $cell]} {
        continue
      }
      set launch [get_pins -quiet -of_objects $cell -filter "is_register_clock == true"]
      set capture [get_property $path_end endpoint_clock_pin]
      if {[llength $launch] != 1 || $capture in {"" NULL}} {
        continue
      }
      set launch [get_full_name $launch]
      set capture [get_full_name $capture]
      if {![dict exists $edges $launch] || ![dict exists $edges $capture]} {
        continue
      }
      set shared [last_shared $tree $launch $capture]
      set credit [shared_credit [dict get $tree pins $shared] $clock \
        [lsort -unique [list [dict get $edges $launch] [dict get $edges $capture]]]]
      # The timer gives the credit with the sign that it takes in the check, negative for hold
      set timer [expr {abs([$path_end crpr]) * 1e12}]
      set check [expr {$side eq "max" ? "setup" : "hold"}]
      set pair "[dict get $edges $launch] [dict get $edges $capture]"
      lappend rows [format "%-10s %-5s %-5s %7.2f %7.2f  %s" $clock $check $pair $credit $timer $shared]
      lappend rows [format "%-10s %-5s %-5s %7s %7s  from %s to %s" "" "" "" "" "" $launch $capture]
      if {abs($credit - $timer) > 0.5} {
        lappend failures [format "%s common-path credit %.1f ps at %s, the timer gives %.1f ps from %s to %s" \
          $clock $credit $shared $timer $launch $capture]
      }
      if {[incr found] == 2} {
        break
      }
    }
    if {!$found} {
      lappend failures "$clock has no [expr {$side eq "max" ? "setup" : "hold"}] path between its registers to compare the credit with the timer's"
    }
  }
  return [list $rows $failures]
}

proc limit_text {limit} {
  if {$limit eq ""} {
    return "none"
  }
  return [format %.0f $limit]
}

# Trees
set rows {}
set ends {}
set pairs {}
set credit_rows {}
set trees [list core_clk "" $core_skew_limit $core_insertion_limit]
foreach copy $copies {
  regexp {(\d+)$} $copy -> port
  lappend trees port_clk$port $copy $port_skew_limit $port_insertion_limit
}
# The specification sets no skew or insertion target for hclk, so its row is reported for the
# integration notes and not judged. Its tree must still be whole, as the others'.
if {[llength [get_clocks -quiet hclk]]} {
  lappend trees hclk "" "" ""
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

  # The OCV skew is judged against the same limit as the nominal one
  set tree [clock_tree $clock]
  set result [common_path_skew $clock $sinks $tree]
  set worst [dict get $result worst]
  set missing [dict get $result missing]
  if {[llength [dict get $tree merged]]} {
    lappend clock_failures "$clock reconverges at [llength [dict get $tree merged]] pins, first\
      [lindex [dict get $tree merged] 0], so the tree gives no single shared path"
  }
  if {[llength $missing]} {
    lappend clock_failures "$clock: [llength $missing] sinks not reached by the walk of its tree, first [lindex $missing 0]"
  }
  if {[dict get $result failure] ne ""} {
    lappend clock_failures [dict get $result failure]
  }
  if {$worst eq ""} {
    set ocv_skew 0.0
  } else {
    set ocv_skew [dict get $worst skew]
    lappend pairs $clock $worst [stages $tree [dict get $worst late_pin]] \
      [stages $tree [dict get $worst early_pin]]
  }
  set ocv_verdict [judge "$clock OCV skew" $ocv_skew $skew_limit]
  set edges [dict create {*}[concat {*}[lmap sink $sinks {list [lindex $sink 0] [lindex $sink 3]}]]]
  lassign [timer_credits $clock $tree $edges] compared disagreements
  lappend credit_rows {*}$compared
  lappend clock_failures {*}$disagreements

  lappend rows [format "%-10s %7d %8.1f %8.1f %8.1f %6s %-5s %-5s %8.1f %8.1f %6s %-5s" $clock \
    [dict get $figures count] [dict get $figures nominal_skew] [dict get $figures derated_skew] \
    $ocv_skew [limit_text $skew_limit] $skew_verdict $ocv_verdict $insertion \
    [lindex [dict get $figures late_max] 1] [limit_text $insertion_limit] $insertion_verdict]
  lappend ends $clock [dict get $figures early_min] [dict get $figures late_max] \
    [dict get $figures middle_min] [dict get $figures middle_max]
}

# Clock-path slew
# Only where the SDC limits the slew on clock paths, over every pin of the clock's network
# from its source to the register and macro clock pins. A lane clock's network is its output
# pin and the gate that drives it.
set slew_rows {}
foreach limit $clock_slew_limits {
  lassign $limit value clocks
  foreach clock $clocks {
    set worst ""
    set over 0
    set pins [dict values [dict get [clock_tree $clock] pins]]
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
puts "counted from the clock pin of the top. Skew and insertion are judged on nominal delays, as"
puts "the sign-off command's clock figures are. The derated columns add the 5% on each side with"
puts "no credit for the shared part of the tree. The OCV column is the derated skew of the worst"
puts "pair of sinks less the credit for the path that they share, as the timer removes it, and is"
puts "judged against the same limit. hclk has no limit in the specification and is not judged."
puts [format "%-10s %7s %8s %8s %8s %6s %-5s %-5s %8s %8s %6s %-5s" clock sinks skew derated ocv \
  limit skew ocv insertion derated limit ""]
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
puts "Worst pair with common-path credit (OCV skew = late - early - credit)"
foreach {clock worst late_stages early_stages} $pairs {
  set shared [dict get $worst shared]
  set level [expr {[lsearch -exact $late_stages $shared] + 1}]
  puts [format "%-10s OCV skew %6.1f = %6.1f - %6.1f - %5.1f" $clock [dict get $worst skew] \
    [dict get $worst late] [dict get $worst early] [dict get $worst credit]]
  puts [format "%-10s late   %s" "" [dict get $worst late_pin]]
  puts [format "%-10s early  %s" "" [dict get $worst early_pin]]
  puts [format "%-10s shared to %s, stage %d of %d on the late path and of %d on the early one" "" \
    $shared $level [llength $late_stages] [llength $early_stages]]
  puts [format "%-10s then   %s (late), %s (early)" "" \
    [expr {$level < [llength $late_stages] ? [lindex $late_stages $level] : "the sink"}] \
    [expr {$level < [llength $early_stages] ? [lindex $early_stages $level] : "the sink"}]]
}
puts ""
puts "Common-path credit against the timer's, at the pin where launch and capture clock paths part (ps)"
puts [format "%-10s %-5s %-5s %7s %7s  %s" clock check edges tree timer "shared pin"]
foreach row $credit_rows {
  puts $row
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
