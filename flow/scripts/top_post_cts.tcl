# Hook after the top's clock tree

# Constraints again, now with the tree
set ::clock_tree_built 1
set ::tcd_flow_sdc 1
read_sdc $::env(FLOW_FUNC_SDC)
set_propagated_clock [all_clocks]

# Clock arrivals are judged on global routes. Placement estimates put the SRAMs' long
# branches some 100 ps late and the registers' leaves 55 ps early, which left the SRAMs
# 150 ps ahead of their registers at global routing and cost that much setup at their
# address pins.
global_route
estimate_parasitics -global_routing

# SRAM clock buffers
# Each SRAM gets a clock buffer of its own beside its clock pins. The buffer is fed from the
# nearest leaf of the register tree, and then from one level further up at a time, until the
# SRAM is clocked SRAM_CLOCK_ADVANCE ahead of the mean register arrival at the slow corner.
# Hung on a leaf net itself, an SRAM sat on a long branch and was clocked up to 130 ps after
# its registers, which hold repair then paid for at every address and data input. The SRAM's
# buffer is fed through a small tap buffer placed beside the tree buffer that it hangs from,
# so that the tree net carries one short stub and not the long wire to the SRAM.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set tap_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set advance $::env(SRAM_CLOCK_ADVANCE)

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set leaves [dict create]
set arrivals {}
foreach net [$block getNets] {
  if {![string match clknet_leaf_*_core_clk [$net getName]]} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq ""} {
    continue
  }
  dict set leaves [$net getName] $driver
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] ne "CLOCK"} {
      continue
    }
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {[get_property $pin is_register_clock]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
}
set sum 0.0
foreach arrival $arrivals {
  set sum [expr {$sum + $arrival}]
}
set register_mean [expr {$sum / [llength $arrivals]}]
puts [format "SRAM clocks: mean register arrival %.1f ps over %d registers" $register_mean \
  [llength $arrivals]]

# Gated branches
# The tree builder takes a clock gate's clock pin for a sink and balances it against the
# registers, so everything below a gate arrives one subtree later than the free registers
# (the ingress R0 register 90 ps at the slow corner, the binding entries 50 to 70 ps). Each
# gate is hung one tree level higher at a time, while that brings the mean arrival of its
# registers closer to the free registers' mean and its enable keeps GATE_ENABLE_MARGIN of
# setup slack. The ingress gates' enables come from in_valid, with little of the cycle left.
proc gate_registers {gate} {
  set pins {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match INV* $master]} {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
        continue
      }
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      if {[get_property $pin is_register_clock]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set registers [gate_registers $gate]
  if {[llength $registers] == 0} {
    continue
  }
  set clock_pin [$gate findITerm CLK]
  set source [$clock_pin getNet]
  # An SRAM port's gate is off the tree until the SRAM clocks below hang it back
  if {$source eq "NULL"} {
    continue
  }
  set start [mean_arrival $registers]
  set error [expr {abs($start - $register_mean)}]
  while {1} {
    set driver [net_driver $source]
    if {$driver eq ""} {
      break
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set parent [$input getNet]
    global_route -start_incremental
    $clock_pin disconnect
    $clock_pin connect $parent
    global_route -end_incremental
    estimate_parasitics -global_routing
    set trial [expr {abs([mean_arrival $registers] - $register_mean)}]
    set enable_slack [get_property [get_pins [$gate getName]/ENA] slack_max]
    if {$trial >= $error || $enable_slack < $::env(GATE_ENABLE_MARGIN)} {
      global_route -start_incremental
      $clock_pin disconnect
      $clock_pin connect $source
      global_route -end_incremental
      estimate_parasitics -global_routing
      break
    }
    set source $parent
    set error $trial
  }
  puts [format "Gated branches: [$gate getName] on %s, %d registers from %.1f to %.1f ps" \
    [$source getName] [llength $registers] $start [mean_arrival $registers]]
}

# Register arrivals before the SRAMs load the tree
set ::register_arrivals [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  set name [$inst getName]/CLK
  dict set ::register_arrivals $name [get_property [get_pins $name] arrival_max_rise]
}

set sram_sources {}
set index 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} {
    continue
  }
  set pins {}
  foreach pin {rclk wclk} {
    if {[odb::dbStringProperty_find $inst tcd_${pin}_clock] ne "NULL"} {
      lappend pins [$inst findITerm $pin]
    }
  }
  if {[llength $pins] == 0} {
    continue
  }
  lassign [pin_center [lindex $pins 0]] pin_x pin_y

  # Nearest leaf buffer
  set best ""
  set best_distance -1
  dict for {name driver} $leaves {
    lassign [[$driver getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }

  set name clkbuf_sram_$index
  global_route -start_incremental
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set outline [$inst getBBox]
  set width [$buffer_master getWidth]
  if {$pin_x - [$outline xMin] < [$outline xMax] - $pin_x} {
    $buffer setLocation [expr {$pin_x - 2 * $width}] $pin_y
  } else {
    $buffer setLocation [expr {$pin_x + $width}] $pin_y
  }
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    if {[$iterm getNet] eq "NULL"} {
      $iterm connect $net
      continue
    }
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal]} {
        [[$driver getInst] findITerm CLK] connect $net
      }
    }
  }

  # Tap beside the tree buffer
  # Fed straight from a tree net, the long wire to the SRAM's buffer slowed every register
  # below that net by up to 46 ps (top-route-19), so a small buffer beside the tree buffer
  # takes the SRAM's branch off the net.
  set tap [odb::dbInst_create $block $tap_master clkbuf_sram_tap_$index]
  $tap setPlacementStatus PLACED
  set tap_net [odb::dbNet_create $block clknet_sram_tap_$index]
  $tap_net setSigType CLOCK
  [$tap findITerm Y] connect $tap_net
  [$buffer findITerm A] connect $tap_net

  # Walk up the tree until the SRAM meets its aim
  set aim [expr {$register_mean - $advance}]
  set sram_pin [get_pins [$inst getName]/[[[lindex $pins 0] getMTerm] getName]]
  # One level up moves the SRAM by 40 to 80 ps, so the level that lands nearer the aim is kept,
  # on either side of it.
  set driver $best
  set previous ""
  while {1} {
    set source [$driver getNet]
    [$tap findITerm A] connect $source
    $tap setLocation {*}[[$driver getInst] getLocation]
    global_route -end_incremental
    estimate_parasitics -global_routing
    set arrival [get_property $sram_pin arrival_max_rise]
    if {$arrival <= $aim} {
      if {$previous ne "" && [lindex $previous 1] - $aim < $aim - $arrival} {
        global_route -start_incremental
        [$tap findITerm A] disconnect
        set source [lindex $previous 0]
        [$tap findITerm A] connect $source
        $tap setLocation {*}[lindex $previous 2]
        global_route -end_incremental
        estimate_parasitics -global_routing
        set arrival [get_property $sram_pin arrival_max_rise]
      }
      break
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set parent [net_driver [$input getNet]]
    if {$parent eq ""} {
      break
    }
    set previous [list $source $arrival [[$driver getInst] getLocation]]
    global_route -start_incremental
    [$tap findITerm A] disconnect
    set driver $parent
  }
  puts [format "SRAM clocks: [$inst getName] from %s through %s at %.1f ps, aim %.1f ps" \
    [$source getName] $name $arrival $aim]
  lappend sram_sources $source
  incr index
}

# Tree buffers that drive SRAM taps
# Each driver of a net with an SRAM tap takes the size that brings its registers' mean
# arrival back nearest to where it was before the SRAMs.
proc tree_registers {net} {
  set pins {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match INV* $master] || [string match ICG* $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
        continue
      }
      set name [$inst getName]/[[$iterm getMTerm] getName]
      if {[dict exists $::register_arrivals $name]} {
        lappend pins $name
      }
    }
  }
  return $pins
}

foreach source [lsort -unique $sram_sources] {
  set driver [net_driver $source]
  if {$driver eq "" || ![string match clkbuf* [[$driver getInst] getName]]} {
    continue
  }
  set buffer [get_cells [[$driver getInst] getName]]
  set registers [tree_registers $source]
  if {[llength $registers] == 0} {
    continue
  }
  set before 0.0
  foreach pin $registers {
    set before [expr {$before + [dict get $::register_arrivals $pin]}]
  }
  set before [expr {$before / [llength $registers]}]
  set register_pins {}
  foreach name $registers {
    lappend register_pins [get_pins $name]
  }
  set original [get_property $buffer ref_name]
  set best ""
  foreach master $::env(CTS_BUF_LIST) {
    replace_cell $buffer $master
    estimate_parasitics -global_routing
    set after [mean_arrival $register_pins]
    set error [expr {abs($after - $before)}]
    if {$best eq "" || $error < [lindex $best 1]} {
      set best [list $master $error $after]
    }
  }
  lassign $best master error after
  replace_cell $buffer $master
  estimate_parasitics -global_routing
  puts [format "SRAM clocks: %s from %s to %s, %d registers at %.1f ps, %.1f ps before the SRAMs" \
    [get_full_name $buffer] $original $master [llength $registers] $after $before]
}

# Partition clock pins
# The tree builder left the eight partitions' core_clk pins up to 45 ps apart on the routed
# layout of cand-10 (the east pair latest), and each partition adds the same tree below its
# pin, so that spread went straight into the chip's skew (105 ps with OCV against 100 ps).
# A pin that arrives more than PARTITION_CLOCK_STEP (ps) before the latest gets a clock buffer
# just outside the partition in front of it (about 35 ps on global routes), kept where the pin
# then arrives no later than the latest, and its driver then takes the size that lands it
# nearest the latest. The latest pin stays where it is, since delaying every partition moved
# them all past the top's own registers (134 ps of OCV skew in a trial).
set partition_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tcd_port"} {
    lappend partition_pins [$inst findITerm core_clk]
  }
}
proc partition_arrival {iterm} {
  return [get_property [get_pins [[$iterm getInst] getName]/core_clk] arrival_max_rise]
}

# A place beside the pin, outside the partition on the pin's nearest edge
proc beside_partition_pin {iterm master} {
  lassign [pin_center $iterm] x y
  set outline [[$iterm getInst] getBBox]
  set gap [expr {2 * [$master getWidth]}]
  set distances [list [expr {$x - [$outline xMin]}] [expr {[$outline xMax] - $x}] \
    [expr {$y - [$outline yMin]}] [expr {[$outline yMax] - $y}]]
  switch [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]] {
    0 {return [list [expr {[$outline xMin] - $gap}] $y]}
    1 {return [list [expr {[$outline xMax] + $gap}] $y]}
    2 {return [list $x [expr {[$outline yMin] - $gap}]]}
    default {return [list $x [expr {[$outline yMax] + $gap}]]}
  }
}

set step $::env(PARTITION_CLOCK_STEP)
estimate_parasitics -global_routing
set latest_partition 0.0
foreach iterm $partition_pins {
  set latest_partition [expr {max($latest_partition, [partition_arrival $iterm])}]
}
set partition_buffers 0
foreach iterm $partition_pins {
  set name [[$iterm getInst] getName]
  set start [partition_arrival $iterm]
  if {$latest_partition - $start <= $step} {
    continue
  }

  # A buffer beside the pin, kept only where it leaves the pin no later than the latest
  set source [$iterm getNet]
  global_route -start_incremental
  set buffer [odb::dbInst_create $block $tap_master clkbuf_${name}_$partition_buffers]
  $buffer setLocation {*}[beside_partition_pin $iterm $tap_master]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_${name}_$partition_buffers]
  $net setSigType CLOCK
  $iterm disconnect
  $iterm connect $net
  [$buffer findITerm Y] connect $net
  [$buffer findITerm A] connect $source
  global_route -end_incremental
  estimate_parasitics -global_routing
  if {[partition_arrival $iterm] > $latest_partition + $step} {
    global_route -start_incremental
    $iterm disconnect
    $iterm connect $source
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    global_route -end_incremental
    estimate_parasitics -global_routing
  } else {
    incr partition_buffers
  }

  # The size of the pin's driver, where the pin is its only load, that lands nearest the latest
  set driver [net_driver [$iterm getNet]]
  set loads 0
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isInputSignal]} {
      incr loads
    }
  }
  if {$driver ne "" && $loads == 1} {
    set cell [get_cells [[$driver getInst] getName]]
    set best ""
    foreach master $::env(CTS_BUF_LIST) {
      replace_cell $cell $master
      estimate_parasitics -global_routing
      set arrival [partition_arrival $iterm]
      if {$arrival > $latest_partition + $step} {
        continue
      }
      set error [expr {abs($latest_partition - $arrival)}]
      if {$best eq "" || $error < [lindex $best 1]} {
        set best [list $master $error]
      }
    }
    if {$best ne ""} {
      replace_cell $cell [lindex $best 0]
      estimate_parasitics -global_routing
    }
  }
  puts [format "Partition clocks: %s from %.1f to %.1f ps, latest %.1f ps" $name $start \
    [partition_arrival $iterm] $latest_partition]
}
global_connect
detailed_placement

# Scan chains along the tree
if {[info exists ::env(SCAN_REORDER)] && $::env(SCAN_REORDER) ne ""} {
  source [file join [file dirname [info script]] scan_reorder.tcl]
}

# Port buffers
# Repair once removed the buffer behind in_valid to speed its path to the R0 clock gate, which
# left the pin driving logic with no buffer between. The buffer behind every input is kept.
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || [$bterm getNet] eq "NULL"} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
}

# Output buffers
# In run clean-2 repair took out the buffer behind scan_out[16], whose chain ends at the
# top's last hclk flop, and left the port on that flop's net with logic. Every output keeps
# the buffer that drives it alone, and one that has none gets one beside its driver.
set port_buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] ne "SIGNAL" || [$bterm getNet] eq "NULL"} {
    continue
  }
  set net [$bterm getNet]
  set driver ""
  set others 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr others
    }
  }
  if {$driver eq "" || [[$driver getMaster] isBlock]} {
    continue
  }
  # The lane outputs' buffers are sized after global routing, so they stay free
  if {$others == 0 && [llength [$net getBTerms]] == 1 \
      && [string match BUF* [[$driver getMaster] getName]]} {
    if {![string match {p*_lane*_data*} [$bterm getName]]} {
      $driver setDoNotTouch 1
    }
    continue
  }
  set name "[$bterm getName]_buffer"
  regsub -all {[\[\]]} $name _ name
  set buffer [odb::dbInst_create $block $port_buffer_master $name]
  lassign [$driver getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  # A net named like its buffer breaks the Verilog netlist, which reads them in one scope
  set port_net [odb::dbNet_create $block ${name}_out]
  $bterm disconnect
  $bterm connect $port_net
  [$buffer findITerm Y] connect $port_net
  [$buffer findITerm A] connect $net
  $buffer setDoNotTouch 1
  puts "Output [$bterm getName]: buffer $name behind [$driver getName]"
}
global_connect

# Repair
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]

# Ingress hold
# Each demapper data input feeds R0 and both skid entries, and with the minimum input delay
# of 0 ps at the mean clock arrival all three miss hold at the fast corner by 10 to 45 ps.
# Repair buys hold at each register's own data pin, so such an input got three chains of
# delay cells. Delay cells on the input buffer's net, ahead of the fork, now cover the worst
# of its registers once. The skid entries reach R0 through its input mux, and once R0's data
# pins had no delay cells of their own, up to 205 of these paths missed hold on global
# routes, where the flow's repair mended none (RSZ-0064). They get their cells before the
# mux input, where no other path passes. Each cell is the smallest of INGRESS_HOLD_CELLS
# that clears the margin, a last cell is taken up through the list before another is added,
# and every path through a cell keeps INGRESS_SETUP_GUARD (ps) of setup slack. All this is
# done on placement estimates, on which the repair below runs, and again on global routes.
proc hold_slack {object} {
  return [get_property $object slack_min]
}

proc setup_slack {object} {
  return [get_property $object slack_max]
}

# The setup that a cell costs at the slow corner, as the last one inserted cost
set ::setup_cost 60.0
set ::last_cell [dict create]

# Delay cells before the pins that {*}$loads returns, until the hold slack through $object
# clears the margin
proc hold_cells {object loads margin cells} {
  set name [get_full_name $object]
  set hold [hold_slack $object]
  if {$hold eq "" || $hold >= $margin} {
    return 0
  }
  set start $hold
  if {[dict exists $::last_cell $name]} {
    set cell [get_cells [dict get $::last_cell $name]]
    set size [lsearch -exact $cells [get_property $cell ref_name]]
    unset_dont_touch $cell
    foreach larger [lrange $cells [expr {$size + 1}] end] {
      if {$hold >= $margin} {
        break
      }
      replace_cell $cell $larger
      set hold [hold_slack $object]
    }
    set_dont_touch $cell
  }
  set added 0
  while {$hold < $margin} {
    set setup [setup_slack $object]
    if {$setup - $::setup_cost < $::env(INGRESS_SETUP_GUARD)} {
      break
    }
    # A cell of the earlier pass may be the only load, and insertion refuses a dont_touch load
    set earlier ""
    if {[dict exists $::last_cell $name]} {
      set earlier [get_cells [dict get $::last_cell $name]]
      unset_dont_touch $earlier
    }
    set cell [insert_buffer -buffer_cell [lindex $cells 0] -load_pins [{*}$loads] \
      -buffer_name ingress_hold -net_name ingress_hold_net]
    if {$earlier ne ""} {
      set_dont_touch $earlier
    }
    set hold [hold_slack $object]
    foreach larger [lrange $cells 1 end] {
      if {$hold >= $margin} {
        break
      }
      replace_cell $cell $larger
      set hold [hold_slack $object]
    }
    set_dont_touch $cell
    dict set ::last_cell $name [get_full_name $cell]
    incr added
    set ::setup_cost [expr {$setup - [setup_slack $object]}]
  }
  puts [format "Ingress hold: %s from %.1f to %.1f ps, %d cells added, setup %.1f ps" $name \
    $start $hold $added [setup_slack $object]]
  return $added
}

proc net_loads {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $pins
}

# The input pin of R0's mux on the worst hold path from a skid entry
proc mux_input {register} {
  set data [get_pins [get_full_name $register]/D]
  set paths [find_timing_paths -to $data -path_delay min -group_path_count 1]
  if {[llength $paths] == 0 || [hold_slack $data] >= $::env(HOLD_SLACK_MARGIN)} {
    return ""
  }
  set start [get_property [lindex $paths 0] startpoint]
  if {[llength [get_ports -quiet [get_full_name $start]]] > 0} {
    return ""
  }
  set points [get_property [lindex $paths 0] points]
  set pin [get_property [lindex $points end-2] pin]
  # A path that already runs through an input's own cell is that input's to mend
  if {[string match ingress_hold* [get_full_name $pin]]} {
    return ""
  }
  return $pin
}

proc ingress_pass {block margin cells} {
  set added 0
  foreach port [get_ports {in_data[*]}] {
    set net ""
    foreach iterm [[[$block findBTerm [get_full_name $port]] getNet] getITerms] {
      set net [[[$iterm getInst] findITerm Y] getNet]
    }
    incr added [hold_cells $port [list net_loads $net] $margin $cells]
  }
  foreach register [get_cells {u_ingress.r0_data*}] {
    set pin [mux_input $register]
    if {$pin ne ""} {
      incr added [hold_cells $pin [list list $pin] $margin $cells]
    }
  }
  return $added
}

set added [ingress_pass $block $::env(HOLD_SLACK_MARGIN) $::env(INGRESS_HOLD_CELLS)]
global_route
estimate_parasitics -global_routing
incr added [ingress_pass $block $::env(HOLD_SLACK_MARGIN) $::env(INGRESS_HOLD_CELLS)]
puts "Ingress hold: $added cells before [dict size $::last_cell] inputs and mux pins"
estimate_parasitics -placement

# Lane outputs
# Hold repair leaves the lane data alone. On estimated wires it buffered up to 103 lane bits
# against hold misses that extraction did not show, and each buffer took some 28 ps off the
# bit's setup at the slow corner. The lane buffers are sized one corner per session after
# global routing, and the lane clocks trimmed on the routed layout.
source [file join [file dirname [info script]] lane_nets.tcl]
set lane_nets [lane_data_nets]
set_dont_touch $lane_nets
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
unset_dont_touch $lane_nets
set_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
detailed_placement
check_placement -verbose
