# Top level, scan shift mode (ps and fF)

# The sign-off script adds a reference pin only once the tree is built, so a synthesis run that
# may not read it gets the plain clock, which is what the script gives before the tree.
if {[catch {source /opt/signoff/sdc.tcl} message]} {
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        error $message
    }
    proc at_mean_arrival {clock} {
        return [list -clock $clock]
    }
}

set ports {0 1 2 3 4 5 6 7}
set lanes {0 1 2 3}

# Clocks
# The tester runs every root at 100 MHz in shift
create_clock -name core_clk -period 10000 [get_ports core_clk]
foreach port $ports {
    create_clock -name port_clk$port -period 10000 [get_ports port_clk$port]
}
create_clock -name hclk -period 10000 [get_ports hclk]

# Forwarded lane clocks
# A port clock has one sink at this level, its partition's clock pin, and the lane clock's
# source path runs through the partition's view. Both are real delay before the tree too, so
# they are propagated from the start.
foreach port $ports {
    foreach lane $lanes {
        create_generated_clock -name p${port}_lane${lane}_clk -source [get_ports port_clk$port] \
            -edges {2 3 4} [get_ports p${port}_lane${lane}_clk]
    }
}
set_propagated_clock [get_clocks {port_clk* p*_lane*_clk}]

set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test inputs
# Shift mode holds the scan enable high
set_case_analysis 1 [get_ports scan_en]
# Test mode drives the synchronous resets straight from the reset pins
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The context macro has only a typical view, so it gets twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# Demapper ingress
set core_side [at_mean_arrival core_clk]
set ingress_inputs [get_ports {in_data[*] in_trib[*] in_valid}]
set_input_delay {*}$core_side -max 420 $ingress_inputs
set_input_delay {*}$core_side -min 0 $ingress_inputs
set_output_delay {*}$core_side -max 470 [get_ports in_ready]
set_output_delay {*}$core_side -min 0 [get_ports in_ready]

# AHB-Lite
set hclk_side [at_mean_arrival hclk]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$hclk_side -max 900 $ahb_inputs
set_input_delay {*}$hclk_side -min 0 $ahb_inputs
set_output_delay {*}$hclk_side -max 1000 $ahb_outputs
set_output_delay {*}$hclk_side -min 0 $ahb_outputs

# Lanes against their forwarded clocks
# A lane clock reaches no register here, so its mean arrival is its own edge at the pin, which
# is what the lane window is measured against.
foreach port $ports {
    foreach lane $lanes {
        set lane_side [at_mean_arrival p${port}_lane${lane}_clk]
        set lane_data [get_ports p${port}_lane${lane}_data[*]]
        set_output_delay {*}$lane_side -max 542 $lane_data
        set_output_delay {*}$lane_side -min -572 $lane_data
    }
}

# Partition bus
# A partition's view carries its side of the bus budget. Until a view is read, as in synthesis
# with the partition as a black box, its pins get the top's side of the same budget here.
if {![llength [get_lib_cells -quiet */tcd_port]]} {
    set partition_inputs [get_pins {u_port*/bus_block[*] u_port*/bus_trib[*] u_port*/bus_valid}]
    set_output_delay -clock core_clk -max 313 $partition_inputs
    set_output_delay -clock core_clk -min -30 $partition_inputs
    set partition_outputs [get_pins {u_port*/credit u_port*/port_up u_port*/type_errors[*]}]
    set_input_delay -clock core_clk -max 213 $partition_outputs
    set_input_delay -clock core_clk -min 0 $partition_outputs
}

# Scan chains
# Chains 0 to 7 run on core_clk, chain 8 + N on port_clkN and chain 16 on hclk. The tester
# gets a quarter of the shift period on each side.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_side -max 2500 $core_scan_in
set_input_delay {*}$core_side -min 0 $core_scan_in
set_output_delay {*}$core_side -max 2500 $core_scan_out
set_output_delay {*}$core_side -min 0 $core_scan_out
# A port_clk chain has its flops only inside its partition, so the top has no register to
# take the mean clock arrival from and its windows count from the clock pin. The flops'
# clock arrives some 480 ps later at the slow corner (the view's clock tree path), by which
# the windows are moved to keep the tester's quarter period at the flops.
set port_flop_arrival 480
foreach port $ports {
    set chain [expr {8 + $port}]
    set port_side [at_mean_arrival port_clk$port]
    set_input_delay {*}$port_side -max [expr {2500 + $port_flop_arrival}] [get_ports scan_in[$chain]]
    set_input_delay {*}$port_side -min 0 [get_ports scan_in[$chain]]
    set_output_delay {*}$port_side -max 2500 [get_ports scan_out[$chain]]
    set_output_delay {*}$port_side -min [expr {-$port_flop_arrival}] [get_ports scan_out[$chain]]
}
set_input_delay {*}$hclk_side -max 2500 [get_ports {scan_in[16]}]
set_input_delay {*}$hclk_side -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$hclk_side -max 2500 [get_ports {scan_out[16]}]
set_output_delay {*}$hclk_side -min 0 [get_ports {scan_out[16]}]

# Reset pins
# The core and hclk reset pins are asynchronous. They reach the reset synchronizers, and
# through the test bypass the synchronous resets, so they are bounded and have no hold check.
# The bound is the tester's quarter period, as for the scan inputs, and leaves the path from
# hrst_n to ahb_hreadyout and ahb_hresp 1500 ps after their output delay of 1000 ps.
set reset_pins [get_ports {core_rst_n hrst_n}]
set_max_delay 2500 -ignore_clock_latency -from $reset_pins
# Asynchronous reset pins have no hold check
set_false_path -hold -from $reset_pins
# The partitions take core_rst_n and their port_rst_n pins unsynchronized and bound the rest
# of the way to their own synchronizers.
set partition_resets [get_pins {u_port*/core_rst_n u_port*/port_rst_n}]
set_max_delay 2500 -ignore_clock_latency -to $partition_resets
# Asynchronous reset inputs of the partitions have no hold check
set_false_path -hold -to $partition_resets

# Request toggle into core_clk
# A one-bit toggle, bounded below the core period like every synchronizer input. The crossing
# exceptions end at D pins, so the scan path into the same flops keeps its checks.
set_max_delay 800 -ignore_clock_latency -to [get_pins u_ctrl.u_regs.u_request_sync.meta*/D]
# The first synchronizer stage may go metastable, so it has no hold check
set_false_path -hold -to [get_pins u_ctrl.u_regs.u_request_sync.meta*/D]

# Held request into core_clk
# The core captures the request two core edges after the toggle reaches the synchronizer at the
# earliest, so one core period bounds it with a cycle to spare.
set request_words [get_cells {u_ctrl.u_ahb.request_address* u_ctrl.u_ahb.request_write* u_ctrl.u_ahb.request_wdata*}]
set request_registers [get_pins {u_ctrl.u_regs.address*/D u_ctrl.u_regs.write*/D u_ctrl.u_regs.wdata*/D}]
set_max_delay 941 -ignore_clock_latency -from $request_words -to $request_registers
# The request is held until it is acknowledged, so its capture has no hold check against it
set_false_path -hold -from $request_words -to $request_registers

# Acknowledge toggle into hclk
# A one-bit toggle, bounded below the core period like every synchronizer input
set_max_delay 800 -ignore_clock_latency -to [get_pins u_ctrl.u_ahb.u_acknowledge_sync.meta*/D]
# The first synchronizer stage may go metastable, so it has no hold check
set_false_path -hold -to [get_pins u_ctrl.u_ahb.u_acknowledge_sync.meta*/D]

# Held response into hclk
# The AHB side takes the answer two hclk edges after the toggle reaches the synchronizer at the
# earliest, so one hclk period bounds it with a cycle to spare.
set response_words [get_cells {u_ctrl.u_regs.response_data* u_ctrl.u_regs.response_error*}]
set response_registers [get_pins {u_ctrl.u_ahb.ahb_hrdata*/D u_ctrl.u_ahb.error_first*/D}]
set_max_delay 2000 -ignore_clock_latency -from $response_words -to $response_registers
# The answer is held until the next request, so its capture has no hold check against it
set_false_path -hold -from $response_words -to $response_registers
