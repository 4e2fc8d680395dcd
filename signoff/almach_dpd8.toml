# Sign-off configuration of almach_dpd8, the top level of the eight-lane derivative

include = ["signoff/almach_dpd8.limits.toml"]
design = "designs/almach_dpd8.json"
patience = 2

[vars]
top = "build/dpd8/top"
tile = "build/dpd8/tile"
handoff = "build/dpd8/handoff"

[files]
synth = "$top/results/asap7/almach_dpd8/base/1_2_yosys.v"
def = "$top/almach_dpd8.final.def"
gds = "$top/results/asap7/almach_dpd8/base/6_final.gds"

# Lane tile, hardened, with its hand-off views
# The top was laid out on the routed tile's layout views, whose timing models rest on the router's own extraction.
# The hand-off views have the same abstract and GDS, and timing models on parasitics extracted as the sign-off
# extracts them, so the top is signed off on those.
[[macro]]
name = "dpd_lane_tile"
lef = "$handoff/tile/dpd_lane_tile.lef"
gds = "$handoff/tile/dpd_lane_tile.gds"
lib = { slow = "$handoff/tile/dpd_lane_tile_ss.lib", typical = "$handoff/tile/dpd_lane_tile_tt.lib", fast = "$handoff/tile/dpd_lane_tile_ff.lib" }
report = "build/signoff/almach_dpd8_lane/report.json"

# Committed hand-off views of the top, written by make handoff-top and copied by make views-dpd8-commit
[[rebuilt]]
committed = "views/dpd8/top/*.lib"
built = "$handoff/top/almach_dpd8_*.lib"

[[rebuilt]]
committed = "views/dpd8/top/almach_dpd8.lef"
built = "$handoff/top/almach_dpd8.lef"

# SRAM simulation models with plain writes
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# Scan is stitched in the layout flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0, "dpd_lane_tile/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for scan flops after the floorplan and stitches eight chains after global placement, each through one eighth of the top's flops and then one lane tile. The RTL ties each tile's scan_in low, and the stitch connects it to the last flop of the top's segment; inside the tile it reaches only the scan input of the tile's first flop, which is used only while scan_en is 1"

[[mode]]
name = "func"
sdc = ["constraints/dpd8_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpd8_shift.sdc"]

# Inputs and outputs that the register map fixes
[[allow]]
what = "unread_input"
names = ["apb_pprot", "apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the register file ignores the protection type, the byte offset within a word and the write data bits above bit 25, which no register holds, as the interface specifies"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_presetn"]
modes = ["func"]
reason = "each raw reset enters a two-stage synchronizer of its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_dpd.u_apb_regs.run_q", "u_dpd.u_cdc.snap_req", "u_dpd.u_cdc.snap_ack", "u_dpd.u_cdc.status_req", "u_dpd.u_cdc.status_ack"]
reason = "CTRL.RUN is quasi-static, and the snapshot and status handshakes are four-phase request and acknowledge pairs"

[[crossing]]
scheme = "qualified"
from = ["u_dpd.u_cdc.held_chain_en", "u_dpd.u_cdc.held_iterations", "u_dpd.u_cdc.held_damping_mant", "u_dpd.u_cdc.held_damping_exp", "u_dpd.u_cdc.held_floor", "u_dpd.u_cdc.held_clear_warm"]
reason = "the APB side holds the snapshot copy while its acknowledge is high, and the core loads it only when the synchronized acknowledge is seen"

[[crossing]]
scheme = "qualified"
from = ["u_dpd.u_cdc.sent_phase", "u_dpd.u_cdc.sent_chain", "u_dpd.u_cdc.sent_iteration", "u_dpd.u_cdc.sent_errors", "u_dpd.u_cdc.sent_result", "u_dpd.u_cdc.sent_result_chain", "u_dpd.u_cdc.sent_result_mant", "u_dpd.u_cdc.sent_result_exp"]
reason = "the core holds the status word while its request is high, and the APB side copies it only on the synchronized request"
