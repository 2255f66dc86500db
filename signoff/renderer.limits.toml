kind = "block"
kit = "ihp-sg13g2"
cells = 30000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.547
uncertainty_ns = [0.05, 0.257]

[[timing.clock]]
name = "clk_mem"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "*"
modes = ["scan_shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = "fill_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "cmd_*"
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

[[timing.port]]
name = "pix_*"
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20.0

[[goal]]
figure = "bench_samples_per_cycle"
min = 3.5

[[goal]]
figure = "bench_max_bisection_cycles"
max = 7

[[goal]]
figure = "bench_max_hit_extra_cycles"
max = 60

# outline fixed at RTL freeze: 6,028 x 1,890 um
[[goal]]
figure = "die_area_um2"
max = 11392921
