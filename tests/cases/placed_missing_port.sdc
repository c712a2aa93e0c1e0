# Input delay on a parity port that the partition does not have
set_input_delay 100 -clock core_clk [get_ports bus_parity]
