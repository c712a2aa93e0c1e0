# Free M6 tracks for the chip's line-side buses
# A third of the M6 tracks over the partition stay empty. Each gap between supply strap
# pairs gets a routing blockage across the block, centred in the gap on the track grid.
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
# The bands share out a third of all M6 tracks, rounded up, plus one track each, and each
# keeps a track clear of the straps on either side. A band is laid on the track grid: its
# edges stand half a wire and the spacing to a wide shape away from its outer tracks, so
# that a wire of the top on each of its tracks keeps the spacing to the obstructions of the
# abstract around it.
set half_width [expr {[$layer getWidth] / 2}]
set edge_spacing [$layer getSpacing [$die dy] 0]
set track_origin [lindex [$track_grid getGridPatternY 0] 0]
set total_tracks [expr {[$die dy] / $track_pitch}]
set band_tracks [expr {int(ceil(ceil($total_tracks / 3.0) / [llength $gaps])) + 1}]
set reserved 0
foreach gap $gaps {
  lassign $gap low high
  set first_low [expr {$low + 2 * $track_pitch + $half_width + $edge_spacing}]
  set last_high [expr {$high - 2 * $track_pitch - $half_width - $edge_spacing}]
  # Tracks in the gap, with a track clear of each strap beyond the band's spacing
  set first [expr {($first_low - $track_origin + $track_pitch - 1) / $track_pitch}]
  set last [expr {($last_high - $track_origin) / $track_pitch}]
  if {$last - $first + 1 < $band_tracks} {
    continue
  }
  set start [expr {$first + ($last - $first + 1 - $band_tracks) / 2}]
  set band_low [expr {$track_origin + $start * $track_pitch - $half_width - $edge_spacing}]
  set band_high [expr {$track_origin + ($start + $band_tracks - 1) * $track_pitch + $half_width \
    + $edge_spacing}]
  odb::dbObstruction_create $block $layer [$die xMin] $band_low [$die xMax] $band_high
  incr reserved $band_tracks
}
puts [format "M6 reserve: %d bands of %d tracks, %.1f%% of the %d tracks" \
  [expr {$reserved / $band_tracks}] $band_tracks [expr {100.0 * $reserved / $total_tracks}] \
  $total_tracks]
if {3 * $reserved < $total_tracks} {
  utl::error FLW 903 "M6 reserve holds only $reserved of $total_tracks tracks"
}
