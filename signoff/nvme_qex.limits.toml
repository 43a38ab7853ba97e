kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
# Static drop at the slow corner, where the specification sets its targets.
corner = "SS"
macro_mw.fakeram_256x64 = 1.5

# CLOCKS
[[timing.clock]]
name = "*"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "ctl_clk"
modes = ["func"]
period_ns = 2.285714
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 1.142857
uncertainty_ns = [0.010, 0.035]

# PORTS
[[timing.port]]
name = ["sq_*", "cq_*", "fr_*", "wd_*", "rd_*", "ctl_phase"]
modes = ["func"]
input_ns = [0.0, 0.460]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["s_axil_*", "irq"]
modes = ["func"]
input_ns = [0.0, 1.140]
output_ns = [0.0, 1.140]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_wd_bytes_per_cycle"
min = 15.84

[[goal]]
figure = "bench_rd_bytes_per_cycle"
min = 15.84

[[goal]]
figure = "bench_sq_cmds_per_cycle"
min = 0.95

[[goal]]
figure = "bench_release_max_cycles"
max = 10

# Outline fixed at RTL freeze: 134.46 um x 201.69 um, 52% starting utilization at a 1.5 aspect.
[[goal]]
figure = "die_area_um2"
min = 27119.0
max = 27119.5
