# Almach-DPD eight-lane derivative, lane tile level, as the specification states it

kind = "block"
kit = "asap7"

# ceiling of twice the planned tile of about 14,000 cells
cells = 28000

# the tile's share of the 3% static drop, from its own supply pins; the top level holds the other 2%
[limits]
ir_drop_pct = 1

[routing]
top_layer = "M7"

# SRAM power counted toward static IR drop
[power]
macro_mw = { fakeram_256x128 = 3.5 }

# core clock, 1.2 GHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.833333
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
