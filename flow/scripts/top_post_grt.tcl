# Hook after the top's global routing: repair, then the lane outputs

# Repair on global routes
# The stock repair after global routing ran on for some forty hold passes in top-route-16,
# adding about 1,800 buffers, while its worst end stayed at the same slack: a lane output,
# whose forwarded clock gets one corner's latency at both when both are loaded. Hold is
# therefore repaired here one pass at a time, and repair stops at the first pass that takes
# less than HOLD_PASS_GAIN off the summed shortfall under the hold margin. The lane outputs
# are sized below, one corner per session.
set_dont_use $::env(DONT_USE_CELLS)
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# The lane data stay out of repair, as after the clock tree (top_post_cts.tcl). The setup
# repair also buffers for hold, and put delay cells on 20 lane bits in top-route-34.
source [file join [file dirname [info script]] lane_nets.tcl]
set lane_nets [lane_data_nets]
set_dont_touch $lane_nets
repair_timing_helper -setup

proc hold_shortfall {margin} {
  set count 0
  set total 0.0
  set paths [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach path $paths {
    incr count
    set total [expr {$total + $margin - [get_property $path slack]}]
  }
  return [list $count $total]
}

unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
set margin $::env(HOLD_SLACK_MARGIN)
lassign [hold_shortfall $margin] count shortfall
puts [format "Hold on global routes: %d ends under %.1f ps, %.1f ps short in all" $count $margin \
  $shortfall]
set pass 0
while {$count > 0 && $pass < 30} {
  incr pass
  repair_timing -hold -hold_margin $margin -max_passes 1 -verbose
  lassign [hold_shortfall $margin] count after
  puts [format "Hold pass %d: %d ends under %.1f ps, %.1f ps short in all" $pass $count $margin \
    $after]
  if {$shortfall - $after < $::env(HOLD_PASS_GAIN)} {
    puts "Hold repair stops: the pass gained [format %.1f [expr {$shortfall - $after}]] ps"
    break
  }
  set shortfall $after
}
unset_dont_touch $lane_nets
set_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]

global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

source [file join [file dirname [info script]] lane_center.tcl]
