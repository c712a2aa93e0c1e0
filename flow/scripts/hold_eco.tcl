# Hold ECO on the routed top, at the fast corner alone
# Hold is repaired before routing with both corners loaded. There the mean-arrival procedure of
# the constraints picks its reference register over both corners, while the sign-off run,
# one corner a session, picks it over the fast corner alone; at global route of the run that
# brought this stage in, the two sessions put the worst ingress hold 2.7 ps apart (-5.0 and
# -7.7 ps), and the flow's repair could not mend those ends on global routes (RSZ-0064). This
# stage therefore times the routed database with the fast corner alone, on parasitics
# extracted as the sign-off run extracts them (extract.tcl), and puts one hold delay cell
# before each data pin of a register or an SRAM whose hold slack is under HOLD_SLACK_MARGIN.
# The new cells are placed and routed incrementally, and the database is written back in
# place. Ends whose setup slack at the fast corner is under ECO_SETUP_GUARD (ps) are left alone and
# listed, since a delay cell could cost them setup at the slow corner.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
if {$::env(CORNERS) ne "fast"} {
  error "hold ECO: run with CORNERS=fast alone, as the sign-off run times hold"
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(ECO_STAGE)
set database $::env(RESULTS_DIR)/$stage.odb
read_db $database
set ::clock_tree_built 1
set ::tcd_flow_sdc 1
read_sdc $::env(FLOW_FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

set margin $::env(HOLD_SLACK_MARGIN)
set guard $::env(ECO_SETUP_GUARD)
set cell_name $::env(ECO_HOLD_CELL)
if {[llength [get_lib_cells $cell_name]] == 0} {
  error "hold ECO: no library cell $cell_name"
}

proc extract_and_read {tag} {
  set def $::env(RESULTS_DIR)/${tag}.def
  set spef $::env(RESULTS_DIR)/${tag}.spef
  write_def $def
  set ::env(EXTRACT_LEFS) [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
  set ::env(EXTRACT_DEF) $def
  set ::env(EXTRACT_SPEF) $spef
  set ::env(EXTRACT_RULES) $::env(RCX_RULES)
  set ::env(EXTRACT_SET_RC) $::env(PLATFORM_DIR)/setRC.tcl
  exec {*}$::env(EXTRACT_EXE) [file join [file dirname [info script]] extract.tcl] \
    > $::env(LOG_DIR)/${tag}_extract.log 2>@1
  read_spef $spef
  file delete $def $spef
}

proc hold_ends {margin} {
  set ends {}
  foreach path [find_timing_paths -path_delay min -corner fast -slack_max $margin \
      -group_path_count 100000 -endpoint_path_count 1] {
    lappend ends [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  return $ends
}

extract_and_read 6_1_hold_eco_before
set before [hold_ends $margin]
puts [format "Hold ECO: %d ends under %.1f ps at the fast corner before" [llength $before] $margin]

# The router's incremental placement and routing of the new cells
source $::env(ECO_ROUTE_TCL)
eco_route_begin
set inserted 0
set skipped 0
foreach end $before {
  lassign $end name slack
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} {
    puts [format "Hold ECO: %s (%.1f ps) left: a port" $name $slack]
    incr skipped
    continue
  }
  set cell [get_cells -of_objects $pin]
  if {!([get_property $cell is_sequential] || [get_property $cell is_memory])
      || [get_property $pin is_clock] || [get_property $pin is_register_clock]} {
    puts [format "Hold ECO: %s (%.1f ps) left: not a data pin of a register or SRAM" $name $slack]
    incr skipped
    continue
  }
  set setup [get_property $pin slack_max]
  if {$setup < $guard} {
    puts [format "Hold ECO: %s (%.1f ps) left: setup slack %.1f ps under the guard" $name $slack $setup]
    incr skipped
    continue
  }
  set new [insert_buffer -buffer_cell $cell_name -load_pins $pin -buffer_name hold_eco \
    -net_name hold_eco_net]
  set_dont_touch $new
  puts [format "Hold ECO: %s %.1f ps, setup %.1f ps: %s inserted" $name $slack $setup \
    [get_full_name $new]]
  incr inserted
}
puts "Hold ECO: $inserted cells inserted, $skipped ends left"

if {$inserted > 0} {
  set result [eco_route_finish]
  puts "Hold ECO: route $result"
  if {![dict exists $result violations] || [dict get $result violations] != 0} {
    error "hold ECO: routing left violations: $result"
  }
}
# The session took the fillers out, so they go back even when no cell was inserted
filler_placement $::env(FILL_CELLS)
global_connect

# The result on parasitics extracted again
extract_and_read 6_1_hold_eco_after
set after [hold_ends $margin]
proc worst_path {check} {
  set worst ""
  foreach path [find_timing_paths -path_delay $check -corner fast -group_path_count 1] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  return $worst
}
set worst [worst_path min]
puts [format "Hold ECO: %d ends under %.1f ps at the fast corner after; worst hold %.1f ps at %s" \
  [llength $after] $margin [get_property $worst slack] \
  [get_full_name [get_property $worst endpoint]]]
set worst_setup [worst_path max]
puts [format "Hold ECO: worst setup at the fast corner %.1f ps" [get_property $worst_setup slack]]
set fillers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    incr fillers
  }
}
puts "Hold ECO: $fillers filler cells"

write_db $database
