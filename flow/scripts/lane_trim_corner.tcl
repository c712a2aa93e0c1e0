# Lane window of every lane clock for each threshold voltage of its last gates, at one
# corner, on extracted parasitics of the routed layout (extract.tcl)
set corner $::env(LANE_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(LANE_DB)

set ::clock_tree_built 1
set ::tcd_flow_sdc 1
read_sdc $::env(FLOW_FUNC_SDC)
set_propagated_clock [all_clocks]
# Parasitics as the sign-off run extracts them, from the trim's own extraction
read_spef $::env(LANE_SPEF)

# Worst setup and hold slack over the data ports of a lane clock's lane
proc lane_slack {port} {
  regsub {_clk$} [get_full_name $port] {_data[*]} pattern
  set data [get_ports $pattern]
  if {[llength $data] == 0} {
    error "no data ports $pattern for the lane clock [get_full_name $port]"
  }
  set setup ""
  set hold ""
  foreach bit $data {
    set bit_setup [get_property $bit slack_max]
    set bit_hold [get_property $bit slack_min]
    if {$setup eq "" || $bit_setup < $setup} {
      set setup $bit_setup
    }
    if {$hold eq "" || $bit_hold < $hold} {
      set hold $bit_hold
    }
  }
  return [list $setup $hold]
}

# Every flavor of each gate, all combinations
proc flavors {master} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem]} {
    return [list $master]
  }
  return [list ${stem}R ${stem}L ${stem}SL]
}

set table [open $::env(LANE_TABLE) w]
foreach line $::env(LANE_GATES) {
  set port [get_ports [lindex $line 0]]
  set cells [lrange $line 1 end]
  set combinations {{}}
  foreach cell $cells {
    set next {}
    foreach combination $combinations {
      foreach master [flavors [get_property [get_cells $cell] ref_name]] {
        lappend next [concat $combination [list $master]]
      }
    }
    set combinations $next
  }
  set originals [lmap cell $cells {get_property [get_cells $cell] ref_name}]
  foreach combination $combinations {
    foreach cell $cells master $combination {
      replace_cell [get_cells $cell] $master
    }
    lassign [lane_slack $port] setup hold
    puts $table [format "%s {%s} %.2f %.2f" [get_full_name $port] $combination $setup $hold]
  }
  foreach cell $cells master $originals {
    replace_cell [get_cells $cell] $master
  }
}
close $table
