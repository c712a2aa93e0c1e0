# Scan chain lengths and polarities of a placed level, for the shift testbench
read_db $::env(SCAN_DB)
set block [ord::get_db_block]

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
    if {[string match INV* $master]} {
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

# Walk from scan_out back to scan_in
# Returns {flops inversions falling_flops_at_the_end status}.
proc walk_chain {block index} {
  set out [$block findBTerm "scan_out\[$index\]"]
  if {$out eq "NULL" || [$out getNet] eq "NULL"} {
    return [list 0 0 0 "scan_out\[$index\] is not connected"]
  }
  set net [$out getNet]
  set flops 0
  set inversions 0
  set tail_falling 0
  set rising_seen 0
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_in\[$index\]"} {
        return [list $flops $inversions $tail_falling complete]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return [list $flops $inversions $tail_falling "net [$net getName] has no driver"]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      incr flops
      incr inversions
      if {![lindex [flop_clock $inst] 1]} {
        set rising_seen 1
      } elseif {!$rising_seen} {
        incr tail_falling
      }
      set net [[$inst findITerm SI] getNet]
    } else {
      set inputs [signal_inputs $inst]
      if {[llength $inputs] != 1} {
        return [list $flops $inversions $tail_falling "stops at [$inst getName] ($master)"]
      }
      if {[string match INV* $master]} {
        incr inversions
      }
      set net [[lindex $inputs 0] getNet]
    }
    if {$net eq "NULL"} {
      return [list $flops $inversions $tail_falling "stops at an open pin of [$inst getName]"]
    }
  }
}

# Facts
# The expected length is the count of every scan flop of the chain's clock, so a flop that the
# stitching missed shows as a short chain in the simulation. Where the walk breaks off, the
# polarity is taken from that count alone.
set lengths {}
set inverted {}
set falling {}
set falling_last {}
set index 0
foreach clock $::env(SCAN_CLOCKS) {
  set length [expr {[dict exists $counts $clock,all] ? [dict get $counts $clock,all] : 0}]
  set edge_count [expr {[dict exists $counts $clock,falling] ? [dict get $counts $clock,falling] : 0}]
  lassign [walk_chain $block $index] walked inversions tail_falling status
  puts "scan flops on $clock: $length, $edge_count on the falling edge"
  if {$status eq "complete"} {
    puts "chain $index walk: complete, $walked flops, [expr {$inversions - $walked}] inverters,\
      the last $tail_falling on the falling edge, output [expr {$inversions % 2 ? "inverted" : "true"}]"
  } else {
    puts "chain $index walk: $status after $walked flops"
    set inversions $length
  }
  lappend lengths $length
  lappend inverted [expr {$inversions % 2}]
  lappend falling $edge_count
  lappend falling_last $tail_falling
  incr index
}
dict for {key count} $counts {
  lassign [split $key ,] root kind
  if {$kind eq "all" && $root ni $::env(SCAN_CLOCKS)} {
    puts "scan flops outside the chains' clocks: $count on [expr {$root eq "" ? "no clock port" : $root}]"
  }
}

set facts [open $::env(SCAN_FACTS) w]
puts $facts "localparam int CHAINS = [llength $lengths];"
puts $facts "localparam string CHAIN_CLOCK \[CHAINS\] = '{[join [lmap clock $::env(SCAN_CLOCKS) {format {"%s"} $clock}] {, }]};"
puts $facts "localparam int CHAIN_LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
puts $facts "localparam bit CHAIN_INVERTED \[CHAINS\] = '{[join $inverted {, }]};"
puts $facts "localparam int CHAIN_FALLING \[CHAINS\] = '{[join $falling {, }]};"
puts $facts "localparam int CHAIN_FALLING_LAST \[CHAINS\] = '{[join $falling_last {, }]};"
close $facts
