# Almach-DPD sign-off limits, as the specification states them

kind = "block"
kit = "asap7"

# ceiling of twice the planned size of about 85,000 instances
cells = 170000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# SRAM power counted toward static IR drop
[power]
macro_mw = { fakeram_256x128 = 3.5, fakeram_256x64 = 2.0 }

# core clock, 1.15 GHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.869565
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

# capture stream, west
[[timing.port]]
name = ["cap_*"]
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

# residual stream, east
[[timing.port]]
name = ["res_*"]
modes = ["func"]
output_pct = [0.0, 49.8]

# weight port, east
[[timing.port]]
name = ["wgt_*"]
modes = ["func"]
input_pct = [0.0, 42.0]
output_pct = [0.0, 42.0]

# APB, south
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

# outline fixed at RTL freeze: 2:1 east-west, 62% utilization of the frozen netlist
[[goal]]
figure = "die_area_um2"
max = 72670

# workload power of each revision at the typical corner, the fixed SRAM share included
[[goal]]
figure = "power_mw"
max = 120
