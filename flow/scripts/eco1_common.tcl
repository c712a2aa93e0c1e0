# Shared steps of the functional ECO stages (eco1_port.tcl, eco1_top.tcl)

# Design
proc eco_load {} {
  source $::env(PLATFORM_TCL)
  foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
  }
  read_db $::env(ECO_START_DB)
  set ::tcd_flow_sdc 1
  read_sdc $::env(FLOW_FUNC_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_propagated_clock [all_clocks]
}

# Nets and pins of the routed netlist
proc eco_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: no instance $name"
  }
  return $inst
}

proc eco_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO: [$inst getName] has no pin $pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "ECO: [$inst getName]/$pin is unconnected"
  }
  return $net
}

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "ECO: net [$net getName] has no driving cell"
}

proc eco_master {inst} {
  return [[$inst getMaster] getName]
}

proc eco_expect {inst master} {
  if {[eco_master $inst] ne $master} {
    error "ECO: [$inst getName] is [eco_master $inst], expected $master"
  }
}

proc eco_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

# One gate replaced by a gate of another function. The new gate takes the old one's place
# where it fits, and the router's incremental placement moves it to the nearest free sites
# otherwise. CONNECTIONS pairs each pin of the new gate with a net.
proc eco_replace {old name master connections} {
  set block [ord::get_db_block]
  set lib_master [[ord::get_db] findMaster $master]
  if {$lib_master eq "NULL"} {
    error "ECO: no library cell $master"
  }
  lassign [$old getLocation] x y
  set orient [$old getOrient]
  puts [format "ECO: %s (%s) at %.3f %.3f replaced by %s (%s)" [$old getName] [eco_master $old] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}] $name $master]
  odb::dbInst_destroy $old
  set new [odb::dbInst_create $block $lib_master $name]
  foreach {pin net} $connections {
    set iterm [$new findITerm $pin]
    if {$iterm eq "NULL"} {
      error "ECO: $master has no pin $pin"
    }
    $iterm connect $net
  }
  $new setOrient $orient
  $new setLocation $x $y
  $new setPlacementStatus PLACED
  lappend ::eco_new_cells $new
  return $new
}

# Every cell of the start but the fill is locked while the new cells are placed, and gets its
# own status back afterwards
proc eco_lock_start {} {
  set ::eco_start_status {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      continue
    }
    lappend ::eco_start_status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
  puts "ECO: [expr {[llength $::eco_start_status] / 2}] start cells locked"
}

proc eco_unlock_start {} {
  set block [ord::get_db_block]
  foreach {name status} $::eco_start_status {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus $status
    }
  }
}

# Placement and routing of the new cells, then fill and the stage's files
proc eco_finish {} {
  foreach new $::eco_new_cells {
    set_dont_touch [get_cells [$new getName]]
  }
  set result [eco_route_finish]
  puts "ECO: route $result"
  if {![dict exists $result violations] || [dict get $result violations] != 0} {
    error "ECO: routing left violations: $result"
  }
  foreach new $::eco_new_cells {
    lassign [$new getLocation] x y
    puts [format "ECO: %s (%s) placed at %.3f %.3f, %s" [$new getName] [eco_master $new] \
      [expr {$x / 1000.0}] [expr {$y / 1000.0}] [$new getPlacementStatus]]
  }
  eco_unlock_start
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement

  set fillers 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      incr fillers
    }
  }
  puts "ECO: $fillers filler cells"
  write_db $::env(ECO_DB)
  write_def $::env(ECO_DEF)
}
