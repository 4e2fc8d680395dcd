# Sign-off configuration of the metal revision, a metal-only change of the 1.2 GHz revision

include = ["signoff/almach_dpd.limits.toml", "signoff/almach_dpd.common.toml"]
name = "almach_dpd_metal"
design = "build/metal/design.json"
patience = 2

[vars]
flow = "build/flow"

[files]
synth = "$flow/metal_synth/almach_dpd.v"
def = "$flow/almach_dpd_metal.final.def"
gds = "$flow/results/asap7/almach_dpd/metal/6_final.gds"

# Committed abstract and timing models, against the ones just built
[[rebuilt]]
committed = "views/metal/*.lib"
built = "$flow/views_metal/almach_dpd_*.lib"

[[rebuilt]]
committed = "views/metal/almach_dpd.lef"
built = "$flow/views_metal/almach_dpd.lef"

# Core clock at 833.333 ps
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { core_period = "833.333" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Items that the metal change keeps from the routed 1.2 GHz revision
[frozen]
start = "$flow/almach_dpd_eco.final.def"
keep = ["base_layers", "placement", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
reason = "the metal revision rewires spare cells and one revision tie on the routing layers alone, so every cell, fill and tap stays in its place and the clock tree, ports, pins and outline stay as the 1.2 GHz revision has them. The logic changes, because the function changes, and equivalence holds the layout to the patched RTL's netlist. Signal routing ends at M7, so the wires and vias from V7 to M9 are the power grid's alone"
