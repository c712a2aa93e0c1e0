# Partition outline at 52% utilization and 1.6:1, from the synthesized cell area
source $::env(SCRIPTS_DIR)/load.tcl
load_design 1_synth.odb 1_synth.sdc

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cell area with every plain flop already swapped for its scan twin
set cell_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFF([HL])QNx([0-9])(_ASAP7_75t_.*)$} [$master getName] -> edge size suffix]} {
    set master [$db findMaster SDF${edge}x${size}${suffix}]
    incr flop_count
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# Outline
# The die is kept on a grid of 0.432 um (8 sites, 9 M5 tracks) by 2.16 um (8 rows, 45 M4
# tracks), so that pins, rows and straps line up in every copy at the top.
set utilization 0.52
set aspect 1.6
set margin 1.08
set height 2.16
while {1} {
  set width [expr {ceil($aspect * $height / 0.432) * 0.432}]
  set core_area [expr {($width - 2 * $margin) * ($height - 2 * $margin)}]
  if {$cell_area / $core_area <= $utilization} {
    break
  }
  set height [expr {$height + 2.16}]
}

set outline [open $::env(RESULTS_DIR)/outline.mk w]
puts $outline [format "export DIE_AREA = 0 0 %.3f %.3f" $width $height]
puts $outline [format "export CORE_AREA = %.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$width - $margin}] [expr {$height - $margin}]]
close $outline

puts [format "Outline: %.3f x %.3f um, ratio %.3f" $width $height [expr {$width / $height}]]
puts [format "Cell area %.1f um2 with %d scan flops, core utilization %.1f%%" \
  $cell_area $flop_count [expr {100.0 * $cell_area / $core_area}]]
