# Hussar-ECA derivative C128 targets from the specification: 128-coil lines of 512 channels on 512-word memories,
# at the 140 MHz targets
kind = "block"
kit = "ihp-sg13g2"
cells = 67000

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
period_ns = 7.14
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

# One line of 512 samples with its header every 513 cycles, sustained
[[goal]]
figure = "bench_line_cycles"
max = 513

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

# Outline: twice as wide as tall at 53% starting utilization with 1.20 mm2 of 512-word macros, a die of 87 to 89
# grid units of 63 sites by 4 rows for 0.54 to 0.67 mm2 of cells
[[goal]]
figure = "die_area_um2"
min = 3400000
max = 3650000

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.999
max = 2.001
