# Partition timing view of one corner, and the abstract from the slow session
set corner [lindex $::env(CORNERS) 0]
set design $::env(DESIGN_NAME)
set view_dir $::env(VIEW_DIR)

source $::env(PLATFORM_TCL)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).odb

# A view must not count the clock driver's delay into every arc, so the constraints are read
# without their driving cells.
set ::tcd_flow_sdc 1
set ::tcd_views_sdc 1
read_sdc $::env(FLOW_FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# A routed source is timed on its extracted parasitics. Placement estimates put the lane
# clocks' falling-edge arcs some 13 to 15 ps late against their data at the slow corner,
# which the top's lane centering then carried to the chip's pins. The parasitics are
# extracted as the sign-off run extracts them (extract.tcl).
if {[string match {6_*} $::env(VIEW_SOURCE)]} {
  set spef $::env(VIEW_SPEF)
  if {![file exists $spef]} {
    error "no extracted parasitics for the routed view source: $spef"
  }
  read_spef $spef
} else {
  estimate_parasitics -placement
}
# Clocks are ideal until the tree is built
if {![string match {[123]_*} $::env(VIEW_SOURCE)]} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib

# Abstract, once, from the slow session
if {$corner eq "slow"} {
  # Every layer of the block is closed over the whole outline, but for the M6 bands that are
  # kept free for the top.
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set bands {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M6"} {
      lappend bands [list [$box yMin] [$box yMax]]
    }
  }
  set bands [lsort -integer -index 0 $bands]

  set abstract $view_dir/$design.lef
  write_abstract_lef -bloat_occupied_layers $abstract.full

  set m6_rects {}
  set low [$die yMin]
  foreach band $bands {
    lappend m6_rects [list $low [lindex $band 0]]
    set low [lindex $band 1]
  }
  lappend m6_rects [list $low [$die yMax]]

  set input [open $abstract.full]
  set output [open $abstract w]
  set in_obstruction 0
  set layer ""
  while {[gets $input line] >= 0} {
    if {[string match "*OBS*" $line]} {
      set in_obstruction 1
    }
    if {$in_obstruction && [regexp {LAYER\s+(\S+)} $line -> layer]} {
      puts $output $line
      continue
    }
    if {$in_obstruction && $layer eq "M6" && [string match "*RECT*" $line]} {
      foreach rect $m6_rects {
        lassign $rect y1 y2
        puts $output [format "     RECT  %.3f %.3f %.3f %.3f ;" \
          [expr {double([$die xMin]) / $dbu}] [expr {double($y1) / $dbu}] \
          [expr {double([$die xMax]) / $dbu}] [expr {double($y2) / $dbu}]]
      }
      continue
    }
    if {$in_obstruction && [string match "*END*" $line]} {
      set in_obstruction 0
    }
    puts $output $line
  }
  close $input
  close $output
  file delete $abstract.full
  puts "Abstract: [llength $bands] free M6 bands"
}
