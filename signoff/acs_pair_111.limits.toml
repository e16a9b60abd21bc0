kind = "block"
kit = "ihp-sg13g2"
cells = 30000

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 9.0
uncertainty_ns = [0.05, 0.27]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[[goal]]
figure = "die_area_um2"
min = 1080000
max = 1110000
