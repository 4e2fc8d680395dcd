# Sign-off configuration of almach_dpd8_lane, the lane tile of the eight-lane derivative

include = ["signoff/almach_dpd8_lane.limits.toml", "signoff/almach_dpd8_lane.budgets.toml"]
design = "designs/almach_dpd8_lane.json"

[vars]
tile = "build/dpd8/tile"

[files]
synth = "$tile/results/asap7/almach_dpd8_lane/base/1_2_yosys.v"
def = "$tile/almach_dpd8_lane.final.def"
gds = "$tile/results/asap7/almach_dpd8_lane/base/6_final.gds"

# Committed hand-off views of the tile, written by make handoff-tile and copied by make views-dpd8-commit
[[rebuilt]]
committed = "views/dpd8/tile/*.lib"
built = "build/dpd8/handoff/tile/dpd_lane_tile_*.lib"

[[rebuilt]]
committed = "views/dpd8/tile/dpd_lane_tile.lef"
built = "build/dpd8/handoff/tile/dpd_lane_tile.lef"

# SRAM simulation models with plain writes
# The tile is tested where it stands, in the top's bench, which also runs the top's SRAMs.
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# Scan is stitched in the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the flow swaps flops for scan flops after the floorplan and stitches the tile's chain from scan_in to scan_out after global placement"

# Command bit that eight lanes leave unused
[[allow]]
what = "unread_input"
names = ["cmd[105]"]
reason = "cmd[105] is bit 2 of the command's slot field, which selects the older of two delays in a lane; at eight lanes each lane holds one delay, so the lane reads only slot bits 1 and 0"

[[mode]]
name = "func"
sdc = ["constraints/tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tile_shift.sdc"]
