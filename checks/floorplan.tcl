# Floorplan and scan targets of a placed level
# Usage: openroad -no_init -exit checks/floorplan.tcl with LEVEL, DEF, LEFS and CONFIG in the
# environment. Prints one line per check and FLOORPLAN PASS or FLOORPLAN FAIL last.
set level $::env(LEVEL)
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set failures 0

proc report {name ok detail} {
  global failures
  puts [format "%-5s %-22s %s" [expr {$ok ? "pass" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failures
  }
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# Settings of the flow
set config [read [open $::env(CONFIG)]]
regexp -line {^export MAX_ROUTING_LAYER\s*=\s*(\S+)} $config -> max_layer
set expected_layer [dict get {tcd_port M6 rockling_tcd M7} $level]
report routing_layer [expr {[info exists max_layer] && $max_layer eq $expected_layer}] \
  "MAX_ROUTING_LAYER [expr {[info exists max_layer] ? $max_layer : {unset}}], limit $expected_layer"

# Pin layers
set top_number [[[ord::get_db_tech] findLayer $expected_layer] getRoutingLevel]
set high_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_number} {
        incr high_pins
      }
    }
  }
}
report pin_layers [expr {$high_pins == 0}] "$high_pins signal pins above $expected_layer"

# Pin sides
proc pin_side {bterm} {
  global die
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list [expr {$y - [$die yMin]}] south [expr {[$die yMax] - $y}] north \
    [expr {$x - [$die xMin]}] west [expr {[$die xMax] - $x}] east]
  return [lindex [lsort -integer -stride 2 -index 0 $distances] 1]
}

proc pin_x {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

if {$level eq "tcd_port"} {
  set rules {
    {bus_* south} {credit south} {port_up south} {type_errors* south} {core_* south}
    {scan_* south} {test_mode south} {lane* north} {port_* north}
  }
} else {
  set rules {
    {in_* west} {ahb_* west} {core_* west} {hclk west} {hrst_n west} {scan_* west}
    {test_mode west} {p0_* north} {p1_* north} {p2_* north} {p3_* north}
    {port_clk0 north} {port_clk1 north} {port_clk2 north} {port_clk3 north}
    {port_rst_n0 north} {port_rst_n1 north} {port_rst_n2 north} {port_rst_n3 north}
    {p4_* south} {p5_* south} {p6_* south} {p7_* south}
    {port_clk4 south} {port_clk5 south} {port_clk6 south} {port_clk7 south}
    {port_rst_n4 south} {port_rst_n5 south} {port_rst_n6 south} {port_rst_n7 south}
  }
}
set wrong {}
set unmatched 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set side ""
  foreach rule $rules {
    if {[string match [lindex $rule 0] $name]} {
      set side [lindex $rule 1]
      break
    }
  }
  if {$side eq ""} {
    incr unmatched
  } elseif {[pin_side $bterm] ne $side} {
    lappend wrong $name
  }
}
report pin_sides [expr {[llength $wrong] == 0 && $unmatched == 0}] \
  "[llength $wrong] on the wrong side [lrange $wrong 0 4], $unmatched without a rule"

# Lane order along the outer edge
set lane_groups [expr {$level eq "tcd_port" ? {lane} : {p0_lane p1_lane p2_lane p3_lane p4_lane p5_lane p6_lane p7_lane}}]
set out_of_order 0
foreach prefix $lane_groups {
  set last -1
  for {set lane 0} {$lane < 4} {incr lane} {
    set xs {}
    foreach bterm [$block getBTerms] {
      if {[string match "${prefix}${lane}_*" [$bterm getName]]} {
        lappend xs [pin_x $bterm]
      }
    }
    set xs [lsort -integer $xs]
    if {[llength $xs] != 19 || [lindex $xs 0] <= $last} {
      incr out_of_order
    }
    set last [lindex $xs end]
  }
}
report lane_order [expr {$out_of_order == 0}] "$out_of_order lanes out of order or incomplete"

# Utilization and outline
set core [$block getCoreArea]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
if {$level eq "tcd_port"} {
  set ratio [expr {double([$die dx]) / [$die dy]}]
  report aspect [expr {abs($ratio - 1.6) < 0.02}] [format "%.3f, target 1.6 with the long side on the spine" $ratio]
  report utilization [expr {$utilization >= 50.0 && $utilization <= 60.0}] \
    [format "%.1f%% of the core after placement, starting point 52%%" $utilization]
} else {
  report utilization [expr {$utilization <= 70.0}] [format "%.1f%% of the free core" $utilization]
}

# M6 kept free over the partition
if {$level eq "tcd_port"} {
  set m6 [[ord::get_db_tech] findLayer M6]
  set covered 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m6 && [$box getDX] == [$die dx]} {
      incr covered [$box getDY]
    }
  }
  set share [expr {100.0 * $covered / [$die dy]}]
  report free_m6 [expr {$share >= 100.0 / 3}] [format "%.1f%% of M6 kept free, at least 33.3%%" $share]
}

# Macros: orientation and keep-outs
if {$level eq "rockling_tcd"} {
  set bad {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    set orient [$inst getOrient]
    if {$master eq "tcd_port"} {
      set index [string index $name end]
      set want [expr {$index < 4 ? "R0" : "MX"}]
      if {$orient ne $want} {
        lappend bad "$name $orient"
      }
    } elseif {$master eq "fakeregfile_64x64"} {
      if {$orient ni {R0 MY}} {
        lappend bad "$name $orient"
      }
    }
  }
  report macro_orientation [expr {[llength $bad] == 0}] "[llength $bad] wrong: $bad"

  # Channels between the partitions of a row
  set widths {}
  foreach row {{0 1 2 3} {4 5 6 7}} {
    set boxes {}
    foreach index $row {
      lappend boxes [[$block findInst u_port$index] getBBox]
    }
    for {set i 1} {$i < 4} {incr i} {
      lappend widths [um [expr {[[lindex $boxes $i] xMin] - [[lindex $boxes [expr {$i - 1}]] xMax]}]]
    }
  }
  set widest [tcl::mathfunc::max {*}$widths]
  report channels [expr {$widest <= 12.0 && [tcl::mathfunc::min {*}$widths] > 0}] \
    [format "widest plain channel %.2f um, limit 12" $widest]

  # No standard cell over a macro
  set overlaps 0
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getBBox]
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
      if {[$box xMin] < [$macro xMax] && [$box xMax] > [$macro xMin] && \
          [$box yMin] < [$macro yMax] && [$box yMax] > [$macro yMin]} {
        incr overlaps
        break
      }
    }
  }
  report keep_outs [expr {$overlaps == 0}] "$overlaps standard cells over a macro"
}

# Scan: every register a scan flop except the asynchronous-reset synchronizer stages
set plain 0
set scan 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    incr scan
  } elseif {[string match DFF* $master] && ![string match DFFASR* $master]} {
    incr plain
  }
}
report scan_flops [expr {$plain == 0 && $scan > 0}] "$scan scan flops, $plain plain flops left"

# Scan chains: walk each from scan_in to scan_out through SI and QN
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc chain_length {block index} {
  set out [$block findBTerm "scan_out\[$index\]"]
  if {$out eq "NULL" || [$out getNet] eq "NULL"} {
    return -1
  }
  set net [$out getNet]
  set length 0
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_in\[$index\]"} {
        return $length
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return -1
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      incr length
      set net [[$inst findITerm SI] getNet]
    } elseif {[[$inst getMaster] isBlock]} {
      # a partition: the chain continues at its scan input of the same index
      set pin [[$driver getMTerm] getName]
      if {![regsub {^scan_out} $pin scan_in pin]} {
        return -1
      }
      set net [[$inst findITerm $pin] getNet]
    } elseif {[llength [[$inst getMaster] getMTerms]] <= 4} {
      # buffers, inverters and lockup latches along the chain
      set input ""
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set input $iterm
        }
      }
      if {$input eq ""} {
        return -1
      }
      set net [$input getNet]
    } else {
      return -1
    }
    if {$net eq "NULL" || $length > 1000000} {
      return -1
    }
  }
}

set chains [expr {$level eq "tcd_port" ? 2 : 17}]
set stitched 0
set lengths {}
for {set index 0} {$index < $chains} {incr index} {
  set length [chain_length $block $index]
  lappend lengths $length
  if {$length >= 0} {
    incr stitched
  }
}
if {$level eq "tcd_port"} {
  set total [tcl::mathop::+ {*}$lengths]
  report scan_chains [expr {$stitched == $chains && $total == $scan}] \
    "$stitched of $chains chains walk from scan_in to scan_out, lengths $lengths, $total of $scan scan flops"
} else {
  report scan_chains [expr {$stitched == $chains}] \
    "$stitched of $chains chains walk from scan_in to scan_out through the top's own flops, lengths $lengths"
}

puts [expr {$failures ? "FLOORPLAN FAIL $failures" : "FLOORPLAN PASS"}]
if {$failures} {
  exit 1
}
