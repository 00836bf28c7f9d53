kind = "block"
kit = "asap7"
# a ceiling, twice the estimate of 78,000 cells at eight engines
cells = 156000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# ir drop is judged at the slow corner, with the macros at their estimated power
[power]
corner = "SS"

[power.macro_mw]
fakeram7_2048x39 = 3.0
fakeram7_64x256 = 2.5
fakeram_256x128 = 2.5
fakeram_256x64 = 1.5
fakeregfile_64x64 = 1.2

# clocks, 3% setup uncertainty and 10 ps hold
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.709
uncertainty_ns = [0.010, 0.0213]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.150]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# port budgets outside the block
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]

[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.285]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
optional = true

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# sustained throughput, one block per 256/engines cycles with no credit stall
[[goal]]
figure = "block_interval_norm"
value = "bench_cycles_per_block * bench_engines"
max = 256.0

[[goal]]
figure = "bench_credit_stall_cycles"
max = 0.0

# eight engines, so one block per 32 cycles
[[goal]]
figure = "bench_cycles_per_block"
max = 32.0

# the outline fixed at RTL freeze from 62% utilization: the bounding box of the L-shaped die,
# 430.488 x 288.360 um
[[goal]]
figure = "die_area_um2"
max = 124136.0
