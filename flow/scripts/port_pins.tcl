# Partition pins: bus and control on the spine edge (south), lanes on the outer edge (north)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {double([$die xMin]) / $dbu}]
set die_right [expr {double([$die xMax]) / $dbu}]
set die_bottom [expr {double([$die yMin]) / $dbu}]
set die_top [expr {double([$die yMax]) / $dbu}]
set die_width [expr {$die_right - $die_left}]

# Pins go on M5 tracks, which run across both edges
set pin_layer M5
set track_grid [$block findTrackGrid [$tech findLayer $pin_layer]]
set track_origin [expr {double([lindex [$track_grid getGridPatternX 0] 0]) / $dbu}]
set track_pitch [expr {double([lindex [$track_grid getGridPatternX 0] 2]) / $dbu}]

proc place_on_track {name x y} {
  upvar 1 track_origin origin track_pitch pitch pin_layer layer
  set track_x [expr {$origin + round(($x - $origin) / $pitch) * $pitch}]
  place_pin -pin_name $name -layer $layer -location [list $track_x $y] -force_to_die_boundary
}

# Spine edge, west to east
# Bit i of the eight rows sits in one group, as in the datapath columns. Row r bit i is
# bus_block[448 - 64r + i]. The clock and reset sit in the middle to halve the trunk.
set spine_pins {}
for {set bit 0} {$bit < 64} {incr bit} {
  if {$bit == 32} {
    lappend spine_pins core_clk core_rst_n
  }
  for {set row 0} {$row < 8} {incr row} {
    lappend spine_pins "bus_block\[[expr {448 - 64 * $row + $bit}]\]"
  }
}
lappend spine_pins "bus_block\[512\]"
lappend spine_pins {*}{
  bus_trib[0] bus_trib[1] bus_trib[2] bus_valid credit port_up
  type_errors[0] type_errors[1] type_errors[2] type_errors[3]
  scan_en test_mode scan_in[0] scan_in[1] scan_out[0] scan_out[1]
}

set edge_clearance 2.0
set spine_step [expr {($die_width - 2 * $edge_clearance) / [llength $spine_pins]}]
set index 0
foreach name $spine_pins {
  place_on_track $name [expr {$die_left + $edge_clearance + ($index + 0.5) * $spine_step}] $die_bottom
  incr index
}

# Outer edge
# Lane L carries lane word bits 18L to 18L+17, so its group is centred over those datapath
# columns. Its forwarded clock sits in the middle of its data.
set lane_step 0.96
for {set lane 0} {$lane < 4} {incr lane} {
  set lane_pins {}
  for {set bit 0} {$bit < 18} {incr bit} {
    if {$bit == 9} {
      lappend lane_pins lane${lane}_clk
    }
    lappend lane_pins "lane${lane}_data\[$bit\]"
  }
  set centre [expr {$die_left + $die_width * (18 * $lane + 9) / 72.0}]
  set index 0
  foreach name $lane_pins {
    place_on_track $name [expr {$centre + ($index - 9) * $lane_step}] $die_top
    incr index
  }
}

# The port clock sits midway between lanes 1 and 2, which balances its tree over all lanes
set centre [expr {$die_left + $die_width / 2}]
place_on_track port_clk $centre $die_top
place_on_track port_rst_n [expr {$centre + 4 * $lane_step}] $die_top

# Every port must have been placed
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] eq "NONE"} {
      utl::error FLW 901 "Pin [$bterm getName] has no place"
    }
  }
}
