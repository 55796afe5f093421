# rmc_slice_g1000: the specification's limits at the 1,000 MHz grade

kind = "block"
kit = "asap7"

# about 50,000 placed cells planned; synthesis settings alone move the count by half
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power assumed for static IR drop, scaled by 1,000/937.5 from the grade of 937.5 MHz
[power.macro_mw]
fakeram_256x128 = 5.333
fakeram7_64x256 = 3.2

# clocks at the 1,000 MHz grade: setup uncertainty 3% of each period, hold uncertainty 8 ps

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk_host"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk_cfg"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = ["cfg_aclk"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = ["clk_scan"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.030]

# port budgets by interface

[[timing.port]]
name = ["req_*"]
modes = ["func"]
input_ns = [0.0, 0.48]
output_ns = [0.0, 0.48]

[[timing.port]]
name = ["rsp_*"]
modes = ["func"]
input_ns = [0.0, 0.53]
output_ns = [0.0, 0.53]

[[timing.port]]
name = ["host_*"]
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 1.07]
output_ns = [0.0, 1.07]

# tester strobes at 40% of the shift period
[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# throughput and latency from the bench's workload

[[goal]]
figure = "bench_get_hits_per_cycle"
min = 1.0

[[goal]]
figure = "bench_max_get_hit_latency_cycles"
max = 7

# outline fixed at RTL freeze: 274.86 x 172.80 um, 53% utilization, 1.6:1

[[goal]]
figure = "die_area_um2"
max = 47496
