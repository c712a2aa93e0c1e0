# Port partition, scan shift mode (ps and fF)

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

# Clocks
# The tester runs every root at 100 MHz in shift
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name port_clk -period 10000 [get_ports port_clk]

foreach lane {0 1 2 3} {
    create_generated_clock -name lane${lane}_clk -source [get_ports port_clk] -edges {2 3 4} \
        [get_ports lane${lane}_clk]
}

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

# Block bus from the top
set core_side [at_mean_arrival core_clk]
set bus_inputs [get_ports {bus_block[*] bus_trib[*] bus_valid}]
set_input_delay {*}$core_side -max 600 $bus_inputs
# The bus leaves registers at the top and crosses the spine's repeaters, so it changes no
# earlier than 30 ps after the mean clock arrival. The top's hold check on this view holds
# it to that.
set_input_delay {*}$core_side -min 30 $bus_inputs

# Credit, port_up and type errors to the top
set bus_outputs [get_ports {credit port_up type_errors[*]}]
set_output_delay {*}$core_side -max 700 $bus_outputs
set_output_delay {*}$core_side -min 0 $bus_outputs

# Lanes against their forwarded clocks
foreach lane {0 1 2 3} {
    set lane_data [get_ports lane${lane}_data[*]]
    set_output_delay -clock lane${lane}_clk -max 542 $lane_data
    set_output_delay -clock lane${lane}_clk -min -572 $lane_data
}

# Scan chains
# Chain 0 runs on core_clk and chain 1 on port_clk. The tester gets a quarter of the shift
# period on each side.
set_input_delay {*}$core_side -max 2500 [get_ports {scan_in[0]}]
set_input_delay {*}$core_side -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$core_side -max 2500 [get_ports {scan_out[0]}]
set_output_delay {*}$core_side -min 0 [get_ports {scan_out[0]}]
set port_side [at_mean_arrival port_clk]
set_input_delay {*}$port_side -max 2500 [get_ports {scan_in[1]}]
set_input_delay {*}$port_side -min 0 [get_ports {scan_in[1]}]
set_output_delay {*}$port_side -max 2500 [get_ports {scan_out[1]}]
set_output_delay {*}$port_side -min 0 [get_ports {scan_out[1]}]

# Reset pins
# Both reset pins are asynchronous. They reach the reset synchronizers, and through the test
# bypass the synchronous resets, so they are bounded and have no hold check.
set reset_pins [get_ports {core_rst_n port_rst_n}]
set_max_delay 1000 -ignore_clock_latency -from $reset_pins
# Asynchronous reset pins have no hold check
set_false_path -hold -from $reset_pins

# Write pointer into port_clk
# The bits of a Gray pointer must arrive within one core cycle of each other, so the path into
# each synchronizer stays below the core period, with room for the launch clock spread. The
# crossing exceptions end at D pins, so the scan path into the same flops keeps its checks.
set_max_delay 800 -ignore_clock_latency -to [get_pins u_fifo.u_write_sync.meta*/D]
# The first synchronizer stage may go metastable, so it has no hold check
set_false_path -hold -to [get_pins u_fifo.u_write_sync.meta*/D]

# FIFO words into port_clk
# An entry is read two port cycles after its write pointer reaches the first synchronizer stage
# at the earliest, so one port period bounds the word with a cycle to spare.
set fifo_words [get_cells u_fifo.g_entry*.data*]
set read_registers [get_pins {u_output.block*/D u_output.trib*/D}]
set_max_delay 1280 -ignore_clock_latency -from $fifo_words -to $read_registers
# A word is held while it is read, so the read register has no hold check against it
set_false_path -hold -from $fifo_words -to $read_registers

# Read pointer into core_clk
# Bounded like the write pointer, which keeps both halves of the credit loop alike
set_max_delay 800 -ignore_clock_latency -to [get_pins u_fifo.u_read_sync.meta*/D]
# The first synchronizer stage may go metastable, so it has no hold check
set_false_path -hold -to [get_pins u_fifo.u_read_sync.meta*/D]

# Port side release into core_clk
# A level that lets port_up rise, bounded below the core period like the pointers
set_max_delay 800 -ignore_clock_latency -to [get_pins u_link.u_port_running_sync.meta*/D]
# The first synchronizer stage may go metastable, so it has no hold check
set_false_path -hold -to [get_pins u_link.u_port_running_sync.meta*/D]
