# Top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 40000                      # ceiling: twice the planned 20,000 of its own

[limits]
ir_drop_pct = 2.0                  # this level's share of the 3% static drop

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_64x64 = 1.5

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
name = "p*_lane*_clk"
modes = ["func"]
period_ns = 1.28
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

# Scan shift, 100 MHz on every root
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# West edge: demapper ingress and AHB-Lite
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.47]

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 1.0]

# Throughput: eight ports at full rate carry 400 Gb/s of client data
[[goal]]
figure = "bench_client_gbps"
min = 399.0

# Die fixed at RTL freeze: 603.07 x 251.12 um, two rows of four partitions, 10 um channels
[[goal]]
figure = "die_area_um2"
max = 151500.0
