kind = "block"
kit = "asap7"
cells = 40000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"

[[timing.clock]]
name = ["core_clk", "hclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = ["core_clk"]
modes = ["func", "mbist"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = ["hclk"]
modes = ["func", "mbist"]
period_ns = 2.5
uncertainty_ns = [0.010, 0.025]

[[timing.port]]
name = ["sym_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.560]

[[timing.port]]
name = ["llr_*"]
modes = ["func", "mbist"]
output_ns = [0.0, 0.625]

[[timing.port]]
name = ["ahb_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 1.250]
output_ns = [0.0, 1.250]

[[goal]]
figure = "bench_lanes"
min = 16
max = 16

[[goal]]
figure = "bench_llrs_per_cycle"
min = 192

[[goal]]
figure = "llrs_per_lane_cycle"
value = "bench_llrs_per_cycle / bench_lanes"
min = 12

[[goal]]
figure = "bench_latency_cycles"
max = 560

[[goal]]
figure = "bench_mbist_cycles"
max = 3999
