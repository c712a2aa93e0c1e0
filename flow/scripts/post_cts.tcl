# After the clock tree: SRAM clocks onto the register tree, constraints for the built tree,
# then setup and hold repair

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

# Constraints again, now with the tree: port budgets count from the mean arrival at the
# port registers
set ::clock_tree_built 1
set ::tcd_flow_sdc 1
read_sdc $::env(FLOW_FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
