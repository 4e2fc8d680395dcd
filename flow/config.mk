# almach_dpd layout settings

# Design
export DESIGN_NAME = almach_dpd
export DESIGN_NICKNAME = almach_dpd
export PLATFORM = asap7
export FLOW_VARIANT = base
export PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/..)
export FLOW_DIR = $(PROJECT_DIR)/flow
export VERILOG_FILES = $(RESULTS_DIR)/1_2_yosys.v
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc

# Libraries
# The synthesis netlist mixes LVT and SLVT cells. Timing runs at the slow and the fast corner.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SRAM_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export ADDITIONAL_LEFS = $(SRAM_LEFS)
export ADDITIONAL_LIBS = $(SRAM_LIBS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS)

# Wire estimates
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/wire_rc.tcl

# Barred cells
# The platform's list is kept. Flops without a scan twin are barred, so every flop can become an SDFH cell.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQNx1_*

# Floorplan
export CORE_UTILIZATION_TARGET = 62
export CORE_ASPECT = 2
export CORE_MARGIN_UM = 2.16
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/core_area.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/pin_place.tcl
export MACRO_HALO_UM = 1.0
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export MACRO_CHANNEL_UM = 8.0
export MACRO_PAIR_GAP_UM = 1.6
export NARROW_ROW_UM = 14.0
export SOUTH_PIN_GAP_UM = 40.0
export SOUTH_PIN_PITCH_UM = 0.192
export PIN_LAYER_HORIZONTAL = M4
export PIN_LAYER_VERTICAL = M5
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl

# Spare cells
# Groups of spare gates stand on a grid over the rows, fixed before global placement. The floorplan check holds
# every register within reach of a group.
export SPARE_PITCH_UM = 25
export SPARE_REACH_UM = 20
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/place_repair.tcl
export SCAN_CHAINS = 8
export SCAN_BAND_UM = 5.4

# Repair
# Setup is repaired 20 ps past the sign-off clock, so that paths keep room for the later clock. Hold keeps 5 ps,
# because a margin of 10 ps doubled the endpoints that the repair after the tree had to buffer.
export SETUP_SLACK_MARGIN = 20
export HOLD_SLACK_MARGIN = 5
export TNS_END_PERCENT = 100

# Clock tree
# The SRAMs' clock gates leave clk before the tree is built and join it above the register leaves afterwards.
# The tree builder keeps about 48 ps of its skew bound back for legalization and routing, so a bound of 30 ps left
# it no room: it built a tree one level deeper, with 2,396 buffers and 20 ps more insertion delay. At 60 ps it
# builds 1,605 buffers with 27.5 ps of skew. The trunk gets its rule of double width and spacing after the tree,
# so the builder adds none.
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
export CTS_ARGS = -max_skew 60 -apply_ndr none

# Repair after the tree
# The tree step repairs nothing itself. POST_CTS_TCL reads the constraints again against the built tree and repairs then.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export FLOW_SDC = $(SDC_FILE)

# Global routing
# PRE_GLOBAL_ROUTE_TCL adds the shift mode, so that the repair on the global routes times both modes.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_grt.tcl

# Detailed routing
# POST_DETAIL_ROUTE_TCL reads the constraints again and repairs hold on the extracted wires, to the margin below.
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/tools/post_route.tcl
export ROUTED_HOLD_MARGIN = 5

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/layer_rc.tcl
