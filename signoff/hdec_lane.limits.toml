# hdec_lane: one of the four identical lane partitions of quezon_hdec
kind = "block"
kit = "asap7"

# Planned 24,000 cells; the ceiling is twice that
cells = 48000

[timing]

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# 3% per rail at 1.25 times peak power is 2.4% at the workload's power,
# shared as 0.6% in the lane and 1.8% at the top.
# The fakeram_256x64 Liberty already gives 3.09 mW at full rate, above
# the 2.5 mW to be counted, so no macro power is added here.
[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Outline at RTL freeze: 130.176 x 91.8 um, 54% utilization
[[goal]]
figure = "die_area_um2"
max = 11951
