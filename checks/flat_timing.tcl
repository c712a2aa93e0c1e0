# Flat timing of the chip over both levels' netlists and parasitics, one mode and corner a session

proc given {name} {
  return [expr {[info exists ::env($name)] && $::env($name) ne ""}]
}

# The closing line tells make that the session ran to its end
set session_start [clock milliseconds]
proc session_end {status} {
  set peak ""
  catch {regexp {VmHWM:\s+(\d+)} [exec cat /proc/[pid]/status] -> peak}
  puts ""
  puts [format "Session %s %s: %.0f s, peak memory %s MB" $::mode $::corner \
    [expr {([clock milliseconds] - $::session_start) / 1000.0}] [expr {$peak eq "" ? "?" : $peak / 1024}]]
  exit $status
}

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set partition tcd_port
set failures {}

# Netlists
# Without LEF the timer links from Liberty alone, and -hier keeps every partition copy as an
# instance, so that its parasitics can be read under its own path.
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_TOP_NETLIST)
if {[given FLAT_PORT_NETLIST]} {
  read_verilog $::env(FLAT_PORT_NETLIST)
}
link_design -hier rockling_tcd

# Unresolved cells
set unresolved {}
set leaves [get_cells -hierarchical * -filter "is_hierarchical == false"]
foreach instance $leaves {
  if {[get_property $instance liberty_cell] in {"" NULL}} {
    lappend unresolved "[get_full_name $instance] ([get_property $instance ref_name])"
  }
}
if {[llength $unresolved]} {
  puts "Flat timing, mode $mode, corner $corner"
  puts "Unresolved cells: [llength $unresolved]"
  foreach item [lrange $unresolved 0 19] {
    puts "  $item"
  }
  puts "FLAT FAIL"
  session_end 1
}

# Parasitics
# Every copy of the partition takes the same extracted file under its own instance path
set copies [lsort [lmap cell [get_cells -filter "ref_name == $partition"] {get_full_name $cell}]]
if {[given FLAT_TOP_SPEF]} {
  read_spef $::env(FLAT_TOP_SPEF)
} else {
  puts "WARNING: no parasitics for the top level, whose nets are timed without wires"
  lappend failures "no parasitics for the top level"
}
set port_spefs {}
if {[given FLAT_PORT_SPEFS]} {
  set port_spefs $::env(FLAT_PORT_SPEFS)
}
foreach copy $copies {
  if {![dict exists $port_spefs $copy]} {
    puts "WARNING: no parasitics for $copy"
    lappend failures "no parasitics for $copy"
    continue
  }
  read_spef -path $copy [dict get $port_spefs $copy]
}
foreach copy [dict keys $port_spefs] {
  if {$copy ni $copies} {
    lappend failures "parasitics given for $copy, which is no copy of $partition"
  }
}

# Constraints
# The clock-path slew limits and the global cell derates that the SDC sets are noted on the
# way, for the clock tree check.
set clock_slew_limits {}
set clock_derates {early 1.0 late 1.0}
rename set_timing_derate sdc_set_timing_derate
proc set_timing_derate {args} {
  set positional [lsearch -all -inline -not -glob $args -*]
  if {[llength $positional] == 1 && "-cell_delay" in $args && "-data" ni $args} {
    foreach side {early late} {
      if {"-$side" in $args} {
        dict set ::clock_derates $side [lindex $positional 0]
      }
    }
  }
  sdc_set_timing_derate {*}$args
}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  set positional {}
  foreach word $args {
    if {$word ni {-clock_path -data_path -rise -fall}} {
      lappend positional $word
    }
  }
  lassign $positional value objects
  set clocks {}
  foreach object $objects {
    if {![catch {get_property $object period}]} {
      lappend clocks [get_name $object]
    }
  }
  if {[llength $clocks] && "-data_path" ni $args} {
    lappend ::clock_slew_limits [list $value $clocks]
  }
  sdc_set_max_transition {*}$args
}

unset -nocomplain ::tcd_flow_sdc ::tcd_views_sdc
set ::clock_tree_built 1
source $::env(FLAT_SDC)
if {[given FLAT_EXTRA_SDC]} {
  source $::env(FLAT_EXTRA_SDC)
}
rename set_max_transition {}
rename sdc_set_max_transition set_max_transition
rename set_timing_derate {}
rename sdc_set_timing_derate set_timing_derate
set_propagated_clock [all_clocks]

# Partition pins
# While a partition has no timing view, the SDC gives its bus pins the top's side of the bus
# budget. Here the paths run on into the partitions' registers, so those delays come off.
set bus_pins {}
set return_pins {}
foreach copy $copies {
  lappend bus_pins {*}[get_pins "$copy/bus_block[*] $copy/bus_trib[*] $copy/bus_valid"]
  lappend return_pins {*}[get_pins "$copy/credit $copy/port_up $copy/type_errors[*]"]
}
unset_output_delay -clock core_clk $bus_pins
unset_input_delay -clock core_clk $return_pins

# Partition exceptions
# The top's constraints end at the partition pins, so every copy takes the exceptions of the
# partition's own constraints, with their names under the copy's path. The partition's clocks,
# port delays, drivers, loads and derates are left out, since the top's apply here. So are
# exceptions on the partition's ports, where no path starts or ends in the flat design. An
# exception whose cells or pins match nothing fails the run, because that copy would then be
# timed without it.
namespace eval partition_sdc {
  variable replay_copy ""
  variable replay_applied 0
  variable replay_ports 0
  variable replay_unmatched {}

  foreach command {source create_clock create_generated_clock set_clock_uncertainty
      set_clock_latency set_propagated_clock set_input_delay set_output_delay set_driving_cell
      set_load set_timing_derate set_case_analysis at_mean_arrival get_clocks all_inputs
      all_outputs} {
    proc $command {args} {}
  }

  proc get_ports {args} {
    return partition_port
  }

  proc under_copy {finder arguments} {
    variable replay_copy
    variable replay_unmatched
    set patterns [lmap pattern [lindex $arguments end] {string cat $replay_copy / $pattern}]
    set found [$finder -quiet {*}[lrange $arguments 0 end-1] $patterns]
    if {![llength $found]} {
      lappend replay_unmatched "[namespace tail $finder] $patterns"
    }
    return $found
  }

  proc get_pins {args} {
    return [under_copy ::get_pins $args]
  }

  proc get_cells {args} {
    return [under_copy ::get_cells $args]
  }

  proc exception {command arguments} {
    variable replay_applied
    variable replay_ports
    variable replay_unmatched
    set points 0
    foreach option [lrange $arguments 0 end-1] objects [lrange $arguments 1 end] {
      if {![regexp {^-(rise_|fall_)?(from|to|through)$} $option]} {
        continue
      }
      if {$objects eq "partition_port"} {
        incr replay_ports
        return
      }
      if {![llength $objects]} {
        return
      }
      incr points
    }
    if {!$points} {
      lappend replay_unmatched "$command with no start, end or through point"
      return
    }
    ::$command {*}$arguments
    incr replay_applied
  }

  foreach command {set_max_delay set_min_delay set_false_path set_multicycle_path} {
    proc $command {args} "exception $command \$args"
  }
}

set channel [open $::env(FLAT_PORT_SDC)]
set port_sdc [read $channel]
close $channel
foreach copy $copies {
  set partition_sdc::replay_copy $copy
  namespace eval partition_sdc $port_sdc
}
set exceptions_applied $partition_sdc::replay_applied
set exceptions_on_ports $partition_sdc::replay_ports
foreach item [lsort -unique $partition_sdc::replay_unmatched] {
  lappend failures "partition exception matches nothing: $item"
}

# Annotation
# A driver without parasitics counts only if its net has loads. Outputs that drive nothing,
# such as unused carry outputs and inputs that the design leaves unread, are listed apart.
set annotation_limit 0
if {[given FLAT_ANNOTATION_LIMIT]} {
  set annotation_limit $::env(FLAT_ANNOTATION_LIMIT)
}
tee -quiet -variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
set unloaded 0
foreach line [split $annotation "\n"] {
  if {![regexp {^\s+(\S+)\s*$} $line -> name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {![llength $driver]} {
    set driver [get_ports -quiet $name]
  }
  set net [get_nets -quiet -of_objects $driver]
  if {[llength $net] && [get_property $net pin_capacitance] > 0} {
    lappend unannotated $name
  } else {
    incr unloaded
  }
}
if {[llength $unannotated] > $annotation_limit} {
  lappend failures "[llength $unannotated] loaded nets without parasitics, tolerance $annotation_limit"
}

# Constraint gaps
tee -quiet -variable setup_report {check_setup -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}
set gaps [lmap line [split [string trim $setup_report] "\n"] {string trim $line}]

# Worst paths by capturing clock
proc ends {side args} {
  return [find_timing_paths -path_delay $side -endpoint_path_count 1 -sort_by_slack {*}$args]
}

proc end_row {path_end} {
  return [format "  %9.1f  %-60s %s" [get_property $path_end slack] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}

proc clock_of {path_end} {
  set clock [get_property $path_end endpoint_clock]
  if {$clock in {"" NULL}} {
    return unclocked
  }
  return [get_name $clock]
}

# A first search brings the timer's warnings out ahead of the report
ends max -group_path_count 1
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
set lists {}
set worst {}
set violating {}
foreach side {max min} {
  set violations [ends $side -slack_max -0.001 -group_path_count 1000000]
  set count($side) [llength $violations]
  foreach path_end $violations {
    dict incr violating [list [clock_of $path_end] $side]
  }
  foreach clock $clocks {
    set found [lrange [ends $side -to [get_clocks $clock] -group_path_count 10] 0 9]
    if {![llength $found]} {
      continue
    }
    dict set worst $clock $side [get_property [lindex $found 0] slack]
    dict set lists $clock $side [lmap path_end $found {end_row $path_end}]
  }
  set overall [ends $side -group_path_count 1]
  set worst_overall($side) [expr {[llength $overall] ? [get_property [lindex $overall 0] slack] : ""}]
}
foreach side {max min} {
  if {$worst_overall($side) ne "" && $worst_overall($side) < 0} {
    lappend failures "negative [expr {$side eq "max" ? "setup" : "hold"}] slack, [format %.1f $worst_overall($side)] ps at worst, $count($side) endpoints"
  }
}

# Report
proc or_dash {value} {
  return [expr {$value eq "" ? "-" : [format %.1f $value]}]
}

puts ""
puts "Flat timing, mode $mode, corner $corner"
puts "Top netlist $::env(FLAT_TOP_NETLIST), partition netlist $::env(FLAT_PORT_NETLIST)"
puts "Copies of $partition: [llength $copies] ([join $copies {, }])"
puts "Leaf instances: [llength $leaves], unresolved 0"
puts "Top parasitics: [expr {[given FLAT_TOP_SPEF] ? $::env(FLAT_TOP_SPEF) : {NONE}}]"
foreach copy $copies {
  puts "Parasitics of $copy: [expr {[dict exists $port_spefs $copy] ? [dict get $port_spefs $copy] : {NONE}}]"
}
puts "Loaded nets without parasitics: [llength $unannotated] (tolerance $annotation_limit)"
foreach name [lrange $unannotated 0 19] {
  puts "  $name"
}
puts "Drivers without loads and without parasitics: $unloaded"
puts "Partition exceptions applied: $exceptions_applied over [llength $copies] copies, $exceptions_on_ports on partition ports left out"
puts "Constraint gaps:"
foreach line $gaps {
  puts "  $line"
}
if {![llength $gaps]} {
  puts "  none"
}

puts ""
puts "Worst slack by capturing clock (ps), with the count of violating endpoints"
puts [format "%-16s %10s %8s %10s %8s" clock setup failing hold failing]
foreach clock [concat $clocks unclocked] {
  if {![dict exists $worst $clock] && ![dict exists $violating [list $clock max]] \
      && ![dict exists $violating [list $clock min]]} {
    continue
  }
  set setup [expr {[dict exists $worst $clock max] ? [dict get $worst $clock max] : ""}]
  set hold [expr {[dict exists $worst $clock min] ? [dict get $worst $clock min] : ""}]
  set setup_failing [expr {[dict exists $violating [list $clock max]] ? [dict get $violating [list $clock max]] : 0}]
  set hold_failing [expr {[dict exists $violating [list $clock min]] ? [dict get $violating [list $clock min]] : 0}]
  puts [format "%-16s %10s %8d %10s %8d" $clock [or_dash $setup] $setup_failing [or_dash $hold] $hold_failing]
}
puts [format "%-16s %10s %8d %10s %8d" all [or_dash $worst_overall(max)] $count(max) [or_dash $worst_overall(min)] $count(min)]

foreach clock $clocks {
  foreach side {max min} {
    if {![dict exists $lists $clock $side]} {
      continue
    }
    puts ""
    puts "Worst [expr {$side eq "max" ? "setup" : "hold"}] paths captured by $clock"
    puts [format "  %9s  %-60s %s" slack startpoint endpoint]
    foreach row [dict get $lists $clock $side] {
      puts $row
    }
  }
}

puts ""
if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  puts "FLAT FAIL"
} else {
  puts "FLAT PASS"
}
set exit_status [expr {[llength $failures] > 0}]

# Further checks on the same session
if {[given FLAT_CHECKS]} {
  foreach script $::env(FLAT_CHECKS) {
    if {[catch {source $script} message]} {
      puts "ERROR in $script: $message"
      set exit_status 1
    }
  }
}

session_end $exit_status
