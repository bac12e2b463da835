# rasalhague-xbs port-group partition: limits from the block implementation specification

kind = "block"
kit = "asap7"

# planned size 34,000 instances; ceiling at twice that
cells = 68000

[timing]
max_delay_ns = 0.952

# core clock, 1.05 GHz at SS 0.63 V 100 C
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.952
uncertainty_ns = [0.008, 0.030]

# scan shift, 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# partition outline fixed at RTL freeze: 85 x 247.68 um (21,052.8 um2), the
# 60% utilization of the base revision
[[goal]]
figure = "die_area_um2"
max = 21053

# partition share of the 3% static drop, the top has 2.4%
[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "M6"
top_supply_layer = "M6"
