# Patch classifier, both revisions: the specification's limits
kind = "block"
kit = "asap7"

# Ceiling, twice the final revision's estimate of 52,000
cells = 104000

[limits]
ir_drop_pct = 2.0

# Functional clock, setup at SS 0.63 V 100 C, hold at SS and FF
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# Scan shift
[[timing.clock]]
name = "clk_core"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# West inputs 450 ps, east outputs 500 ps
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Signals on M1 to M7, supplies on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power at one access per cycle
[power]
macro_mw = { fakeram_256x64 = 2.0, fakeram_256x128 = 3.5, fakeram7_64x256 = 2.5 }

# Throughput: one object pair per 8,192 cycles at 16 lanes, scaling inversely with the lane count
[[goal]]
figure = "lane_cycles_per_pair"
value = "bench_pair_cycles * bench_mac_lanes"
max = 131072

[[goal]]
figure = "bench_mac_lanes"
min = 12
max = 24

# Reject word exactly 12,288 cycles after the closing line in the later view
[[goal]]
figure = "bench_latency_min"
min = 12288

[[goal]]
figure = "bench_latency_max"
max = 12288
