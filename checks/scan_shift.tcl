# Scan chain lengths and polarities of a placed or routed level, for the shift testbench
read_db $::env(SCAN_DB)
set block [ord::get_db_block]

# Chains of the blocks that this level instantiates, as their own check wrote them
set block_chains [dict create]
if {[info exists ::env(SCAN_BLOCK_FACTS)]} {
  foreach file $::env(SCAN_BLOCK_FACTS) {
    source $file
  }
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# Inverting cells with one input
# Repair also uses the kit's clock inverters (CKINVDC) on data paths.
proc inverting {master} {
  return [regexp {^(CK)?INV} $master]
}

# Clock root of a clock pin, as {port inversions}
# The trace passes clock gates at their clock pin and buffers or inverters at their one input.
proc clock_root {iterm} {
  set inversions 0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $inversions]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs [signal_inputs $inst]
    if {[llength $inputs] != 1} {
      break
    }
    if {[inverting $master]} {
      incr inversions
    }
    set net [[lindex $inputs 0] getNet]
  }
  return [list "" $inversions]
}

# Scan flops by clock
# An SDFH flop takes the rising edge and an SDFL flop the falling one. Each stores the
# complement of its scan input, because the kit's scan flops have only a QN output.
proc flop_clock {inst} {
  regexp {^SDF([HL])} [[$inst getMaster] getName] -> edge
  lassign [clock_root [$inst findITerm CLK]] root inversions
  return [list $root [expr {($edge eq "L") != ($inversions % 2 == 1)}]]
}

set counts [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [flop_clock $inst] root falling
  dict incr counts $root,all
  if {$falling} {
    dict incr counts $root,falling
  }
}

proc count_of {key} {
  if {[dict exists $::counts $key]} {
    return [dict get $::counts $key]
  }
  return 0
}

# Walk from scan_out back to scan_in
# Where a chain passes through a block instance, the block's own facts stand for its chain.
proc walk_chain {block index} {
  set walk [dict create own 0 inner 0 inverters 0 parity 0 falling 0 inner_falling 0 tail_falling 0 \
    blocks {}]
  set out [$block findBTerm "scan_out\[$index\]"]
  if {$out eq "NULL" || [$out getNet] eq "NULL"} {
    return [dict replace $walk status "scan_out\[$index\] is not connected"]
  }
  set net [$out getNet]
  set rising_seen 0
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_in\[$index\]"} {
        return [dict replace $walk status complete]
      }
      if {[$bterm getIoType] eq "INPUT"} {
        return [dict replace $walk status "reaches the input [$bterm getName]"]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return [dict replace $walk status "net [$net getName] has no driver"]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      dict incr walk own
      lappend ::chain_order($index) [$inst getName]
      dict set walk parity [expr {![dict get $walk parity]}]
      if {![lindex [flop_clock $inst] 1]} {
        set rising_seen 1
      } else {
        dict incr walk falling
        if {!$rising_seen} {
          dict incr walk tail_falling
        }
      }
      set net [[$inst findITerm SI] getNet]
    } elseif {[dict exists $::block_chains $master]} {
      set pin [[$driver getMTerm] getName]
      set inner_chains [dict get $::block_chains $master]
      if {![regexp {^scan_out\[([0-9]+)\]$} $pin -> inner] || $inner >= [llength $inner_chains]} {
        return [dict replace $walk status "stops at $pin of [$inst getName] ($master)"]
      }
      set facts [lindex $inner_chains $inner]
      if {![dict get $facts complete]} {
        return [dict replace $walk status "enters chain $inner of [$inst getName], which is broken"]
      }
      dict incr walk inner [dict get $facts length]
      dict set walk parity [expr {[dict get $walk parity] ^ [dict get $facts inverted]}]
      dict incr walk inner_falling [dict get $facts falling]
      if {!$rising_seen} {
        dict incr walk tail_falling [dict get $facts falling_last]
        if {[dict get $facts falling_last] < [dict get $facts length]} {
          set rising_seen 1
        }
      }
      dict set walk blocks [linsert [dict get $walk blocks] 0 \
        "[dict get $facts length] in [$inst getName] chain $inner"]
      lappend ::chain_order($index) "[$inst getName] chain $inner"
      set net [[$inst findITerm "scan_in\[$inner\]"] getNet]
    } else {
      set inputs [signal_inputs $inst]
      if {[llength $inputs] != 1} {
        return [dict replace $walk status "stops at [$inst getName] ($master)"]
      }
      if {[inverting $master]} {
        dict incr walk inverters
        dict set walk parity [expr {![dict get $walk parity]}]
      }
      set net [[lindex $inputs 0] getNet]
    }
    if {$net eq "NULL"} {
      return [dict replace $walk status "stops at an open pin of [$inst getName]"]
    }
  }
}

# Facts
# Where a clock has one chain, the expected length is the count of every scan flop of that
# clock, so a flop that the stitching missed shows as a short chain in the simulation. Where
# several chains share a clock, each expects the flops that its walk found, and the testbench
# checks that the chains of the clock together hold all of its flops. Where the walk breaks
# off, the polarity is taken from the expected length alone.
set clocks $::env(SCAN_CLOCKS)
set clock_names {}
foreach clock $clocks {
  if {$clock in $clock_names} {
    continue
  }
  lappend clock_names $clock
  if {[count_of $clock,all] > 0} {
    puts "scan flops on $clock: [count_of $clock,all], [count_of $clock,falling] on the falling edge"
  }
}

set chains {}
set index 0
foreach clock $clocks {
  set walk [walk_chain $block $index]
  set inner [dict get $walk inner]
  if {[llength [lsearch -all -exact $clocks $clock]] > 1} {
    set own [dict get $walk own]
    set falling [expr {[dict get $walk falling] + [dict get $walk inner_falling]}]
  } else {
    set own [count_of $clock,all]
    set falling [expr {[count_of $clock,falling] + [dict get $walk inner_falling]}]
  }
  set status [dict get $walk status]
  if {$status eq "complete"} {
    set parity [dict get $walk parity]
    set inside ""
    if {[llength [dict get $walk blocks]] > 0} {
      set inside " and [join [dict get $walk blocks] {, }]"
    }
    puts "chain $index walk: complete, [dict get $walk own] flops$inside,\
      [dict get $walk inverters] inverters, the last [dict get $walk tail_falling] on the falling edge,\
      output [expr {$parity ? "inverted" : "true"}]"
  } else {
    puts "chain $index walk: $status after [expr {[dict get $walk own] + $inner}] flops"
    set parity [expr {($own + $inner) % 2}]
  }
  lappend chains [dict create clock $clock own $own inner $inner inverted $parity falling $falling \
    falling_last [dict get $walk tail_falling] complete [expr {$status eq "complete"}]]
  incr index
}
dict for {key count} $counts {
  lassign [split $key ,] root kind
  if {$kind eq "all" && $root ni $clocks} {
    puts "scan flops outside the chains' clocks: $count on [expr {$root eq "" ? "no clock port" : $root}]"
  }
}

# Testbench facts
proc chain_list {chains key} {
  return [join [lmap chain $chains {dict get $chain $key}] {, }]
}

set lengths [lmap chain $chains {expr {[dict get $chain own] + [dict get $chain inner]}}]
set facts [open $::env(SCAN_FACTS) w]
puts $facts "localparam int CHAINS = [llength $chains];"
puts $facts "localparam string CHAIN_CLOCK \[CHAINS\] = '{[join [lmap clock $clocks {format {"%s"} $clock}] {, }]};"
puts $facts "localparam int CHAIN_LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
puts $facts "localparam bit CHAIN_INVERTED \[CHAINS\] = '{[chain_list $chains inverted]};"
puts $facts "localparam int CHAIN_FALLING \[CHAINS\] = '{[chain_list $chains falling]};"
puts $facts "localparam int CHAIN_FALLING_LAST \[CHAINS\] = '{[chain_list $chains falling_last]};"
puts $facts "localparam int CHAIN_INNER \[CHAINS\] = '{[chain_list $chains inner]};"
puts $facts "localparam bit CHAIN_WALKED \[CHAINS\] = '{[chain_list $chains complete]};"
puts $facts "localparam int CLOCKS = [llength $clock_names];"
puts $facts "localparam string CLOCK_NAME \[CLOCKS\] = '{[join [lmap clock $clock_names {format {"%s"} $clock}] {, }]};"
puts $facts "localparam int CLOCK_FLOPS \[CLOCKS\] = '{[join [lmap clock $clock_names {count_of $clock,all}] {, }]};"
close $facts

# Chains of this level for the level above
if {[info exists ::env(SCAN_SUMMARY)]} {
  set summary [open $::env(SCAN_SUMMARY) w]
  puts $summary "# Scan chains of [$block getName]"
  set entries [lmap chain $chains length $lengths {
    dict create clock [dict get $chain clock] length $length inverted [dict get $chain inverted] \
      falling [dict get $chain falling] falling_last [dict get $chain falling_last] \
      complete [dict get $chain complete]
  }]
  puts $summary [list dict set block_chains [$block getName] $entries]
  close $summary
}

# Flops of each chain in order, from scan_out back to scan_in
if {[info exists ::env(SCAN_ORDER)]} {
  set order [open $::env(SCAN_ORDER) w]
  for {set index 0} {$index < [llength $chains]} {incr index} {
    if {[info exists ::chain_order($index)]} {
      foreach name $::chain_order($index) {
        puts $order "$index $name"
      }
    }
  }
  close $order
}
