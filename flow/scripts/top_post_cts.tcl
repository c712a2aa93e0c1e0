# Hook after the top's clock tree

# Constraints again, now with the tree
set ::clock_tree_built 1
set ::tcd_flow_sdc 1
read_sdc $::env(FLOW_FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM clock buffers
# Each SRAM gets a clock buffer of its own beside its clock pins. The buffer is fed from the
# nearest leaf of the register tree, and then from one level further up at a time, until the
# SRAM is clocked SRAM_CLOCK_ADVANCE ahead of the mean register arrival at the slow corner.
# Hung on a leaf net itself, an SRAM sat on a long branch and was clocked up to 130 ps after
# its registers, which hold repair then paid for at every address and data input.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set advance $::env(SRAM_CLOCK_ADVANCE)

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set leaves [dict create]
set arrivals {}
foreach net [$block getNets] {
  if {![string match clknet_leaf_*_core_clk [$net getName]]} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq ""} {
    continue
  }
  dict set leaves [$net getName] $driver
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] ne "CLOCK"} {
      continue
    }
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {[get_property $pin is_register_clock]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
}
set sum 0.0
foreach arrival $arrivals {
  set sum [expr {$sum + $arrival}]
}
set register_mean [expr {$sum / [llength $arrivals]}]
puts [format "SRAM clocks: mean register arrival %.1f ps over %d registers" $register_mean \
  [llength $arrivals]]

set index 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} {
    continue
  }
  set pins {}
  foreach pin {rclk wclk} {
    if {[odb::dbStringProperty_find $inst tcd_${pin}_clock] ne "NULL"} {
      lappend pins [$inst findITerm $pin]
    }
  }
  if {[llength $pins] == 0} {
    continue
  }
  lassign [pin_center [lindex $pins 0]] pin_x pin_y

  # Nearest leaf buffer
  set best ""
  set best_distance -1
  dict for {name driver} $leaves {
    lassign [[$driver getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }

  set name clkbuf_sram_$index
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set outline [$inst getBBox]
  set width [$buffer_master getWidth]
  if {$pin_x - [$outline xMin] < [$outline xMax] - $pin_x} {
    $buffer setLocation [expr {$pin_x - 2 * $width}] $pin_y
  } else {
    $buffer setLocation [expr {$pin_x + $width}] $pin_y
  }
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }

  # Walk up the tree until the SRAM meets its aim
  set aim [expr {$register_mean - $advance}]
  set sram_pin [get_pins [$inst getName]/[[[lindex $pins 0] getMTerm] getName]]
  set driver $best
  while {1} {
    set source [$driver getNet]
    [$buffer findITerm A] connect $source
    estimate_parasitics -placement
    set arrival [get_property $sram_pin arrival_max_rise]
    set input [[$driver getInst] findITerm A]
    if {$arrival <= $aim || $input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set parent [net_driver [$input getNet]]
    if {$parent eq ""} {
      break
    }
    [$buffer findITerm A] disconnect
    set driver $parent
  }
  puts [format "SRAM clocks: [$inst getName] from %s through %s at %.1f ps, aim %.1f ps" \
    [$source getName] $name $arrival $aim]
  incr index
}
global_connect
detailed_placement

# Scan chains along the tree
if {[info exists ::env(SCAN_REORDER)] && $::env(SCAN_REORDER) ne ""} {
  source [file join [file dirname [info script]] scan_reorder.tcl]
}

# Repair
estimate_parasitics -placement
repair_timing -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
