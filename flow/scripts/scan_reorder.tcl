# Scan chains taken leaf by leaf along the clock tree
# Two chain neighbours on different leaves see the on-chip variation of both branches, and
# at the fast corner a shift path of one clock-to-output then misses hold. We therefore walk
# each named chain one leaf at a time. The first and last flops keep their places, so the
# chain still starts and ends where the stitching put it.

# Flop or port that drives a net, through buffers
proc scan_source {net} {
  while {1} {
    if {[llength [$net getBTerms]] > 0} {
      return [list port $net]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [list none $net]
    }
    set inst [$driver getInst]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      return [list flop $inst]
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return [list none $net]
    }
    set net [[lindex $inputs 0] getNet]
  }
}

# Chain order from the scan input port, following each flop's predecessor
proc scan_chain {head_port} {
  set block [ord::get_db_block]
  set next [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm SI] getNet]
    if {$net eq "NULL"} {
      continue
    }
    lassign [scan_source $net] kind source
    if {$kind eq "flop"} {
      dict set next [$source getName] $inst
    } elseif {$kind eq "port" && [[lindex [$source getBTerms] 0] getName] eq $head_port} {
      dict set next $head_port $inst
    }
  }
  set chain {}
  set key $head_port
  while {[dict exists $next $key]} {
    set inst [dict get $next $key]
    lappend chain $inst
    set key [$inst getName]
    if {[llength $chain] > [dict size $next]} {
      utl::error FLW 931 "Scan chain from $head_port does not end"
    }
  }
  return $chain
}

# Buffers left without loads once their scan input has moved
proc remove_unloaded_buffers {nets} {
  foreach net $nets {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
      set driver ""
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        } else {
          incr loads
        }
      }
      if {$driver eq "" || $loads > 0} {
        break
      }
      set inst [$driver getInst]
      if {[string match SDF* [[$inst getMaster] getName]]} {
        break
      }
      set input_net "NULL"
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set input_net [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      set net $input_net
    }
  }
}

# Nearest-neighbour walk through the flops of one leaf, from the flop nearest to start and
# ending on last when given
proc nearest_path {members start last} {
  set left {}
  foreach inst $members {
    if {$inst ne $last} {
      lappend left $inst
    }
  }
  lassign [$start getLocation] x y
  set path {}
  while {[llength $left] > 0} {
    set best 0
    set best_distance -1
    set position 0
    foreach inst $left {
      lassign [$inst getLocation] inst_x inst_y
      set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $position
        set best_distance $distance
      }
      incr position
    }
    set inst [lindex $left $best]
    set left [lreplace $left $best $best]
    lappend path $inst
    lassign [$inst getLocation] x y
  }
  if {$last ne ""} {
    lappend path $last
  }
  return $path
}

# Chain length and longest hop, in microns
proc chain_length {chain} {
  set length 0
  set longest 0
  set previous ""
  foreach inst $chain {
    lassign [$inst getLocation] x y
    if {$previous ne ""} {
      set hop [expr {abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
      incr length $hop
      set longest [expr {max($longest, $hop)}]
    }
    set previous [list $x $y]
  }
  return [list [ord::dbu_to_microns $length] [ord::dbu_to_microns $longest]]
}

proc reorder_chain {head_port} {
  set block [ord::get_db_block]
  set chain [scan_chain $head_port]
  set count [llength $chain]
  if {$count < 3} {
    return
  }

  # Leaves in order of their mean place in the chain, rising-edge flops ahead of falling
  set groups [dict create]
  set index 0
  foreach inst $chain {
    set edge [expr {[string match SDFL* [[$inst getMaster] getName]] ? 1 : 0}]
    set leaf [[[$inst findITerm CLK] getNet] getName]
    dict lappend groups [list $edge $leaf] [list $index $inst]
    incr index
  }
  set keyed {}
  dict for {group members} $groups {
    set sum 0
    foreach member $members {
      incr sum [lindex $member 0]
    }
    set indices [lmap member $members {lindex $member 0}]
    set place [expr {(0 in $indices) ? 0 : ([expr {$count - 1}] in $indices ? 2 : 1)}]
    if {(0 in $indices) && ([expr {$count - 1}] in $indices)} {
      return
    }
    lappend keyed [list $place [lindex $group 0] [expr {double($sum) / [llength $members]}] $members]
  }
  set order {}
  set ranked [lsort -integer -index 0 [lsort -integer -index 1 [lsort -real -index 2 $keyed]]]
  set last_group [expr {[llength $ranked] - 1}]
  set group_index 0
  foreach group $ranked {
    set members [lmap member [lindex $group 3] {lindex $member 1}]
    if {$group_index == 0} {
      set order [nearest_path $members [lindex $members 0] ""]
    } elseif {$group_index == $last_group} {
      set order [concat $order [nearest_path $members [lindex $order end] [lindex $members end]]]
    } else {
      set order [concat $order [nearest_path $members [lindex $order end] ""]]
    }
    incr group_index
  }

  # Reconnect every scan input whose predecessor changed
  set head_net [[$block findBTerm $head_port] getNet]
  set old_nets {}
  set moved 0
  set previous ""
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    lassign [scan_source [$scan_input getNet]] kind source
    set same [expr {($previous eq "" && $kind eq "port") || \
      ($previous ne "" && $kind eq "flop" && [$source getName] eq [$previous getName])}]
    if {!$same} {
      lappend old_nets [$scan_input getNet]
      $scan_input disconnect
      if {$previous eq ""} {
        $scan_input connect $head_net
      } else {
        $scan_input connect [[$previous findITerm QN] getNet]
      }
      incr moved
    }
    set previous $inst
  }
  remove_unloaded_buffers $old_nets

  lassign [chain_length $chain] old_length old_longest
  lassign [chain_length $order] new_length new_longest
  puts [format "Scan chain from %s: %d flops on %d leaves, %d scan inputs reconnected" \
    $head_port $count [dict size $groups] $moved]
  puts [format "Scan chain from %s: %.0f um long, longest hop %.1f um (before %.0f um, %.1f um)" \
    $head_port $new_length $new_longest $old_length $old_longest]
}

foreach head_port $::env(SCAN_REORDER) {
  reorder_chain $head_port
}
