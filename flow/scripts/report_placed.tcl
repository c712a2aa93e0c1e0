# Timing and size of a placed level at the slow corner, per clock
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb $::env(REPORT_STAGE).sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# Size
# Utilization counts the standard cells against the core less the macros.
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore] && ![string match TAPCELL* [$master getName]]} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu) - $macro_area}]
puts [format "Outline %.3f x %.3f um, core %.3f x %.3f um" \
  [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] \
  [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
puts [format "Cells %d (taps and end caps left out), area %.1f um2, utilization %.1f%%" \
  $cells $cell_area [expr {100.0 * $cell_area / $core_area}]]
set vt_count [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt]} {
    dict incr vt_count $vt
  }
}
puts "Cells by threshold: LVT [dict get $vt_count L], RVT [dict get $vt_count R], SLVT [dict get $vt_count SL]"

# Setup at the slow corner, the worst endpoint of each clock
report_checks -path_delay max -corner slow -group_path_count 1 -format end
report_checks -path_delay max -corner slow -group_path_count 2 -fields {slew cap fanout} -digits 1
report_tns -digits 1
report_wns -digits 1
