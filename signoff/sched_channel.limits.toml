kind = "block"
kit = "ihp-sg13g2"
cells = 36000

[[timing.clock]]
name = "sched_clk"
modes = ["func"]
period_ns = 7.142
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[goal]]
figure = "die_area_um2"
max = 1012700
