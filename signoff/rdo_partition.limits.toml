kind = "block"
kit = "ihp-sg13g2"
cells = 56000

[limits]
ir_drop_pct = 0.4

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 6.25

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 6.25
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "scan_clk"
modes = ["shift", "capture"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.2]

# outline at 66% utilization (RTL freeze): 1,130 um wide, about 980 um tall
[[goal]]
figure = "die_area_um2"
max = 1110000
