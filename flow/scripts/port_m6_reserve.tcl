# Free M6 tracks for the chip's line-side buses
# A third of the M6 tracks over the partition stay empty. Each gap between supply strap
# pairs gets a routing blockage across the block, centred in the gap.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set layer [$tech findLayer M6]
set die [$block getDieArea]

# Supply straps on M6
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $layer && [$box getDX] > [$box getDY]} {
        lappend straps [list [$box yMin] [$box yMax]]
      }
    }
  }
}
set straps [lsort -integer -index 0 $straps]

# Gaps between strap pairs that span at least half a strap period
set track_grid [$block findTrackGrid $layer]
set track_pitch [lindex [$track_grid getGridPatternY 0] 2]
set edges [list [$die yMin]]
foreach strap $straps {
  lappend edges [lindex $strap 0] [lindex $strap 1]
}
lappend edges [$die yMax]
set period [expr {[lindex $straps 2 0] - [lindex $straps 0 0]}]
set gaps {}
foreach {low high} $edges {
  if {$high - $low > $period / 2} {
    lappend gaps [list $low $high]
  }
}

# Bands
# The bands share out a third of all M6 tracks, rounded up, and each keeps a track clear of
# the straps on either side.
set total_tracks [expr {[$die dy] / $track_pitch}]
set band_tracks [expr {int(ceil(ceil($total_tracks / 3.0) / [llength $gaps]))}]
set band [expr {$band_tracks * $track_pitch}]
set reserved 0
foreach gap $gaps {
  lassign $gap low high
  if {$high - $low < $band + 2 * $track_pitch} {
    continue
  }
  set middle [expr {($low + $high) / 2}]
  odb::dbObstruction_create $block $layer [$die xMin] [expr {$middle - $band / 2}] \
    [$die xMax] [expr {$middle + $band / 2}]
  incr reserved $band_tracks
}
puts [format "M6 reserve: %d bands of %d tracks, %.1f%% of the %d tracks" \
  [expr {$reserved / $band_tracks}] $band_tracks [expr {100.0 * $reserved / $total_tracks}] \
  $total_tracks]
if {3 * $reserved < $total_tracks} {
  utl::error FLW 903 "M6 reserve holds only $reserved of $total_tracks tracks"
}
