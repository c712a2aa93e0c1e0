# Top macros: partitions in two rows about the spine, SRAMs in a row at its west end
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_height [expr {double([$die dy]) / $dbu}]

proc by_number {insts} {
  set keyed {}
  foreach inst $insts {
    regexp {([0-9]+)\D*$} [$inst getName] -> number
    lappend keyed [list $number $inst]
  }
  return [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
}

set partitions {}
set srams {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    tcd_port { lappend partitions $inst }
    fakeregfile_64x64 { lappend srams $inst }
  }
}
set partitions [by_number $partitions]
set srams [by_number $srams]

# Partitions
# Ports 0 to 3 sit north of the spine, 4 to 7 south of it. The south row is mirrored about
# the x axis, so that every partition has its bus edge on the spine and its lanes on the
# die edge, in the same lane order.
set edge 10.0
set channel 10.0
set master [[lindex $partitions 0] getMaster]
set partition_width [expr {double([$master getWidth]) / $dbu}]
set partition_height [expr {double([$master getHeight]) / $dbu}]
set spine_bottom [expr {$edge + $partition_height}]
set spine_top [expr {$die_height - $edge - $partition_height}]
# The partition's pins sit on its own M5 tracks, and the router finds no access to a pin that
# falls between the top's tracks (DRT-0073). Each copy's origin therefore goes on a multiple
# of the M5 pitch, since both levels start their M5 tracks at the same offset.
set m5_pitch [[[ord::get_db_tech] findLayer M5] getPitchX]
# In the same way each copy's M6 tracks go on the top's, so that the bands that a partition
# keeps free on its own tracks stay free on the top's. Both levels lay their M6 tracks from
# the same offset, which the mirrored copies turn about the partition's height.
set m6_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M6]]
lassign [$m6_grid getGridPatternY 0] m6_origin m6_count m6_pitch
set height_dbu [$master getHeight]
proc on_m6_grid {y residue} {
  upvar 1 dbu dbu m6_pitch pitch
  set y [expr {round($y * $dbu)}]
  set step [expr {($residue - $y) % $pitch}]
  if {$step > $pitch / 2} {
    incr step -$pitch
  }
  return [expr {double($y + $step) / $dbu}]
}
set north_y [on_m6_grid $spine_top 0]
set south_y [on_m6_grid $edge [expr {(2 * $m6_origin - $height_dbu) % $m6_pitch}]]
set spine_top $north_y
set spine_bottom [expr {$south_y + $partition_height}]
set port 0
foreach inst $partitions {
  set column [expr {$port % 4}]
  set x [expr {$edge + $column * ($partition_width + $channel)}]
  set x [expr {round($x * $dbu / $m5_pitch) * $m5_pitch / double($dbu)}]
  if {$port < 4} {
    place_macro -macro_name [$inst getName] -location [list $x $north_y] -orientation R0 -exact
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $south_y] -orientation MX -exact
  }
  $inst setPlacementStatus FIRM
  incr port
}

# The top neither routes nor puts straps on M6 over a partition. A third of those tracks
# belongs to the chip's line-side buses and the rest to the partition.
set m6 [[ord::get_db_tech] findLayer M6]
foreach inst $partitions {
  set box [$inst getBBox]
  odb::dbObstruction_create $block $m6 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# The chip's line-side buses cross each row of partitions, channels included, on the M6
# tracks that the partitions keep free. The top keeps the same bands free across the whole
# row, so that neither its M6 straps nor its wires take those tracks in the channels and at
# the row's ends.
set abstract_bands {}
set obstructed {}
foreach obstruction [$master getObstructions] {
  if {[$obstruction getTechLayer] eq $m6} {
    lappend obstructed [list [$obstruction yMin] [$obstruction yMax]]
  }
}
set reach 0
foreach range [lsort -integer -index 0 $obstructed] {
  lassign $range low high
  if {$low > $reach} {
    lappend abstract_bands [list $reach $low]
  }
  set reach [expr {max($reach, $high)}]
}
set row_bands 0
foreach inst [list [lindex $partitions 0] [lindex $partitions 4]] {
  set box [$inst getBBox]
  foreach band $abstract_bands {
    lassign $band low high
    if {[$inst getOrient] eq "MX"} {
      lassign [list [expr {[$box yMax] - $high}] [expr {[$box yMax] - $low}]] y1 y2
    } else {
      lassign [list [expr {[$box yMin] + $low}] [expr {[$box yMin] + $high}]] y1 y2
    }
    odb::dbObstruction_create $block $m6 [$die xMin] $y1 [$die xMax] $y2
    incr row_bands
  }
}
puts "M6 kept free across the rows: $row_bands bands"
if {$row_bands == 0} {
  utl::error FLW 904 "the partition's abstract shows no free M6 band"
}

# The lane wires leave each partition's outer edge on M5 towards the die's edge. The top's M6
# straps lie 0.2 um outside that edge, and the M5 landings of their vias left 27 spacing
# faults against the lane wires that the router could not clear (run top-route-22). The top
# keeps the first micron outside the outer edge of each row free of M6, so that the strap
# pair there is left out and the next pair, 5.4 um out, joins the M5 straps to M7.
set edge_keepout [expr {round(1.0 * $dbu)}]
foreach inst [list [lindex $partitions 0] [lindex $partitions 4]] {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    odb::dbObstruction_create $block $m6 [$die xMin] [expr {[$box yMin] - $edge_keepout}] \
      [$die xMax] [$box yMin]
  } else {
    odb::dbObstruction_create $block $m6 [$die xMin] [$box yMax] \
      [$die xMax] [expr {[$box yMax] + $edge_keepout}]
  }
}

# SRAMs
# Their pins are all on the left edge. Pairs face each other across a 5 um channel (the
# first of a pair mirrored), and the ninth faces east towards the aligner.
set sram_master [[lindex $srams 0] getMaster]
set sram_width [expr {double([$sram_master getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master getHeight]) / $dbu}]
set pin_channel 5.0
set back_gap 3.024
set x [expr {$edge + 12.0}]
set y [expr {($spine_bottom + $spine_top - $sram_height) / 2}]
set y [expr {round($y / 0.27) * 0.27}]
set index 0
foreach inst $srams {
  set last [expr {$index == [llength $srams] - 1}]
  if {$index % 2 == 0} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY
    set x [expr {$x + $sram_width + ($last ? $back_gap : $pin_channel)}]
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
    set x [expr {$x + $sram_width + $back_gap}]
  }
  $inst setPlacementStatus FIRM
  incr index
}
puts "Placed [llength $partitions] partitions and [llength $srams] SRAMs, SRAM row ends at [format %.1f $x] um"

# Dispatch region
# The R6 bus registers sit at the middle of the spine, so that the bus reaches the farthest
# partition in under 300 um either way. Without it the placer pulls them west towards the
# SRAMs and the bus to u_port7 runs 550 um. The lock unit stays free: fenced by its
# registers alone, its logic spread between the SRAMs and the fence.
set region_width 60.0
set middle [expr {double([$die xMin] + [$die xMax]) / 2 / $dbu}]
set region [odb::dbRegion_create $block dispatch]
odb::dbBox_create $region \
  [expr {round(($middle - $region_width / 2) * $dbu)}] [expr {round($spine_bottom * $dbu)}] \
  [expr {round(($middle + $region_width / 2) * $dbu)}] [expr {round($spine_top * $dbu)}]
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region dispatch]
set members 0
foreach inst [$block getInsts] {
  if {[string match u_dispatch.* [$inst getName]]} {
    $group addInst $inst
    incr members
  }
}
puts "Dispatch region: $members registers about x = [format %.1f $middle] um"
