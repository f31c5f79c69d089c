# Agartala-DSK skew aligner top: limits from the specification
kind = "block"
kit = "asap7"
cells = 28000                  # ceiling: twice the top's own estimate of 14,000

[limits]
ir_drop_pct = 2.5              # the top's share of the 3% static drop per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_128x64 = 4.0

[timing]
max_delay_ns = 0.8             # Gray pointer paths and every other crossing bound

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.1]

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 0.889              # core_clk and lane_clk0 to lane_clk3 at 1.125 GHz
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.1]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.port]]
name = "adc*"
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 0.355]

[[timing.port]]
name = "tap_*"
modes = ["func"]
input_ns = [0.0, 0.49]
output_ns = [0.0, 0.49]

[[timing.port]]
name = "h*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_*"
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_samples_per_cycle"
min = 64

[[goal]]
figure = "throughput_gsps"
value = "bench_samples_per_cycle / period_ns"

[[goal]]
figure = "die_area_um2"
max = 79376                    # outline fixed at RTL freeze: 274.752 x 288.9 um
