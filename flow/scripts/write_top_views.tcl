# Top timing view of one corner, and the abstract from the slow session
set corner [lindex $::env(CORNERS) 0]
set design $::env(DESIGN_NAME)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

source $::env(PLATFORM_TCL)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb

# The constraints are read as for the partition's views: without driving cells, without the
# forwarded lane clocks and their windows, and with scan_en and test_mode left free.
set ::tcd_flow_sdc 1
set ::tcd_views_sdc 1
read_sdc $::env(FLOW_FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Extracted as the sign-off run extracts them (extract.tcl)
set spef $::env(VIEW_SPEF)
if {![file exists $spef]} {
  error "no extracted parasitics for the routed top: $spef"
}
read_spef $spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib

# Abstract, from the slow session
if {$corner eq "slow"} {
  # Every layer is closed over the whole outline. On M6 the chip's line-side buses cross each
  # row of partitions on the bands that the top keeps free across the die, which are its M6
  # obstructions that span the full width. The other M6 obstructions, over the partitions
  # themselves, stay closed.
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set bands {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "M6"} {
      continue
    }
    if {[$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]} {
      lappend bands [list [$box yMin] [$box yMax]]
    }
  }
  if {![llength $bands]} {
    error "the top has no M6 band across the die, so its abstract would close M6 everywhere"
  }
  set bands [lsort -integer -index 0 -unique $bands]

  set m6_rects {}
  set low [$die yMin]
  foreach band $bands {
    lassign $band band_low band_high
    if {$band_low > $low} {
      lappend m6_rects [list $low $band_low]
    }
    set low [expr {max($low, $band_high)}]
  }
  if {$low < [$die yMax]} {
    lappend m6_rects [list $low [$die yMax]]
  }

  set abstract $view_dir/$design.lef
  write_abstract_lef -bloat_occupied_layers $abstract.full

  set input [open $abstract.full]
  set output [open $abstract w]
  set in_obstruction 0
  set layer ""
  set m6_written 0
  while {[gets $input line] >= 0} {
    if {[string match "*OBS*" $line]} {
      set in_obstruction 1
    }
    if {$in_obstruction && [regexp {LAYER\s+(\S+)} $line -> layer]} {
      puts $output $line
      continue
    }
    if {$in_obstruction && $layer eq "M6" && [string match "*RECT*" $line]} {
      if {$m6_written} {
        continue
      }
      set m6_written 1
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
  puts "Abstract: [llength $bands] free M6 bands across the die"
}
