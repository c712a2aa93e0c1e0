# Hook after the clock tree

# SRAM clock pins go to the nearest leaf net of their clock's register tree
set block [ord::get_db_block]
set leaves {}
foreach net [$block getNets] {
  if {![string match clknet_* [$net getName]]} {
    continue
  }
  set driver ""
  set sink ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[[$iterm getInst] isCore] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      set sink $iterm
    }
  }
  if {$driver eq "" || $sink eq ""} {
    continue
  }
  set clock [get_name [lindex [get_property [get_pins [[$sink getInst] getName]/[[$sink getMTerm] getName]] clocks] 0]]
  lassign [[$driver getInst] getLocation] x y
  lappend leaves [list $net $clock $x $y]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} {
    continue
  }
  lassign [$inst getLocation] sram_x sram_y
  foreach pin {rclk wclk} {
    set property [odb::dbStringProperty_find $inst tcd_${pin}_clock]
    if {$property eq "NULL"} {
      continue
    }
    set clock [$property getValue]
    set best ""
    set best_distance -1
    foreach leaf $leaves {
      lassign $leaf net leaf_clock x y
      if {$leaf_clock ne $clock} {
        continue
      }
      set distance [expr {abs($x - $sram_x) + abs($y - $sram_y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      utl::error FLW 921 "No $clock leaf for [$inst getName]/$pin"
    }
    [$inst findITerm $pin] connect $best
  }
}

# Scan chains along the tree, for the chains that the level names
if {[info exists ::env(SCAN_REORDER)] && $::env(SCAN_REORDER) ne ""} {
  source [file join [file dirname [info script]] scan_reorder.tcl]
}

# Constraints again, now with the tree: port budgets count from the mean arrival at the
# port registers
set ::clock_tree_built 1
set ::tcd_flow_sdc 1
read_sdc $::env(FLOW_FUNC_SDC)
set_propagated_clock [all_clocks]

# Forwarded clocks
# A forwarded clock leaves through registers and a few gates to its port. Those registers go
# onto the leaf that clocks most of the clock's data registers, and the data registers of
# other leaves join them, so that the clock and its data share the tree down to that leaf
# and the on-chip variation acts on the last cells alone.
proc driving_pins {net} {
  get_pins -quiet -of_objects $net -filter "direction == output"
}

proc register_clock_net {cell} {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin is_register_clock]} {
      return [list $pin [get_nets -of_objects $pin]]
    }
  }
  return {}
}

set moved_from {}
foreach clock [all_clocks] {
  if {![get_property $clock is_generated]} {
    continue
  }
  set port [get_ports -quiet [get_full_name [lindex [get_property $clock sources] 0]]]
  if {[llength $port] == 0 || [get_property $port direction] ne "output"} {
    continue
  }

  # Gates and registers between the port and the tree
  set gates {}
  set registers {}
  set pending [get_nets -of_objects $port]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach pin [driving_pins $net] {
      set cell [get_property $pin instance]
      if {[llength [register_clock_net $cell]] > 0} {
        lappend registers $cell
      } elseif {[regexp {^(INV|BUF|XNOR2|XOR2)x} [get_property $cell ref_name]]} {
        lappend gates $cell
        foreach input [get_pins -of_objects $cell -filter "direction == input"] {
          lappend pending [get_nets -of_objects $input]
        }
      }
    }
  }

  # Data registers: the starts of the paths that this clock captures at output ports
  set data_registers {}
  foreach output [all_outputs] {
    set path [lindex [find_timing_paths -path_delay max -to $output] 0]
    if {$path eq "" || [get_name [get_property $path endpoint_clock]] ne [get_name $clock]} {
      continue
    }
    set start [get_property [get_property $path startpoint] instance]
    if {[llength [register_clock_net $start]] > 0} {
      lappend data_registers $start
    }
  }
  if {[llength $registers] == 0 || [llength $data_registers] == 0} {
    continue
  }

  # Leaf of most data registers
  set counts [dict create]
  foreach cell $data_registers {
    dict incr counts [get_full_name [lindex [register_clock_net $cell] 1]]
  }
  set leaf [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
  set leaf_net [sta::sta_to_db_net [get_nets $leaf]]
  set count 0
  foreach cell [concat $registers $data_registers] {
    lassign [register_clock_net $cell] pin net
    if {[get_full_name $net] eq $leaf} {
      continue
    }
    set iterm [[sta::sta_to_db_inst $cell] findITerm [get_property $pin name]]
    lappend moved_from [[$iterm getNet] getName]
    $iterm disconnect
    $iterm connect $leaf_net
    incr count
  }
  puts "Forwarded clock [get_name $clock]: [llength $registers] clock and\
    [llength $data_registers] data registers on $leaf, $count moved"

  # The timer takes the gates for clock cells, and repair never sizes them. Where the level
  # names a threshold voltage for them, they move to it, which brings a lane clock some
  # 50 ps nearer its data at the slow corner.
  if {[info exists ::env(FORWARDED_CLOCK_VT)] && $::env(FORWARDED_CLOCK_VT) ne ""} {
    foreach cell $gates {
      set master [get_property $cell ref_name]
      if {[regsub {_ASAP7_75t_[LR]$} $master "_ASAP7_75t_$::env(FORWARDED_CLOCK_VT)" faster]} {
        replace_cell $cell [lindex [get_lib_cells */$faster] 0]
        puts "Forwarded clock [get_name $clock]: [get_full_name $cell] $master to $faster"
      }
    }
  }
}

# Tree buffers left without loads
set moved_from [lsort -unique $moved_from]
while {[llength $moved_from] > 0} {
  set net [$block findNet [lindex $moved_from 0]]
  set moved_from [lrange $moved_from 1 end]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1 || [llength [$net getBTerms]] > 0} {
    continue
  }
  set buffer [[lindex [$net getITerms] 0] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} {
    continue
  }
  set input_net [[$buffer findITerm A] getNet]
  puts "Clock tree buffer [$buffer getName] has no loads left and is removed"
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  lappend moved_from [$input_net getName]
}

# Repair
estimate_parasitics -placement
repair_timing -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
