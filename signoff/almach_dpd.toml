# Sign-off configuration of almach_dpd, following the implementation

include = "signoff/almach_dpd.limits.toml"
design = "design.json"
patience = 2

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

# Inputs and outputs that the register map fixes
[[allow]]
what = "unread_input"
names = ["apb_pprot", "apb_paddr[0]", "apb_paddr[1]"]
reason = "the register file ignores the protection type and the byte offset within a word, as the interface specifies"

[[allow]]
what = "constant_output"
names = ["apb_prdata[30]"]
reason = "no register has a bit 30, so the read data bit is always 0"
