# Port partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 44000                      # ceiling: twice the planned 22,000

[limits]
ir_drop_pct = 1.0                  # this level's share of the 3% static drop

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "port_clk*"
modes = ["func"]
period_ns = 1.28
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = "lane*_clk"
modes = ["func"]
period_ns = 1.28
uncertainty_ns = [0.008, 0.038]

# Scan shift, 100 MHz on every root
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Outline fixed at RTL freeze: 138.24 x 86.40 um from 52% starting utilization at FIFO_DEPTH 18
[[goal]]
figure = "die_area_um2"
max = 11950.0
