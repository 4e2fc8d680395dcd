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

# Committed abstract and timing models, against the ones just built
[[rebuilt]]
committed = "views/base/*.lib"
built = "$flow/views/almach_dpd_*.lib"

[[rebuilt]]
committed = "views/base/almach_dpd.lef"
built = "$flow/views/almach_dpd.lef"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
