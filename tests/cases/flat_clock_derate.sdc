# Derates of 30% on every cell and net, which leave the nominal skew as it is
set_timing_derate -early 0.70 -cell_delay
set_timing_derate -late 1.30 -cell_delay
set_timing_derate -early 0.70 -net_delay
set_timing_derate -late 1.30 -net_delay
