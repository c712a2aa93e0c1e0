# A clock-path slew limit of 20 ps on every clock, below what the trees reach
set_max_transition 20 -clock_path [all_clocks]
