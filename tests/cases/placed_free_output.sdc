# port_up left without an output delay
unset_output_delay -clock core_clk [get_ports port_up]
