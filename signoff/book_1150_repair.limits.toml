kind = "block"
kit = "asap7"
cells = 33000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.87
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# the neighbors keep their share of the shorter period
[[timing.port]]
name = "tick_*"
modes = ["func"]
input_ns = [0.0, 0.39]
output_ns = [0.0, 0.39]

[[timing.port]]
name = "quote_*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = "result_*"
modes = ["func"]
input_ns = [0.0, 0.435]
output_ns = [0.0, 0.435]

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 2.0]

[[goal]]
figure = "bench_tick_interval_cycles"
max = 256

[[goal]]
figure = "bench_tick_latency_cycles"
max = 281

# outline of release 1.0: 662.904 x 265.140 um, so the grade drops into the same slot
[[goal]]
figure = "die_area_um2"
max = 175763
