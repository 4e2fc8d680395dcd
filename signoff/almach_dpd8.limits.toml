# Almach-DPD eight-lane derivative, top level, as the specification states it

kind = "block"
kit = "asap7"

# ceiling of twice the planned top level of about 37,000 cells, tiles not counted
cells = 74000

# the top level's share of the 3% static drop; each lane tile holds the other 1%
[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"

# SRAM power of the top level's own SRAMs counted toward static IR drop; each tile brings its own run's power
[power]
macro_mw = { fakeram_256x64 = 2.0 }

# core clock, 1.2 GHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.833333
uncertainty_ns = [0.008, 0.025]

# APB clock, 100 MHz, asynchronous to the core clock
[[timing.clock]]
name = ["apb_pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# scan shift, 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# any other clock keeps the same uncertainty
[[timing.clock]]
name = ["*"]
modes = ["func", "shift"]
uncertainty_ns = [0.008, 0.025]

# capture stream, west, 375 ps at 1.2 GHz
[[timing.port]]
name = ["cap_*"]
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

# residual stream, east, 415 ps at 1.2 GHz
[[timing.port]]
name = ["res_*"]
modes = ["func"]
output_pct = [0.0, 49.8]

# weight port, east, 350 ps at 1.2 GHz
[[timing.port]]
name = ["wgt_*"]
modes = ["func"]
input_pct = [0.0, 42.0]
output_pct = [0.0, 42.0]

# APB, south, 4.0 ns
[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# scan data, in both modes
[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# every other port during shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# drive and load of every port, clocks included
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# the planned eight lanes
[[goal]]
figure = "bench_lanes"
min = 8
max = 8

# solver iteration at most 32768/LANES + 200 cycles
[[goal]]
figure = "iteration_overhead_cycles"
value = "bench_iteration_cycles - 32768 / bench_lanes"
max = 200

# one capture pair every 32/LANES cycles
[[goal]]
figure = "capture_interval_excess_cycles"
value = "bench_capture_interval_cycles - 32 / bench_lanes"
max = 0

# residual at most 22 cycles after its sample is accepted, at 8 lanes
[[goal]]
figure = "bench_residual_latency_cycles"
max = 22

# outline fixed at RTL freeze: 62% utilization counted flat over the core, as the released block counts it, with its 2.16 um core margin
[[goal]]
figure = "die_area_um2"
max = 83100

# outline 2:1 east-west
[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 1.97
max = 2.03
