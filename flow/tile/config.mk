# Lane tile layout settings

# Design
export DESIGN_NAME = dpd_lane_tile
export DESIGN_NICKNAME = almach_dpd8_lane
export PLATFORM = asap7
export FLOW_VARIANT = base
export PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export FLOW_DIR = $(PROJECT_DIR)/flow/tile
export BASE_FLOW_DIR = $(PROJECT_DIR)/flow
export VERILOG_FILES = $(RESULTS_DIR)/1_2_yosys.v
export SDC_FILE = $(PROJECT_DIR)/constraints/tile_func.sdc
export SHIFT_SDC = $(PROJECT_DIR)/constraints/tile_shift.sdc

# Libraries
# The synthesis netlist mixes LVT and SLVT cells. Timing runs at the slow and the fast corner.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SRAM_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export ADDITIONAL_LEFS = $(SRAM_LEFS)
export ADDITIONAL_LIBS = $(SRAM_LIBS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS)

# Wire estimates
export LAYER_PARASITICS_FILE = $(BASE_FLOW_DIR)/wire_rc.tcl

# Barred cells
# As in the base, every flop keeps a scan twin.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQNx1_*

# Floorplan
# SRAM A stands at the west edge (R180, pins east) and B at the east edge (MX, pins west), each above a clock strip
# of two rows and its 1 um halo, with the logic between them: every SRAM pin faces the logic, since the tile's
# signals end at M5 and no longer cross an SRAM on M6. The core starts one row above the spine edge. The core is as
# high as strip, halo and SRAM, rounded up to a pair of rows: 85.86 um. The logic is as wide as the floorplan's cells
# with their scan growth need at 65%: (1,953.9 + 172.6) um2 / 0.65 / 85.86 um gives 38.124 um. With both SRAMs,
# their halos and margins of 0.54 um (0.27 um at the spine edge), the tile is 74.644 by 86.67 um.
# Release 2.1's tighter port budgets gave synthesis 3% more cells and 2% more area, which at 65% would widen the tile by
# 0.648 um and move the top's columns and pins (run r49). The logic width stays at release 2.0's 38.124 um, so the tile keeps its
# outline and pins, and its logic density rises to what the floorplan reports.
export LOGIC_UTILIZATION_TARGET = 65
export LOGIC_WIDTH_UM = 38.124
export CLOCK_STRIP_UM = 0.54
export CORE_MARGIN_UM = 0.54
export SPINE_MARGIN_UM = 0.27
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/core_area.tcl
export POST_FLOORPLAN_TCL = $(BASE_FLOW_DIR)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/pin_place.tcl
export MACRO_HALO_UM = 1.0
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export NARROW_ROW_UM = 14.0
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl

# Spare cells
export SPARE_PITCH_UM = 25
export SPARE_REACH_UM = 20

# Power grid
# Pins keep off the M5 straps, so both read the straps' place.
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export M5_STRAP_PITCH_UM = 2.7
export M5_STRAP_OFFSET_UM = 0.3
export M5_STRAP_SPAN_UM = 0.312

# Routing layers
# Signals end at M5, so that the top routes over the tile on M6 and M7 between the tile's straps.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export FASTROUTE_TCL = $(BASE_FLOW_DIR)/fastroute.tcl

# Placement
# The density counts the whole core, where the logic holds nearly all the free rows.
export PLACE_DENSITY = 0.72
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl
export POST_RESIZE_TCL = $(BASE_FLOW_DIR)/place_repair.tcl
export SCAN_BAND_UM = 5.4
export SCAN_OUT_REACH_UM = 25

# Repair
# Hold keeps 10 ps, because flat timing found hold inside a hardened block 4 to 6 ps worse than the block alone.
export SETUP_SLACK_MARGIN = 20
export HOLD_SLACK_MARGIN = 10
export TNS_END_PERCENT = 100

# Clock tree
# As in the base, the SRAMs' clock gates leave clk before the tree and join it after, 25 to 40 ps ahead of the
# registers at the fast corner.
export PRE_CTS_TCL = $(BASE_FLOW_DIR)/pre_cts.tcl
export CTS_ARGS = -max_skew 60 -apply_ndr none

# Repair after the tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(BASE_FLOW_DIR)/post_cts.tcl
# A tap on clk itself is offered beside the clock pin, where the tile's tree is shallow and its root buffer stands
# over 60 um from the SRAMs' clock pins: there the delay stage that such a distance brings left the SRAMs only 13 to
# 16 ps ahead of the registers.
export SRAM_TAP_AT_CLOCK_PIN = 1
# The SRAM leads of the first tile between its SRAMs came out 2.5 and 6 ps over the estimate here once routed (37.1
# and 40.6 ps at the fast corner, run r38), so the aim is 28 ps, within 25 to 31 ps.
export SRAM_CLOCK_LEAD_PS = 28
export SRAM_CLOCK_WINDOW_PS = 25 31
export FLOW_SDC = $(SDC_FILE)

# Global routing
export PRE_GLOBAL_ROUTE_TCL = $(BASE_FLOW_DIR)/pre_grt.tcl

# Detailed routing
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/tools/post_route.tcl
export ROUTED_HOLD_MARGIN = 10

# Final report
export PRE_FINAL_REPORT_TCL = $(BASE_FLOW_DIR)/layer_rc.tcl
