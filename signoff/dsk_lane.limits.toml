# Agartala-DSK lane partition: limits from the specification
kind = "block"
kit = "asap7"
cells = 44000                  # ceiling: twice the lane's own estimate of 22,000

[limits]
ir_drop_pct = 0.5              # the lane's share of the 3% static drop per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_64x64 = 3.0

[timing]
max_delay_ns = 0.8             # Gray pointer paths and every other crossing bound

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 0.889              # core_clk and lane_clk at 1.125 GHz
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[goal]]
figure = "bench_samples_per_cycle"
min = 16

[[goal]]
figure = "die_area_um2"
max = 15004                    # outline fixed at RTL freeze: 230.58 x 65.07 um at 54% utilization
