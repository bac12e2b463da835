# rasalhague-xbs top level: limits from the block implementation specification

kind = "block"
kit = "asap7"

# the top's own logic, planned at 32,000 instances; ceiling at twice that
cells = 64000

[timing]
max_delay_ns = 0.952

# core clock, 1.05 GHz at SS 0.63 V 100 C
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.952
uncertainty_ns = [0.008, 0.030]

# AXI4-Lite clock, core clock divided by two, and its forwarded copy
[[timing.clock]]
name = ["axi_*"]
modes = ["func"]
period_ns = 1.904
uncertainty_ns = [0.008, 0.030]

# scan shift, 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# ingress buffer, south edge
[[timing.port]]
name = ["ing_*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

# data crossbar at chip center, north edge
[[timing.port]]
name = ["xbar_*"]
modes = ["func"]
input_ns = [0.0, 0.475]
output_ns = [0.0, 0.525]

# egress reorder buffer summary, east edge
[[timing.port]]
name = ["egr_*"]
modes = ["func"]
output_ns = [0.0, 0.430]

# AXI4-Lite, west edge
[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.950]
output_ns = [0.0, 0.950]

# full rate: one cell per port per slot on the sustained workload
[[goal]]
figure = "bench_cells_per_slot"
min = 32.0

# outline fixed at RTL freeze: 784 x 299 um in the base revision; the
# narrow revision, 744 x 299 um, lies within it
[[goal]]
figure = "die_area_um2"
max = 234416

# top share of the 3% static drop, each partition has 0.6%
[limits]
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"
