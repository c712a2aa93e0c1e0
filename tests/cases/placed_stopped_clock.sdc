# Clock of one lane clock flop held constant
set_case_analysis 0 [get_pins u_lane0_clock.sample*/CLK]
