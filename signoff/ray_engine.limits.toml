kind = "block"
kit = "ihp-sg13g2"
cells = 32000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.547
uncertainty_ns = [0.05, 0.257]

[[timing.clock]]
name = "*"
modes = ["scan_shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# outline fixed at RTL freeze: 1,472 x 1,281.42 um from 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 1886251
