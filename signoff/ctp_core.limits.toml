kind = "block"
kit = "ihp-sg13g2"
cells = 24000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 7.5

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func", "shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.225]

[[timing.port]]
name = ["tower_*"]
modes = ["func"]
input_ns = [0.1, 3.0]

[[timing.port]]
name = ["result_*"]
modes = ["func"]
output_ns = [0.0, 3.75]

[[timing.port]]
name = ["accept_*"]
modes = ["func"]
input_ns = [0.1, 3.4]

[[timing.port]]
name = ["readout_*"]
modes = ["func"]
input_ns = [0.1, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["ring_*"]
modes = ["func", "shift"]
input_ns = [0.1, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.1, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[goal]]
figure = "bench_cycles_per_event"
max = 4.0

[[goal]]
figure = "bench_latency_max_cycles"
max = 32

[[goal]]
figure = "latency_spread_cycles"
value = "bench_latency_max_cycles - bench_latency_min_cycles"
max = 0

[[goal]]
figure = "die_area_um2"
max = 4980000
