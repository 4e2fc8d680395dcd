# Sign-off configuration of the 1.2 GHz revision, after the timing ECO

include = ["signoff/almach_dpd.limits.toml", "signoff/almach_dpd.common.toml"]
name = "almach_dpd_eco"
design = "build/eco/design.json"
patience = 2

[vars]
flow = "build/flow"

[files]
synth = "$flow/results/asap7/almach_dpd/base/1_2_yosys.v"
def = "$flow/almach_dpd_eco.final.def"
gds = "$flow/results/asap7/almach_dpd/eco/6_final.gds"

# Committed abstract and timing models, against the ones just built
[[rebuilt]]
committed = "views/eco/*.lib"
built = "$flow/views_eco/almach_dpd_*.lib"

[[rebuilt]]
committed = "views/eco/almach_dpd.lef"
built = "$flow/views_eco/almach_dpd.lef"

# Core clock at 833.333 ps
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { core_period = "833.333" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Items that the ECO keeps from the routed base
[frozen]
start = "$flow/almach_dpd.final.def"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
except = ["clkbuf_0__022218_", "clkbuf_0__022219_", "clkbuf_leaf_50_clk"]
reason = "the ECO sizes cells, swaps threshold voltages and adds hold buffers, and may size clock-tree buffers, whose places and sinks stay. The except list names exactly the clock-tree cells in the round's list of touched instances, written there by make eco-record and compared by check-eco-exception, since the tree builder names its buffers afresh on each rebuild of the base. Signal routing ends at M7, so the wires and vias from V7 to M9 are the power grid's alone and stay as the base has them. The SRAMs and the rest of the grid are compared by check-frozen-grid, since the placement item would hold every cell"
