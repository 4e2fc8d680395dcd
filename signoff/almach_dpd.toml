# Sign-off configuration of almach_dpd, following the implementation

include = ["signoff/almach_dpd.limits.toml", "signoff/almach_dpd.common.toml"]
design = "design.json"
patience = 2

[vars]
flow = "build/flow"

[files]
synth = "$flow/results/asap7/almach_dpd/base/1_2_yosys.v"
def = "$flow/almach_dpd.final.def"
gds = "$flow/results/asap7/almach_dpd/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
