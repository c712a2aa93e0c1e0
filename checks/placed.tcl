# Constraints, legality and supplies of a placed level
set failures 0

proc fail {kind item} {
  global failures
  puts "FAIL $kind $item"
  incr failures
}

proc given {name} {
  return [expr {[info exists ::env($name)] && $::env($name) ne ""}]
}

# Design
# The layout tool reads its own database. OpenROAD cannot, so it gets the DEF and the LEFs.
if {[given PLACED_DB]} {
  read_db $::env(PLACED_DB)
} else {
  foreach lef $::env(PLACED_LEFS) {
    read_lef $lef
  }
  read_def $::env(PLACED_DEF)
}
set block [ord::get_db_block]

# The test cases break the design here
if {[given PLACED_EDIT]} {
  source $::env(PLACED_EDIT)
}

foreach lib $::env(PLACED_LIBS) {
  read_liberty $lib
}

# Functional constraints
# The flow's marker stays unset, so that case analysis holds scan_en and test_mode low. A name
# that matches nothing is only a warning of the timer, so the warnings are kept and searched.
unset -nocomplain ::tcd_flow_sdc ::tcd_views_sdc ::clock_tree_built
foreach sdc $::env(PLACED_SDC) {
  set sdc_log ""
  if {[catch {tee -quiet -variable sdc_log [list source $sdc]} message]} {
    fail sdc_error "[file tail $sdc]: $message"
  }
  foreach line [split $sdc_log "\n"] {
    if {[regexp {\[WARNING (STA-[0-9]+)\] (.*not found.*)$} $line -> id text]} {
      fail unmatched_constraint "[file tail $sdc]: $text ($id)"
    }
  }
}

# Timing setup
proc setup_items {option} {
  tee -quiet -variable report [list check_setup -verbose $option]
  set items {}
  foreach line [split $report "\n"] {
    if {[regexp {^\s+(\S.*)$} $line -> item]} {
      lappend items [string trim $item]
    }
  }
  return $items
}

# A port that carries a clock definition, such as a forwarded lane clock, is timed as a clock and
# its lane's data are timed against it. The timer still lists it as an output without a delay.
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}

# A pin bounded by set_max_delay alone, such as a partition's reset pin at the top, is listed too,
# although the timer gives it a required time. An item counts only where the timer finds no slack.
proc has_slack {item} {
  set object [get_pins -quiet $item]
  if {$object eq ""} {
    set object [get_ports -quiet $item]
  }
  if {$object eq ""} {
    return 0
  }
  set slack [get_property $object slack_max]
  return [expr {[string is double -strict $slack] && abs($slack) < 1e29}]
}

# OpenROAD still counts an output as delayed after unset_output_delay, so every output is also
# asked for its slack.
set endpoints [setup_items -unconstrained_endpoints]
foreach port [all_outputs] {
  set name [get_full_name $port]
  if {$name ni $endpoints} {
    lappend endpoints $name
  }
}
# Outputs that the level's constraints leave untimed on purpose, with a false path and a
# written reason, are named by the caller (PLACED_UNTIMED, glob patterns)
set untimed [expr {[info exists ::env(PLACED_UNTIMED)] ? $::env(PLACED_UNTIMED) : {}}]
foreach item $endpoints {
  set excused 0
  foreach pattern $untimed {
    if {[string match $pattern $item]} {
      set excused 1
    }
  }
  if {$item ni $clock_sources && !$excused && ![has_slack $item]} {
    fail unconstrained_endpoint $item
  }
}
foreach item [setup_items -no_clock] {
  fail unclocked_register $item
}
foreach item [setup_items -multiple_clock] {
  fail multiple_clocks $item
}

# Placement legality
close [file tempfile report_file]
set command [list check_placement -verbose -report_file_name $report_file]
if {[catch {tee -quiet -variable placement_log $command}]} {
  set input [open $report_file]
  set report [read $input]
  close $input
  set start [string first {"category"} $report]
  set categories [regexp -all -inline -indices -start $start \
    {"([A-Za-z_]+)":\s*\{\s*"description"} $report]
  set listed 0
  for {set index 0} {$index < [llength $categories]} {incr index 2} {
    set name_range [lindex $categories [expr {$index + 1}]]
    set category [string range $report {*}$name_range]
    set first [lindex $name_range 1]
    set next [lindex $categories [expr {$index + 2}] 0]
    set last [expr {$next eq "" ? [string length $report] : $next}]
    set body [string range $report $first $last]
    set instances [regexp -all -inline {"type":\s*"inst",\s*"name":\s*"([^"]+)"} $body]
    if {[llength $instances] == 0} {
      fail placement "$category"
    }
    foreach {match instance} $instances {
      fail placement "$category $instance"
    }
    incr listed
  }
  if {$listed == 0} {
    fail placement [lindex [split [string trim $placement_log] "\n"] end]
  }
}
file delete $report_file

# Macros
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {PLACED LOCKED FIRM COVER}} {
    fail unplaced_macro $name
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || \
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail macro_outside_core $name
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set box [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set other [[lindex $macros $j] getBBox]
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && \
        [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      fail macro_overlap "[[lindex $macros $i] getName] [[lindex $macros $j] getName]"
    }
  }
}

# Supply pins
# Each power pin must reach a power net and each ground pin a ground net.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      fail open_supply "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}

if {$failures} {
  puts "PLACED FAIL"
  exit 1
}
puts "PLACED PASS"
