# quezon_hdec: top level with four hardened hdec_lane partitions
kind = "block"
kit = "asap7"

# Planned 15,000 cells of the top's own; the ceiling is twice that
cells = 30000

[timing]

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = "host*"
modes = ["func"]
input_ns = [0.0, 0.36]

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 0.9]

[[timing.port]]
name = "chan*"
modes = ["func"]
output_ns = [0.0, 0.45]

# 3% per rail at 1.25 times peak power is 2.4% at the workload's power,
# shared as 1.8% at the top and 0.6% in each lane.
[limits]
ir_drop_pct = 1.8

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# The fakeram_256x128 Liberty gives 3.09 mW at full rate; 1.41 mW more
# makes the 4.5 mW to be counted for IR.
[power]
macro_mw.fakeram_256x128 = 1.41

# 4.4 G/s: four requests per 909 ps cycle
[[goal]]
figure = "bench_requests_per_ns"
min = 4.4

# Request to channel without contention, in core cycles
[[goal]]
figure = "bench_latency_cycles"
max = 14

# Outline at RTL freeze: 285.120 x 288.600 um, near-square around the
# four lanes, the band and the bump pads that the die cuts
[[goal]]
figure = "die_area_um2"
max = 82286
