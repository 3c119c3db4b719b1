# Hussar-ECA speed grade 166 targets from the specification: the 140 MHz targets with the core clock at 6.0 ns
kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_fanout = 24

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 6.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

# One line with its header every 257 cycles, sustained
[[goal]]
figure = "bench_line_cycles"
max = 257

# Latency bound of 52 cycles at five coils, four more per coil added on each side
[[goal]]
figure = "latency_over_bound"
value = "bench_max_latency_cycles - 2 * bench_window_coils - 42"
max = 0

# The same latency in every configuration
[[goal]]
figure = "latency_spread"
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0

# Outline, fixed at RTL freeze: twice as wide as tall, from 53% starting utilization at W = 3
[[goal]]
figure = "die_area_um2"
min = 2530000
max = 2595000

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.999
max = 2.001
