kind = "block"
kit = "ihp-sg13g2"
cells = 30000

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 9.0
uncertainty_ns = [0.05, 0.27]

[[timing.clock]]
name = "cap_clk"
modes = ["func"]
period_ns = 40.690
uncertainty_ns = [0.05, 1.221]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = "m_axis_tready"
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
output_ns = [0.0, 5.5]

[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "sg13g2_buf_4"
load_ff = 10

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal2"
top_supply_layer = "TopMetal2"

[[goal]]
figure = "bench_sweep_cycles"
max = 540

[[goal]]
figure = "die_area_um2"
min = 6000000
max = 6150000
