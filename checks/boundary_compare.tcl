# Partition boundary table: the timing view at the top against flat timing, from session logs

set slack [dict create]
set sessions {}
foreach log $argv {
  set channel [open $log]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^BOUNDARY (model|flat) (\S+) (\S+) (\S+) (setup|hold) (\S+)$} $line \
        -> side mode corner group check value]} {
      dict set slack [list $mode $corner $group $check] $side $value
      if {[list $mode $corner] ni $sessions} {
        lappend sessions [list $mode $corner]
      }
    }
  }
  close $channel
}

set groups {bus_inputs bus_returns lanes scan_inputs scan_outputs resets}
set failures {}
puts "Partition boundary: worst slack through the timing view at the top against flat timing (ps)"
puts [format "%-6s %-7s %-13s %-6s %9s %9s %12s" mode corner group check model flat model-flat]
foreach session $sessions {
  lassign $session mode corner
  foreach group $groups {
    foreach check {setup hold} {
      set key [list $mode $corner $group $check]
      set model -
      set flat -
      if {[dict exists $slack $key model]} {
        set model [dict get $slack $key model]
      }
      if {[dict exists $slack $key flat]} {
        set flat [dict get $slack $key flat]
      }
      set difference ""
      if {$model ne "-" && $flat ne "-"} {
        set difference [format %+.1f [expr {$model - $flat}]]
      } elseif {$model ne $flat} {
        set difference "timed on one side only"
      }
      puts [format "%-6s %-7s %-13s %-6s %9s %9s %12s" $mode $corner $group $check $model $flat $difference]
    }
  }
}

# Every group must be timed on each side in some session
foreach group $groups {
  foreach side {model flat} {
    set timed 0
    dict for {key values} $slack {
      if {[lindex $key 2] eq $group && [dict exists $values $side] && [dict get $values $side] ne "-"} {
        set timed 1
      }
    }
    if {!$timed} {
      lappend failures "$group is timed in no $side session"
    }
  }
}

puts ""
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "BOUNDARY FAIL"
  exit 1
}
puts "BOUNDARY PASS"
