# Scan chains, stitched by location after the first global placement
# One chain per clock domain. Cells are taken in bands across the block, each band in the
# other direction, with falling-edge flops at the end of the chain.
set block [ord::get_db_block]

# Scan flops by clock and edge
proc scan_flops {clock edge} {
  set flops {}
  foreach cell [all_registers -${edge}_clock $clock -cells] {
    set inst [[ord::get_db_block] findInst [get_full_name $cell]]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# Serpentine order by location
# A band is about as tall as the mean spacing of the chain's flops, and never under eight
# rows. A sparse chain then runs along the lane registers in bit order, where long hops
# would load their outputs unevenly.
proc serpentine {flops} {
  if {[llength $flops] == 0} {
    return {}
  }
  set block [ord::get_db_block]
  set site [[lindex [$block getRows] 0] getSite]
  set row_height [$site getHeight]
  set xs {}
  set ys {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set spread [expr {double([lindex $xs end] - [lindex $xs 0] + $row_height) * \
    ([lindex $ys end] - [lindex $ys 0] + $row_height)}]
  set band_height [expr {max(8, round(sqrt($spread / [llength $flops]) / $row_height)) * $row_height}]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set band [expr {$y / $band_height}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Falling-edge flops follow the rising ones, from the end nearer the last rising flop
proc join_edges {rising falling} {
  if {[llength $rising] > 0 && [llength $falling] > 1} {
    lassign [[lindex $rising end] getLocation] x y
    lassign [[lindex $falling 0] getLocation] first_x first_y
    lassign [[lindex $falling end] getLocation] last_x last_y
    if {abs($last_x - $x) + abs($last_y - $y) < abs($first_x - $x) + abs($first_y - $y)} {
      set falling [lreverse $falling]
    }
  }
  return [concat $rising $falling]
}

# A flop that samples a register of another clock is a synchronizer's first stage
proc first_sync_stage {inst clock} {
  set data_pin [get_pins [$inst getName]/D]
  foreach start [get_fanin -to $data_pin -startpoints_only -only_cells] {
    foreach pin [get_pins -of_objects $start -filter "direction == input"] {
      foreach start_clock [get_property $pin clocks] {
        if {[get_name $start_clock] ne $clock} {
          return 1
        }
      }
    }
  }
  return 0
}

# Cells left without loads once a tail net is handed over
proc remove_unloaded {insts} {
  while {[llength $insts] > 0} {
    set inst [lindex $insts 0]
    set insts [lrange $insts 1 end]
    set inputs {}
    set loaded 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
          set loaded 1
        }
      } else {
        lappend inputs $net
      }
    }
    if {$loaded} {
      continue
    }
    odb::dbInst_destroy $inst
    foreach net $inputs {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend insts [$iterm getInst]
        }
      }
    }
  }
}

# Stitch one chain from a scan input port to a port or to a pin of a block instance
proc stitch_chain {name flops head_port tail clock} {
  set block [ord::get_db_block]
  if {[llength $flops] == 0} {
    utl::warn FLW 911 "Scan chain $name has no flops"
    return
  }

  # The chain must not end on a synchronizer's first stage
  set last [expr {[llength $flops] - 1}]
  while {$last > 0 && [first_sync_stage [lindex $flops $last] $clock]} {
    incr last -1
  }
  set flops [concat [lrange $flops 0 [expr {$last - 1}]] [lrange $flops [expr {$last + 1}] end] \
    [list [lindex $flops $last]]]

  # Head
  set head_term [$block findBTerm $head_port]
  set previous [$head_term getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block $head_port]
    $head_term connect $previous
  }

  # Body
  foreach inst $flops {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # Tail
  lassign $tail kind target
  if {$kind eq "port"} {
    set tail_term [$block findBTerm $target]
    set old_net [$tail_term getNet]
    set drivers {}
    foreach iterm [$old_net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
        $iterm disconnect
      }
    }
    $tail_term disconnect
    $tail_term connect $previous
    if {[llength [$old_net getITerms]] == 0} {
      odb::dbNet_destroy $old_net
    }
    remove_unloaded $drivers
  } else {
    lassign $tail kind partition pin_name
    set target "[$partition getName]/$pin_name"
    set tail_term [$partition findITerm $pin_name]
    $tail_term disconnect
    $tail_term connect $previous
  }
  puts "Scan chain $name: [llength $flops] flops, $head_port to $target"
}

# Chains of each level
set design [$block getName]
if {$design eq "tcd_port"} {
  set core_flops [serpentine [scan_flops core_clk rise]]
  stitch_chain core $core_flops {scan_in[0]} {port scan_out[0]} core_clk
  set port_flops [join_edges [serpentine [scan_flops port_clk rise]] \
    [serpentine [scan_flops port_clk fall]]]
  stitch_chain port $port_flops {scan_in[1]} {port scan_out[1]} port_clk
} else {
  # Top: eight core_clk segments, each ending at its partition's core chain, then the hclk
  # chain
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "tcd_port"} {
      regexp {([0-9]+)\D*$} [$inst getName] -> number
      lappend partitions [list $number $inst]
    }
  }
  set partitions [lmap item [lsort -integer -index 0 $partitions] {lindex $item 1}]
  # The top's core flops are cut into four columns of equal count from west to east, and each
  # column into a north and a south half, for the partitions on either side of the spine.
  set keyed {}
  foreach inst [scan_flops core_clk rise] {
    lassign [$inst getLocation] x y
    lappend keyed [list $x $y $inst]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set column_size [expr {([llength $keyed] + 3) / 4}]
  set assigned [dict create]
  for {set column 0} {$column < 4} {incr column} {
    set members [lsort -integer -index 1 \
      [lrange $keyed [expr {$column * $column_size}] [expr {($column + 1) * $column_size - 1}]]]
    set half [expr {[llength $members] / 2}]
    dict set assigned [expr {$column + 4}] [lmap item [lrange $members 0 [expr {$half - 1}]] {lindex $item 2}]
    dict set assigned $column [lmap item [lrange $members $half end] {lindex $item 2}]
  }
  for {set port 0} {$port < 8} {incr port} {
    set flops {}
    if {[dict exists $assigned $port]} {
      set flops [serpentine [dict get $assigned $port]]
    }
    set partition [lindex $partitions $port]
    stitch_chain core$port $flops "scan_in\[$port\]" [list pin $partition {scan_in[0]}] core_clk
  }
  set hclk_flops [join_edges [serpentine [scan_flops hclk rise]] \
    [serpentine [scan_flops hclk fall]]]
  stitch_chain hclk $hclk_flops {scan_in[16]} {port scan_out[16]} hclk
}
