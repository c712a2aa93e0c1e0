# Size, timing and clocks of a level after the clock tree, at one corner
# Each corner is timed in a session of its own. With both loaded, the forwarded lane clocks
# take one corner's latency at both, and the fast corner's lane hold read a few ps off the
# sign-off run's.
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner $::env(CORNERS)
read_db $::env(RESULTS_DIR)/$stage.odb
set ::clock_tree_built 1
set ::tcd_flow_sdc 1
read_sdc $::env(FLOW_FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

# Parasitics
# Stages up to global routing are estimated from their routes or placement, and routed
# stages are extracted.
if {[string match 4_* $stage]} {
  estimate_parasitics -placement
} elseif {[string match 5_1_* $stage]} {
  estimate_parasitics -global_routing
} else {
  # Extracted as the sign-off run extracts them (extract.tcl)
  if {![info exists ::env(REPORT_SPEF)] || ![file exists $::env(REPORT_SPEF)]} {
    error "no extracted parasitics for the routed stage $stage"
  }
  read_spef $::env(REPORT_SPEF)
}

# Size, once
if {$corner eq "slow"} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set counts [dict create cells 0 clock 0 hold 0 L 0 R 0 SL 0]
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![$master isCore] || [string match TAPCELL* $name] || [string match FILLER* $name] ||
        [string match DECAP* $name]} {
      continue
    }
    dict incr counts cells
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} {
      dict incr counts clock
    }
    if {[string match hold* [$inst getName]]} {
      dict incr counts hold
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
      dict incr counts $vt
    }
  }
  set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
  puts [format "Cells %d, area %.1f um2, utilization %.1f%%" [dict get $counts cells] $cell_area \
    [expr {100.0 * $cell_area / $core_area}]]
  puts [format "Clock tree cells %d, hold buffers %d" [dict get $counts clock] [dict get $counts hold]]
  puts [format "Cells by threshold: LVT %d, RVT %d, SLVT %d (%.1f%%)" [dict get $counts L] \
    [dict get $counts R] [dict get $counts SL] \
    [expr {100.0 * [dict get $counts SL] / [dict get $counts cells]}]]
}

# Worst and total slack
foreach corner [list $corner] {
  foreach check {max min} {
    set worst ""
    foreach path [find_timing_paths -path_delay $check -corner $corner -group_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    set total 0.0
    set failing 0
    foreach path [find_timing_paths -path_delay $check -corner $corner -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 0] {
      set total [expr {$total + [get_property $path slack]}]
      incr failing
    }
    set kind [expr {$check eq "max" ? "setup" : "hold"}]
    puts [format "%s %s: WNS %.1f ps, TNS %.1f ps, %d failing endpoints" $corner $kind $worst \
      $total $failing]
  }
}

# Worst path of each clock
foreach corner [list $corner] {
  report_checks -path_delay max -corner $corner -group_path_count 1 -format end -digits 1
  report_checks -path_delay min -corner $corner -group_path_count 1 -format end -digits 1
}
if {$corner eq "slow"} {
  report_checks -path_delay max -corner slow -group_path_count 1 -digits 1
} else {
  report_checks -path_delay min -corner fast -group_path_count 1 -digits 1
}

# Clock insertion and skew at the registers
foreach corner [list $corner] {
  puts "Clock latency, $corner corner"
  report_clock_latency -corner $corner -digits 1
}

# The same without the on-chip variation derates, as the tree builder counts skew
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late 1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late 1.0 -net_delay
foreach corner [list $corner] {
  puts "Clock latency without derates, $corner corner"
  report_clock_latency -corner $corner -digits 1
}
