# Lane table document from the lane reports: tclsh checks/lane_table.tcl key value ..

set options [dict create {*}$argv]
set window 60.0
set lanes {0 1 2 3}
set ports {0 1 2 3 4 5 6 7}
set corners {slow fast}

proc refuse {message} {
  puts stderr "LANE TABLE FAIL $message"
  exit 1
}

# Reports
# A report holds one table per corner, each closed by its verdict line. Rows are kept by
# corner and by lane (partition) or port and lane (top).
proc read_report {file level nominal} {
  if {![file readable $file]} {
    refuse "$file: missing"
  }
  set channel [open $file]
  set text [read $channel]
  close $channel

  set tables {}
  set corner ""
  foreach line [split $text "\n"] {
    if {[regexp {^Lane skew at the (partition|top's) pins, corner (\S+), window \+/-(\d+) ps} \
        $line -> found corner width]} {
      if {($found eq "partition") != ($level eq "port")} {
        refuse "$file: a table of the $found pins, not of the $level"
      }
      if {$width != $::window} {
        refuse "$file: window of $width ps"
      }
      dict set tables $corner [dict create rows {} derated 1 verdict ""]
      continue
    }
    if {$corner eq ""} {
      continue
    }
    if {$line eq "Derates removed"} {
      dict set tables $corner derated 0
      continue
    }
    if {[string match "Data shifted*" $line]} {
      refuse "$file: $line"
    }
    if {[regexp {^LANE (PASS|FAIL)$} $line -> verdict]} {
      dict set tables $corner verdict $verdict
      set corner ""
      continue
    }
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] eq $corner && [string is integer -strict [lindex $words 1]]} {
      set fields [lrange $words 1 end]
      if {$level eq "port"} {
        set key [lindex $fields 0]
        set values [lrange $fields 1 end]
      } else {
        set key [lrange $fields 0 1]
        set values [lrange $fields 2 end]
      }
      if {[llength $values] != 7} {
        refuse "$file: row '$line' has [llength $values] figures, not 7"
      }
      set names {clock_early clock_late skew_min skew_max margin setup_slack hold_slack}
      set row [dict create]
      foreach name $names value $values {
        dict set row $name $value
      }
      dict set tables $corner rows $key $row
    }
  }

  set expected [expr {$level eq "port" ? 4 : 32}]
  foreach corner $::corners {
    if {![dict exists $tables $corner]} {
      refuse "$file: no table at the $corner corner"
    }
    set table [dict get $tables $corner]
    if {[dict get $table verdict] eq ""} {
      refuse "$file: the $corner table has no verdict line"
    }
    if {[dict get $table derated] == $nominal} {
      refuse "$file: the $corner table is [expr {$nominal ? {with} : {without}}] derates"
    }
    set count [dict size [dict get $table rows]]
    if {$count != $expected} {
      refuse "$file: the $corner table has $count lanes, not $expected"
    }
  }
  return $tables
}

set reports [dict create]
foreach {name level nominal} {port port 0 port_nominal port 1 top top 0 top_nominal top 1} {
  if {![dict exists $options $name]} {
    refuse "no $name report given"
  }
  dict set reports $name [read_report [dict get $options $name] $level $nominal]
}

proc row {report corner key} {
  return [dict get $::reports $report $corner rows $key]
}

proc keys {level} {
  if {$level eq "port"} {
    return $::lanes
  }
  set keys {}
  foreach port $::ports {
    foreach lane $::lanes {
      lappend keys [list $port $lane]
    }
  }
  return $keys
}

# Figures
# OCV on a side is how far the derates move that edge of the lane. The timer's slacks come
# from output delays that put the same window at its pins, so the smaller of the two is the
# margin with credit for the clock path that data and lane clock share. A slack below the
# table's own distance to the window means that the constraints hold another window.
proc figures {level corner key} {
  set derated [row $level $corner $key]
  set nominal [row ${level}_nominal $corner $key]
  dict with derated {}
  if {$setup_slack < $::window - $skew_max - 0.15 || $hold_slack < $skew_min + $::window - 0.15} {
    refuse "$level $corner $key: timer slack $setup_slack / $hold_slack below the window margin"
  }
  set ocv_late [expr {$skew_max - [dict get $nominal skew_max]}]
  set ocv_early [expr {[dict get $nominal skew_min] - $skew_min}]
  set credited [expr {min($setup_slack, $hold_slack)}]
  set nominal_credit [expr {min([dict get $nominal setup_slack], [dict get $nominal hold_slack]) \
    - [dict get $nominal margin]}]
  return [dict create clock_early $clock_early clock_late $clock_late skew_min $skew_min \
    skew_max $skew_max margin $margin nominal_margin [dict get $nominal margin] \
    ocv_late $ocv_late ocv_early $ocv_early credited $credited credit [expr {$credited - $margin}] \
    nominal_credit $nominal_credit]
}

proc ps {value} {
  return [format %+.1f $value]
}

# Simple reStructuredText table from a list of column titles and rows
proc simple_table {titles rows} {
  set widths {}
  foreach title $titles {
    lappend widths [string length $title]
  }
  foreach row $rows {
    set index 0
    foreach cell $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
      incr index
    }
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set lines [list $rule]
  lappend lines [join [lmap title $titles width $widths {format %-*s $width $title}] "  "]
  lappend lines $rule
  foreach row $rows {
    set cells [lmap cell $row width $widths {
      format [expr {[string is double -strict $cell] ? "%*s" : "%-*s"}] $width $cell
    }]
    lappend lines [string trimright [join $cells "  "]]
  }
  lappend lines $rule
  return [join $lines "\n"]
}

proc lane_name {level key} {
  if {$level eq "port"} {
    return [list $key]
  }
  return $key
}

proc skew_rows {level} {
  set rows {}
  foreach corner $::corners {
    foreach key [keys $level] {
      set figures [figures $level $corner $key]
      dict with figures {}
      lappend rows [list $corner {*}[lane_name $level $key] [format %.1f $clock_early] \
        [format %.1f $clock_late] [ps $skew_min] [ps $skew_max] [ps $margin]]
    }
  }
  return $rows
}

proc ocv_rows {level} {
  set rows {}
  foreach corner $::corners {
    foreach key [keys $level] {
      set figures [figures $level $corner $key]
      dict with figures {}
      lappend rows [list $corner {*}[lane_name $level $key] [format %.1f $ocv_early] \
        [format %.1f $ocv_late] [ps $margin] [ps $nominal_margin] [ps $credited]]
    }
  }
  return $rows
}

# Worst figures over one level and corner
proc worst {level corner} {
  set result [dict create]
  foreach key [keys $level] {
    set figures [figures $level $corner $key]
    foreach {name pick} {margin min ocv_late max ocv_early max credit_low min credit_high max \
        credited min nominal_margin min nominal_credit_low min nominal_credit_high max} {
      set value [dict get $figures [string map {_low "" _high ""} $name]]
      if {![dict exists $result $name] || ($pick eq "min" && $value < [dict get $result $name]) \
          || ($pick eq "max" && $value > [dict get $result $name])} {
        dict set result $name $value
        dict set result ${name}_lane $key
      }
    }
    if {[dict get $figures margin] < 0} {
      dict lappend result outside $key
    }
  }
  return $result
}

proc lane_words {level key} {
  if {$level eq "port"} {
    return "lane $key"
  }
  return "lane [lindex $key 1] of port [lindex $key 0]"
}

# Lanes outside the window, grouped by lane where the top has them in several ports
proc outside_words {level keys} {
  if {$level eq "port"} {
    return [join [lmap key $keys {lane_words $level $key}] ", "]
  }
  set groups {}
  set full {}
  foreach lane $::lanes {
    set ports [lmap key $keys {expr {[lindex $key 1] == $lane ? [lindex $key 0] : [continue]}}]
    if {[llength $ports] == [llength $::ports]} {
      lappend full $lane
    } elseif {[llength $ports] == 1} {
      lappend groups "lane $lane of port $ports"
    } elseif {[llength $ports] > 1} {
      lappend groups "lane $lane of ports [join [lrange $ports 0 end-1] {, }] and [lindex $ports end]"
    }
  }
  if {[llength $full] == 1} {
    set groups [linsert $groups 0 "lane $full of every port"]
  } elseif {[llength $full] > 1} {
    set groups [linsert $groups 0 "lanes [join [lrange $full 0 end-1] {, }] and [lindex $full end] of every port"]
  }
  return [join $groups ", "]
}

proc verdict {level} {
  set where [expr {$level eq "port" ? "the partition's pins" : "the top's pins"}]
  set sentences {}
  foreach corner $::corners {
    set worst [worst $level $corner]
    set count [expr {[dict exists $worst outside] ? [llength [dict get $worst outside]] : 0}]
    set smallest [format %.1f [dict get $worst margin]]
    set lane [lane_words $level [dict get $worst margin_lane]]
    if {$count == 0} {
      lappend sentences "At the $corner corner every lane at $where is inside the window,\
        with at least $smallest ps of margin ($lane)."
    } else {
      set names [outside_words $level [dict get $worst outside]]
      lappend sentences "At the $corner corner $count [expr {$count == 1 ? {lane} : {lanes}}] at $where [expr {$count == 1 ? {is} : {are}}]\
        outside the window ($names), by up to [format %.1f [expr {-[dict get $worst margin]}]] ps."
    }
  }
  return [join $sentences " "]
}

proc wrap {text} {
  set lines {}
  set line ""
  foreach word [regexp -all -inline {\S+} $text] {
    if {$line ne "" && [string length "$line $word"] > 92} {
      lappend lines $line
      set line $word
    } else {
      set line [expr {$line eq "" ? $word : "$line $word"}]
    }
  }
  lappend lines $line
  return [join $lines "\n"]
}

# Document
set port_run [dict get $options port_run]
set top_run [dict get $options top_run]
set all_inside 1
foreach level {port top} {
  foreach corner $corners {
    if {[dict exists [worst $level $corner] outside]} {
      set all_inside 0
    }
  }
}

set text {}
lappend text ".. Generated by make lane-table-doc (checks/lane_table.tcl) from the lane reports of the"
lappend text "   run named below. Make the target again rather than edit this file."
lappend text ""
lappend text "Lane skew table"
lappend text "==============="
lappend text ""
lappend text [wrap "Each partition sends its 66-bit block on four lanes of 18 data wires, and each lane has\
  a forwarded clock that rises half a port_clk period (640 ps) after its data. The specification\
  holds the data of every lane within \u00b1[format %.0f $window] ps of that offset, for all 32 lanes at both corners.\
  This table gives each lane at the partition's pins and at the top's pins, at the slow corner\
  (SS, 0.63 V, 100 C) and the fast corner (FF), with extracted parasitics and the 5% OCV derates of\
  the functional constraints."]
lappend text ""
lappend text [wrap "The partition's pins were measured on $port_run, and the top's pins on $top_run.\
  The partition's table is timed in OpenROAD on the partition alone, and the top's in the\
  layout tool on the flat chip, both levels' netlists with their extracted parasitics."]
lappend text ""
lappend text [wrap "Every figure is in ps. The clock columns give the lane clock's arrival at its pin, counted\
  from the falling port_clk edge at the port_clk pin of the same level: early is the arrival\
  with the early derate, which the setup check uses, and late the one with the late derate. Skew\
  is data minus (lane clock edge minus 640 ps). Skew min pairs the earliest data of the lane's\
  18 bits with the late clock, and skew max the latest data with the early clock. The margin is\
  the smaller distance from these to \u00b1[format %.0f $window] ps, so a negative margin is a lane outside the\
  window. No credit is given for the part of the clock path that data and lane clock share,\
  because the rising launch edge and the falling lane clock edge cross it on different devices."]
lappend text ""
lappend text "Result"
lappend text "------"
lappend text ""
lappend text [wrap "[verdict port] [verdict top]\
  [expr {$all_inside ? {Every lane meets the window at both levels and both corners.} : {The table does not yet meet the window on every lane.}}]"]
lappend text ""
lappend text "Partition pins"
lappend text "~~~~~~~~~~~~~~"
lappend text ""
lappend text [wrap "The eight partition copies are one layout, so each row holds for that lane of all eight\
  ports."]
lappend text ""
lappend text [simple_table {corner lane "clock early" "clock late" "skew min" "skew max" margin} [skew_rows port]]
lappend text ""
lappend text "Top pins"
lappend text "~~~~~~~~"
lappend text ""
lappend text [simple_table {corner port lane "clock early" "clock late" "skew min" "skew max" margin} [skew_rows top]]
lappend text ""

# OCV
set slow_port [worst port slow]
set slow_top [worst top slow]
set fast_port [worst port fast]
set fast_top [worst top fast]
proc one {value} {
  return [format %.1f $value]
}
proc span {worst name} {
  set low [one [dict get $worst ${name}_low]]
  set high [one [dict get $worst ${name}_high]]
  return [expr {$low eq $high ? $low : "$low to $high"}]
}
lappend text "OCV on the lane paths"
lappend text "---------------------"
lappend text ""
lappend text [wrap "We measured the share of OCV by timing the same runs again with the derates removed\
  (LANE_DERATES=off in the lane scripts). OCV on the early side is how far the derates move\
  skew min out, and on the late side how far they move skew max out. The derates act on\
  every cell and net, so these figures hold the OCV of the port_clk tree together with that\
  of the data path after its flop and of the lane clock's flops and gates. The specification's\
  lane budget sets aside 30 ps for OCV on each side."]
lappend text ""
lappend text [wrap "At the slow corner the derates take up to [one [dict get $slow_port ocv_early]] ps\
  on the early side and [one [dict get $slow_port ocv_late]] ps on the late side at the partition's pins, and\
  up to [one [dict get $slow_top ocv_early]] and [one [dict get $slow_top ocv_late]] ps at the top's pins.\
  At the fast corner they take up to [one [dict get $fast_port ocv_early]] and [one [dict get $fast_port ocv_late]] ps\
  at the partition's pins, and [one [dict get $fast_top ocv_early]] and [one [dict get $fast_top ocv_late]] ps at\
  the top's pins. Without derates the smallest margin at the slow corner would be\
  [one [dict get $slow_port nominal_margin]] ps at the partition's pins and [one [dict get $slow_top nominal_margin]] ps\
  at the top's pins."]
lappend text ""
lappend text [wrap "The timer's own slack against the same window credits the shared clock path (clock\
  reconvergence pessimism removal). That credit would return [span $slow_port credit] ps a lane\
  at the partition's pins and [span $slow_top credit] ps at the top's pins, at the slow corner,\
  and [span $fast_port credit] ps and [span $fast_top credit] ps at the fast corner. With it the\
  smallest slow-corner margin would be [one [dict get $slow_port credited]] ps at the partition's pins\
  and [one [dict get $slow_top credited]] ps at the top's pins. The table above does not take this credit.\
  Most of it is the OCV of the port_clk tree that data and lane clock share. The rest stays\
  when the derates are removed, [span $slow_port nominal_credit] ps at the partition's pins and\
  [span $slow_top nominal_credit] ps at the top's pins at the slow corner, because the two timers do not credit the shared path alike."]
lappend text ""
lappend text [simple_table {corner lane "OCV early" "OCV late" margin "no derates" "with credit"} [ocv_rows port]]
lappend text ""
lappend text [simple_table {corner port lane "OCV early" "OCV late" margin "no derates" "with credit"} [ocv_rows top]]
lappend text ""

# The document is UTF-8 whatever the locale, so that every shell wraps and writes it alike
fconfigure stdout -encoding utf-8
puts [join $text "\n"]
