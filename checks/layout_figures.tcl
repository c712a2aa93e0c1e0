# Floorplan figures of a placed or routed level that the sign-off command does not judge
set level $::env(LEVEL)
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set m6 [[ord::get_db_tech] findLayer M6]
set failures 0

# A bad-input test changes the design here, after it is read
if {[info exists ::env(FIGURES_EDIT)] && $::env(FIGURES_EDIT) ne ""} {
  source $::env(FIGURES_EDIT)
}

proc report {ok name figure} {
  global failures
  puts [format "%-4s %-18s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $figure]
  if {!$ok} {
    incr failures
  }
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

puts "Layout figures of $level from $::env(DEF)"

# Standard cells
# Taps (CORE WELLTAP) and fill (CORE SPACER, which in this kit also covers the DECAP cells)
# are left out of both the cell count and the cell area. Tie cells are counted.
set cells 0
set slvt_cells 0
set cell_area 0.0
set block_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set block_area [expr {$block_area + $area}]
    continue
  }
  set type [$master getType]
  if {![string match CORE* $type] || $type in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL [$master getName]]} {
    incr slvt_cells
  }
}

# Utilization
set core [$block getCoreArea]
set free_core [expr {[um [$core dx]] * [um [$core dy]] - $block_area}]
set utilization [expr {100.0 * $cell_area / $free_core}]
if {$level eq "tcd_port"} {
  report [expr {$utilization >= 50.0 && $utilization <= 60.0}] utilization \
    [format "%.1f%% of the core, window 50 to 60%% around the starting 52%%" $utilization]
} else {
  report [expr {$utilization <= 70.0}] utilization \
    [format "%.1f%% of the core outside the partitions and macros, limit 70%%" $utilization]
}

# SLVT share
# The partitions are blocks at the top, so each level counts only its own cells. The share
# of the whole design is a weighted mean of the levels' shares, so it holds when both do.
set share [expr {$cells ? 100.0 * $slvt_cells / $cells : 100.0}]
report [expr {$cells > 0 && $share <= 32.0}] slvt_share \
  [format "%.2f%% of %d standard cells (%d SLVT), limit 32%%" $share $cells $slvt_cells]

# Channels between the partitions of a row
if {$level eq "rockling_tcd"} {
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
  set narrowest [tcl::mathfunc::min {*}$widths]
  report [expr {$widest <= 12.0 && $narrowest > 0}] channels \
    [format "%.2f to %.2f um over the 6 plain channels, limit 12 um" $narrowest $widest]
}

# M6 shapes
# Every metal shape on M6 is kept as {xl yl xh yh width}: wires and via pads of signal and
# supply nets, pins, and the pins and obstructions of each block's abstract. The width is
# the one that sets the spacing to the shape. Routing blockages are not metal and are left
# out, since they only keep a router off the tracks.
set obstruction_width [expr {[[ord::get_db_tech] getUseMinSpacingObs] eq "ON" ? [$m6 getWidth] : -1}]

proc m6_boxes {boxes x y {obstruction 0}} {
  global m6 obstruction_width
  set result {}
  foreach box $boxes {
    if {[$box getTechLayer] ne $m6} {
      continue
    }
    set width [expr {min([$box getDX], [$box getDY])}]
    if {$obstruction && $obstruction_width >= 0} {
      set width $obstruction_width
    } elseif {$obstruction && [$box getDesignRuleWidth] >= 0} {
      set width [$box getDesignRuleWidth]
    }
    lappend result [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
      [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}] $width]
  }
  return $result
}

# Via pads relative to the via's origin, kept per via
proc via_boxes {tech_via block_via x y} {
  global via_pads
  set via [expr {$tech_via ne "NULL" ? $tech_via : $block_via}]
  if {![info exists via_pads($via)]} {
    set via_pads($via) [m6_boxes [$via getBoxes] 0 0]
  }
  set result {}
  foreach pad $via_pads($via) {
    lassign $pad xl yl xh yh width
    lappend result [list [expr {$xl + $x}] [expr {$yl + $y}] [expr {$xh + $x}] [expr {$yh + $y}] $width]
  }
  return $result
}

proc segment {box} {
  set width [expr {min([$box xMax] - [$box xMin], [$box yMax] - [$box yMin])}]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $width]
}

proc net_shapes {block} {
  global m6
  set shapes {}
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $iterator begin $wire
      while {[$iterator next $shape]} {
        if {[$shape isVia]} {
          lassign [$shape getViaXY] x y
          lappend shapes {*}[via_boxes [$shape getTechVia] [$shape getVia] $x $y]
        } elseif {[$shape getTechLayer] eq $m6} {
          lappend shapes [segment $shape]
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          lassign [$sbox getViaXY] x y
          lappend shapes {*}[via_boxes [$sbox getTechVia] [$sbox getBlockVia] $x $y]
        } elseif {[$sbox getTechLayer] eq $m6} {
          lappend shapes [segment $sbox]
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      lappend shapes {*}[m6_boxes [$bpin getBoxes] 0 0]
    }
  }
  return $shapes
}

proc abstract_boxes {master} {
  set shapes [m6_boxes [$master getObstructions] 0 0 1]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend shapes {*}[m6_boxes [$mpin getGeometry] 0 0]
    }
  }
  return $shapes
}

# Master coordinates to the level's, from the placed outline and the orientation
proc place_boxes {inst boxes} {
  set outline [$inst getBBox]
  set orient [$inst getOrient]
  if {$orient ni {R0 MX MY R180}} {
    error "[$inst getName]: orientation $orient is not handled"
  }
  set flip_x [expr {$orient in {MY R180}}]
  set flip_y [expr {$orient in {MX R180}}]
  set result {}
  foreach box $boxes {
    lassign $box xl yl xh yh width
    if {$flip_x} {
      lassign [list [expr {[$outline xMax] - $xh}] [expr {[$outline xMax] - $xl}]] xl xh
    } else {
      lassign [list [expr {[$outline xMin] + $xl}] [expr {[$outline xMin] + $xh}]] xl xh
    }
    if {$flip_y} {
      lassign [list [expr {[$outline yMax] - $yh}] [expr {[$outline yMax] - $yl}]] yl yh
    } else {
      lassign [list [expr {[$outline yMin] + $yl}] [expr {[$outline yMin] + $yh}]] yl yh
    }
    lappend result [list $xl $yl $xh $yh $width]
  }
  return $result
}

# Free M6 tracks
# A track is free over a region when a minimum-width wire on it can cross the whole region
# and keep the spacing of the layer's table to every shape. The table is looked up at the
# shape's width, so a strap or an abstract obstruction needs 72 nm where a minimum wire
# needs 32 nm, which is how the router treats them while the tech sets USEMINSPACING OBS
# OFF. Each track stands for one pitch of height, so the free share of the tracks is also
# the free share of the area. The count without any spacing is printed beside it.
set grid [$block findTrackGrid $m6]
if {$grid eq "NULL" || [$grid getNumGridPatternsY] != 1} {
  error "the M6 tracks are not one regular pattern"
}
lassign [$grid getGridPatternY 0] track_origin track_count track_step
set half_width [expr {[$m6 getWidth] / 2}]

proc free_tracks {shapes x_low y_low x_high y_high use_spacing} {
  global m6 track_origin track_count track_step half_width
  set first [expr {max(0, ($y_low + $half_width - $track_origin + $track_step - 1) / $track_step)}]
  set last [expr {min($track_count - 1, ($y_high - $half_width - $track_origin) / $track_step)}]
  set intervals {}
  foreach shape $shapes {
    lassign $shape xl yl xh yh width
    set spacing [expr {$use_spacing ? [$m6 getSpacing $width 0] : 0}]
    if {$xh <= $x_low - $spacing || $xl >= $x_high + $spacing} {
      continue
    }
    set low [expr {($yl - $spacing - $half_width - $track_origin) / $track_step + 1}]
    set high [expr {($yh + $spacing + $half_width - $track_origin - 1) / $track_step}]
    set low [expr {max($low, $first)}]
    set high [expr {min($high, $last)}]
    if {$low <= $high} {
      lappend intervals [list $low $high]
    }
  }
  set blocked 0
  set reach [expr {$first - 1}]
  foreach interval [lsort -integer -index 0 $intervals] {
    lassign $interval low high
    if {$high > $reach} {
      incr blocked [expr {$high - max($low, $reach + 1) + 1}]
      set reach $high
    }
  }
  set total [expr {$last - $first + 1}]
  return [list [expr {$total - $blocked}] $total]
}

proc report_free {name shapes x_low y_low x_high y_high} {
  lassign [free_tracks $shapes $x_low $y_low $x_high $y_high 1] free total
  lassign [free_tracks $shapes $x_low $y_low $x_high $y_high 0] touching total
  set share [expr {$total ? 100.0 * $free / $total : 0.0}]
  report [expr {$total > 0 && 3 * $free >= $total}] $name [format "%.1f%% (%d of %d tracks free, %d without the spacing), at least a third" \
    $share $free $total $touching]
}

set own_shapes [net_shapes $block]
if {$level eq "tcd_port"} {
  # The partition's own layout, and the abstract that the top is built with
  set die [$block getDieArea]
  report_free free_m6_layout $own_shapes [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  set abstract [[ord::get_db] findMaster tcd_port]
  if {$abstract eq "NULL"} {
    report 0 free_m6_abstract "no abstract of tcd_port among the LEFs"
  } else {
    report_free free_m6_abstract [abstract_boxes $abstract] 0 0 [$abstract getWidth] [$abstract getHeight]
  }
} else {
  # Over each partition the top's own shapes add to the partition's abstract. The chip's
  # line-side buses cross the channels too, so each row is also measured across the die.
  set shapes $own_shapes
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend shapes {*}[place_boxes $inst [abstract_boxes [$inst getMaster]]]
    }
  }
  for {set index 0} {$index < 8} {incr index} {
    set box [[$block findInst u_port$index] getBBox]
    report_free free_m6_u_port$index $shapes [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  set die [$block getDieArea]
  foreach {row index} {north 0 south 4} {
    set box [[$block findInst u_port$index] getBBox]
    report_free free_m6_${row}_row $shapes [$die xMin] [$box yMin] [$die xMax] [$box yMax]
  }
}

puts [expr {$failures ? "FIGURES FAIL $failures" : "FIGURES PASS"}]
if {$failures} {
  exit 1
}
