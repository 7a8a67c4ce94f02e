kind = "block"
kit = "ihp-sg13g2"
cells = 40000

[limits]
ir_drop_pct = 1.2

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 6.25

[[timing.clock]]
name = "core_clk"
modes = ["func", "shift", "capture"]
period_ns = 6.25
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "scan_clk_p*"
modes = ["shift", "capture"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "apb_clk"
modes = ["func", "shift", "capture"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.2]

[[timing.port]]
name = "fe_*"
modes = ["func", "shift", "capture"]
input_ns = [0.0, 3.4]

[[timing.port]]
name = "fcmd_*"
modes = ["func", "shift", "capture"]
input_ns = [0.0, 2.8]

[[timing.port]]
name = "ser_*"
modes = ["func", "shift", "capture"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "apb_*"
modes = ["func", "shift", "capture"]
input_ns = [0.0, 22.0]
output_ns = [0.0, 22.0]

[[timing.port]]
name = "scan_*"
modes = ["shift", "capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20.0

[[goal]]
figure = "bench_l1_sustained_khz"
min = 1000

# outline at 66% utilization (RTL freeze): 4,640 um wide, about 1,300 um tall
[[goal]]
figure = "die_area_um2"
max = 6050000
