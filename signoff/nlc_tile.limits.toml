# Boylebrook-NLC correction tile: limits from the specification
kind = "block"
kit = "asap7"

# planned 26,000 cells; ceiling at twice that
cells = 52000

[limits]
# 3% per rail in all, shared as 1.0% in the tile and 2.0% in the top
ir_drop_pct = 1.0

[routing]
top_layer = "M5"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# outline fixed at RTL freeze: 69.606 x 79.920 um, from 60% starting utilization
[[goal]]
figure = "die_area_um2"
min = 5562.0
max = 5563.0
