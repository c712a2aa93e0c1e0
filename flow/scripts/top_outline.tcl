# Top outline from the partition outline, the SRAMs and the buses along the spine
source $::env(SCRIPTS_DIR)/load.tcl
load_design 1_synth.odb 1_synth.sdc

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set partition [$db findMaster tcd_port]
set partition_width [expr {double([$partition getWidth]) / $dbu}]
set partition_height [expr {double([$partition getHeight]) / $dbu}]
set sram [$db findMaster fakeregfile_64x64]
set sram_height [expr {double([$sram getHeight]) / $dbu}]

# Top cells, with every plain flop already swapped for its scan twin
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[regexp {^DFF([HL])QNx([0-9])(_ASAP7_75t_.*)$} [$master getName] -> edge size suffix]} {
    set master [$db findMaster SDF${edge}x${size}${suffix}]
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# Spine height
# The pipeline word from the aligner and the dispatch bus run side by side along the west
# half of the spine on M4 and M6, and may take half of those tracks. The spine must also hold
# the SRAM row with its halos, and the top's cells at 50% over the spine's length.
set bus_bits 0
foreach mterm [$partition getMTerms] {
  if {[string match bus_* [$mterm getName]]} {
    incr bus_bits
  }
}
set word_bits [llength [get_ports in_data*]]
set tracks_per_um [expr {1.0 / 0.048 + 1.0 / 0.064}]
set bus_height [expr {($bus_bits + $word_bits) / (0.5 * $tracks_per_um)}]
set sram_need [expr {$sram_height + 2 * 2.0 + 2 * 2.16}]

set edge 10.0
set channel 10.0
set width [expr {2 * $edge + 4 * $partition_width + 3 * $channel}]
set area_height [expr {$cell_area / 0.5 / $width}]
set spine [expr {max($bus_height, $sram_need, $area_height)}]
set spine [expr {ceil($spine / 2.16) * 2.16}]

set width [expr {ceil($width / 0.432) * 0.432}]
set height [expr {2 * $edge + 2 * $partition_height + $spine}]
set margin 1.08

set outline [open $::env(RESULTS_DIR)/outline.mk w]
puts $outline [format "export DIE_AREA = 0 0 %.3f %.3f" $width $height]
puts $outline [format "export CORE_AREA = %.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$width - $margin}] [expr {$height - $margin}]]
close $outline

puts [format "Spine %.2f um: buses %.1f, SRAM row %.1f, cells %.1f (%.0f um2)" \
  $spine $bus_height $sram_need $area_height $cell_area]
puts [format "Outline: %.3f x %.3f um" $width $height]
