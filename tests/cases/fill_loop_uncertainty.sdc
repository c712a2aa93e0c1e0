# 400 ps of setup uncertainty on core_clk, which no path of the fill loop can meet
set_clock_uncertainty -setup 400 [get_clocks core_clk]
