# almach_dpd8 layout settings

# Design
export DESIGN_NAME = almach_dpd8
export DESIGN_NICKNAME = almach_dpd8
export PLATFORM = asap7
export FLOW_VARIANT = base
export PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export FLOW_DIR = $(PROJECT_DIR)/flow
export TOP8_FLOW_DIR = $(PROJECT_DIR)/flow/top8
export VERILOG_FILES = $(RESULTS_DIR)/1_2_yosys.v
export SDC_FILE = $(PROJECT_DIR)/constraints/dpd8_func.sdc
export SHIFT_SDC = $(PROJECT_DIR)/constraints/dpd8_shift.sdc

# Libraries
# The lane tile is a hardened block, with its abstract and a timing model at each corner from TOP8_TILE_VIEWS.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export TILE_LEF = $(TOP8_TILE_VIEWS)/dpd_lane_tile.lef
export TILE_SLOW_LIB = $(TOP8_TILE_VIEWS)/dpd_lane_tile_ss.lib
export TILE_FAST_LIB = $(TOP8_TILE_VIEWS)/dpd_lane_tile_ff.lib
export SRAM_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export ADDITIONAL_LEFS = $(SRAM_LEFS) $(TILE_LEF)
export ADDITIONAL_LIBS = $(SRAM_LIBS) $(TILE_SLOW_LIB)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(TILE_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(TILE_FAST_LIB)
export ADDITIONAL_GDS = $(wildcard $(TOP8_TILE_VIEWS)/dpd_lane_tile.gds)

# Wire estimates
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/wire_rc.tcl

# Barred cells
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQNx1_*

# Floorplan
# The core holds two rows of four tiles with a spine between them, cut into pairs by a centre column and closed by a
# west and an east column. The centre column and the spine take what the outline leaves beside the tiles and the
# two end columns: with tiles of 81.644 x 86.67 um, 33.45 um and 48.6 um. Every east-west net of the top runs in the
# spine on M2, M4 and M6, since the tiles obstruct M1 to M7. A 34 um spine routed globally only with 2,100 edges over
# the derated capacity and lost 330 ps to detours, so the outline is 221.5 um high instead of about 207 um.
export CORE_WIDTH_UM = 410
export CORE_HEIGHT_UM = 221.5
export WEST_COLUMN_UM = 22
export EAST_COLUMN_UM = 28
export CORE_MARGIN_UM = 2.16
export PRE_FLOORPLAN_TCL = $(TOP8_FLOW_DIR)/core_area.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(TOP8_FLOW_DIR)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(TOP8_FLOW_DIR)/pin_place.tcl
export MACRO_HALO_UM = 1.0
export SRAM_STACK_GAP_UM = 0.5
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export NARROW_ROW_UM = 14.0
export PIN_PITCH_UM = 0.192
export PIN_LAYER_HORIZONTAL = M4
export PIN_LAYER_VERTICAL = M5
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl

# Spare cells
export SPARE_PITCH_UM = 25
export SPARE_REACH_UM = 20

# Power grid and routing layers
# Signals stay on M1 to M7. The top's M8 and M9 straps cross the tiles and join their M7 supply pins.
export PDN_TCL = $(TOP8_FLOW_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(TOP8_FLOW_DIR)/post_global_place.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/place_repair.tcl
export SCAN_CHAINS = 8
export SCAN_BAND_UM = 5.4

# Repair
export SETUP_SLACK_MARGIN = 20
export HOLD_SLACK_MARGIN = 5
export TNS_END_PERCENT = 100

# Clock tree
# The SRAMs' clock gates leave clk before the tree and join it above the register leaves afterwards, as in the
# four-lane block. Each tile's clk pin stays a sink of the tree, which takes the tile's own insertion delay from its
# timing model. The tree reaches 450 um from the south-east corner, so it is built from SLVT buffers, which took the
# register latency at the slow corner from 425 to 365 ps.
export PRE_CTS_TCL = $(TOP8_FLOW_DIR)/pre_cts.tcl
export CLOCK_GATE_REACH_UM = 50
export CTS_ARGS = -max_skew 60 -apply_ndr none -root_buf BUFx16f_ASAP7_75t_SL \
    -buf_list "BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL"
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP8_FLOW_DIR)/post_cts.tcl
export RESET_CLOCK_LEAD_PS = 35
export FLOW_SDC = $(SDC_FILE)

# Global routing
export PRE_GLOBAL_ROUTE_TCL = $(TOP8_FLOW_DIR)/pre_grt.tcl

# Detailed routing
# POST_DETAIL_ROUTE_TCL repairs functional hold on the extracted wires, PRE_FILLCELL_TCL shift hold.
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/tools/top8_post_route.tcl
export ROUTED_HOLD_MARGIN = 5
export PRE_FILLCELL_TCL = $(PROJECT_DIR)/tools/top8_shift_repair.tcl

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/layer_rc.tcl
