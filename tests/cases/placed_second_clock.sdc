# Shift clock defined on port_clk beside the functional one
create_clock -add -name port_shift_clk -period 10000 [get_ports port_clk]
