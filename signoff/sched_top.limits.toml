kind = "block"
kit = "ihp-sg13g2"
cells = 20000

[timing]
max_delay_ns = 7.0

[[timing.clock]]
name = "sched_clk"
modes = ["func"]
period_ns = 7.142
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "fab_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "dfi*"
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]

[[timing.port]]
name = "issue*"
modes = ["func"]
output_ns = [0.0, 3.6]

[[timing.port]]
name = "fault_*"
modes = ["func"]
output_ns = [0.0, 3.9]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[[goal]]
figure = "bench_rowhit_cas_per_1000"
min = 1000

[[goal]]
figure = "bench_max_idle_latency_cycles"
max = 11

[[goal]]
figure = "die_area_um2"
max = 5163300
