# Sign-off configuration of almach_dpd, following the implementation

include = "signoff/almach_dpd.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/almach_dpd/base/1_2_yosys.v"
def = "build/flow/almach_dpd.final.def"
gds = "build/flow/results/asap7/almach_dpd/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SRAM simulation models with plain writes
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# Scan is stitched in the layout flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for scan flops after the floorplan and stitches eight chains after global placement"
