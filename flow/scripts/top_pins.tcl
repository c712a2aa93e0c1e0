# Top pins: ingress, AHB, clocks, resets and scan on the west edge of the spine; each port's
# clock, reset and lanes on the north or south edge, beside its partition's own pins
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc track_origin_pitch {layer direction} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set pattern [$grid getGridPattern$direction 0]
  return [list [lindex $pattern 0] [lindex $pattern 2]]
}

proc snap {value origin pitch} {
  return [expr {$origin + round(double($value - $origin) / $pitch) * $pitch}]
}

# Partitions by port number
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tcd_port"} {
    regexp {([0-9]+)\D*$} [$inst getName] -> number
    lappend partitions [list $number $inst]
  }
}
set partitions [lmap item [lsort -integer -index 0 $partitions] {lindex $item 1}]

# North and south edges
# Each top pin stands on the M5 track of the partition pin that it feeds, so the wire in the
# channel is straight and all lanes of a port are alike.
lassign [track_origin_pitch M5 X] m5_origin m5_pitch
set port 0
foreach partition $partitions {
  if {$port < 4} {
    set y [expr {double([$die yMax]) / $dbu}]
  } else {
    set y [expr {double([$die yMin]) / $dbu}]
  }
  set pins [list port_clk port_clk$port port_rst_n port_rst_n$port]
  for {set lane 0} {$lane < 4} {incr lane} {
    lappend pins lane${lane}_clk p${port}_lane${lane}_clk
    for {set bit 0} {$bit < 18} {incr bit} {
      lappend pins "lane${lane}_data\[$bit\]" "p${port}_lane${lane}_data\[$bit\]"
    }
  }
  foreach {inner outer} $pins {
    set box [[$partition findITerm $inner] getBBox]
    set x [snap [expr {([$box xMin] + [$box xMax]) / 2}] $m5_origin $m5_pitch]
    place_pin -pin_name $outer -layer M5 -location [list [expr {double($x) / $dbu}] $y] \
      -force_to_die_boundary
  }
  incr port
}

# West edge
# The pins share the spine's height, alternately on M4 and M6. The core clock and reset sit
# in the middle of the ingress word, where the clock trunk starts along the spine.
set partition_height [expr {double([[[lindex $partitions 0] getMaster] getHeight]) / $dbu}]
set spine_bottom [expr {double([$die yMin]) / $dbu + 10.0 + $partition_height}]
set spine_top [expr {double([$die yMax]) / $dbu - 10.0 - $partition_height}]

set west_pins {}
for {set bit 0} {$bit < 17} {incr bit} {
  lappend west_pins "scan_in\[$bit\]" "scan_out\[$bit\]"
}
lappend west_pins scan_en test_mode hclk hrst_n
foreach port [get_ports ahb_*] {
  lappend west_pins [get_name $port]
}
for {set bit 0} {$bit < 512} {incr bit} {
  if {$bit == 256} {
    lappend west_pins core_clk core_rst_n
  }
  lappend west_pins "in_data\[$bit\]"
}
for {set bit 0} {$bit < 6} {incr bit} {
  lappend west_pins "in_trib\[$bit\]"
}
lappend west_pins in_valid in_ready

lassign [track_origin_pitch M4 Y] m4_origin m4_pitch
lassign [track_origin_pitch M6 Y] m6_origin m6_pitch
set clearance 2.0
set step [expr {($spine_top - $spine_bottom - 2 * $clearance) / [llength $west_pins]}]
set x [expr {double([$die xMin]) / $dbu}]
set index 0
foreach name $west_pins {
  set y [expr {($spine_bottom + $clearance + ($index + 0.5) * $step) * $dbu}]
  if {$index % 2 == 0} {
    set y [snap $y $m4_origin $m4_pitch]
    set layer M4
  } else {
    set y [snap $y $m6_origin $m6_pitch]
    set layer M6
  }
  place_pin -pin_name $name -layer $layer -location [list $x [expr {double($y) / $dbu}]] \
    -force_to_die_boundary
  incr index
}

# Every port must have been placed
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] eq "NONE"} {
      utl::error FLW 902 "Pin [$bterm getName] has no place"
    }
  }
}
