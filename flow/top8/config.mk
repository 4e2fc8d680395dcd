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
# west and an east column. The outline is fixed at RTL freeze: 62% utilization counted flat over the core, the cells
# of both levels with their scan growth and the SRAMs (49,827 um2), gives a 2:1 core of 400.95 x 200.34 um, 7,425
# sites by 371 rail pairs, rounded down to the grid, and with the core margin a die of 405.27 x 204.66 um. With tiles
# of 74.644 x 86.67 um the spine is 27.0 um and the columns share 102.374 um. The tiles obstruct M1 to M5 only, so
# the top routes over them on M6 and M7 between their straps.
export CORE_WIDTH_UM = 400.95
export CORE_HEIGHT_UM = 200.34
export WEST_COLUMN_UM = 22
export EAST_COLUMN_UM = 28
export CORE_MARGIN_UM = 2.16
# Each tile counted flat: 1,953.9 um2 of cells, 172.6 um2 of scan growth and two 256x128 SRAMs at its floorplan
export TILE_FLAT_AREA_UM2 = 4935.46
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
# Release 2.1 keeps release 2.0's pin positions, from its hand-off abstract, since a new netlist moved 158 of them
# along their edges (run r49)
export TOP8_PIN_FILE = $(TOP8_FLOW_DIR)/pins.tcl
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl

# Spare cells
export SPARE_PITCH_UM = 25
export SPARE_REACH_UM = 20

# Power grid and routing layers
# Signals stay on M1 to M7. The top's M8 and M9 straps cross the tiles and join their M7 supply pins; its M5 to M7
# straps stay off the tiles, whose M6 and M7 tracks between their own straps carry the top's signals.
export PDN_TCL = $(TOP8_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(TOP8_FLOW_DIR)/post_pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl

# Placement
# The repairs buffer for the design's limits and timing only, from the first placement on (run r48).
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/tools/top8_repair_settings.tcl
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
# The builder spends skew on timing up to -max_skew, the tree's own skew and a reserve for routing included: at 60 ps
# the first top came out at 65 ps of register skew, and 25 ps gives about 25 ps after the tree (run r39).
export CTS_ARGS = -max_skew 25 -apply_ndr none -root_buf BUFx16f_ASAP7_75t_SL \
    -buf_list "BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL"

# Repair after the tree
# The top keeps its own shift mode and scan order, and an SRAM's unit is the module under u_dpd that holds it.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export FLOW_SDC = $(SDC_FILE)
export LEVEL_FLOW_DIR = $(TOP8_FLOW_DIR)
export SRAM_UNIT_PATTERNS = ^u_dpd\.([^.]+)\.

# SRAM clock aim
# The top's taps stand 40 to 100 um from their SRAMs, and its first routed leads came out 7 to 20 ps below the
# placement estimate (19 to 29 ps at the fast corner). 25 to 40 ps must hold after routing, so the aim is 38 ps,
# within 34 to 42 ps.
export SRAM_CLOCK_LEAD_PS = 38
export SRAM_CLOCK_WINDOW_PS = 34 42
# The evening, the port and state registers' clocks and the global routes then moved the leads by -12 to +14 ps, to
# 25.9 to 52.1 ps once routed (run r39), so global route aims each SRAM again at 34 ps, which routing lowered by 0 to
# 6 ps.
export SRAM_REAIM_PS = 34

# Tile clock and reset synchronizer
# The tiles' clock is reported against the top's registers before and after the evening, whose skew bound counts
# each tile's clk pin with its insertion delay, like any other leaf. The core reset synchronizer is then clocked
# early. In shift mode rst_n has no minimum delay from the mean clock arrival and enters the synchronizer beside its
# pin, while in functional mode its wire is bounded from the mean arrival plus 40% of the period. With a tree of
# about 370 ps no delay on that wire meets both, because the derates alone spread the two ends by 25 ps at the fast
# corner. The first stage therefore takes its clock from a branch ahead of the registers, which the functional bound
# does not count, so that the hold repair needs less delay than the bound leaves.
export POST_CTS_PRE_EVEN_TCL = $(TOP8_FLOW_DIR)/tile_clock_report.tcl
export POST_CTS_PRE_REPAIR_TCL = $(TOP8_FLOW_DIR)/tile_clock_report.tcl $(TOP8_FLOW_DIR)/reset_clock.tcl \
    $(TOP8_FLOW_DIR)/port_clock.tcl
export RESET_CLOCK_LEAD_PS = 35
# The first stage hangs on a clock buffer of its own, and rst_n's path into it keeps 25 ps of shift hold in the flow.
# At 10 ps (run r49) the top's sign-off read +9.4 ps at FF, and the flat timing of both levels -3.2 ps, since the tiles'
# registers lie 12 to 17 ps before the top's at FF and move the mean that the port's delay counts from (runs r55, r56).
export RESET_HOLD_MARGIN_PS = 25

# Port registers
# The registers behind the clk domain's input ports are clocked within 10 ps of the registers' mean arrival, from
# which the ports' minimum delay of 0 counts, and the flow repairs hold on every input port path to 25 ps in both
# modes (finding 30). PORT_HOLD_MARGIN_PS sets the ports' minimum delay to minus that in the flow's constraints only.
export PORT_CLOCK_PORTS = cap_valid cap_data[*] cap_chain[*] cap_last wgt_ready scan_in[*]
export PORT_CLOCK_WINDOW_PS = 10
export PORT_HOLD_MARGIN_PS = 25
export RESET_BOUND_MARGIN_PS = 20

# Sequencer state
# Clocked 30 ps ahead of the registers' mean, for the deep paths into the scalar unit (run r39), from a clock buffer
# of their own (run r49). The norm flag, the issue flag and the stream start begin the same paths, and took the worst
# slack in turn once the registers before them were early (run r49, tries 3 to 5).
export EARLY_CLOCK_REGISTERS = u_dpd.u_sequencer.state* u_dpd.u_sequencer.norm_arrived* u_dpd.u_sequencer.issued* \
    u_dpd.u_sequencer.stream_start*
export EARLY_CLOCK_LEAD_PS = 30

# Clock wires
# The tree is estimated on M5 until global route, and routed on M4 it came out 100 ps later there, its groups 53 ps
# apart; on M5 to M7 it stays within 20 ps of the estimate (run r39).
export MIN_CLK_ROUTING_LAYER = M5

# Global routing
export PRE_GLOBAL_ROUTE_TCL = $(TOP8_FLOW_DIR)/pre_grt.tcl

# Detailed routing
# POST_DETAIL_ROUTE_TCL repairs functional hold on the extracted wires, PRE_FILLCELL_TCL shift hold.
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/tools/top8_post_route.tcl
export ROUTED_HOLD_MARGIN = 5
# The routed repair keeps 30 ps of setup by its own extraction: the sign-off read the top's worst path 8.5 ps worse
# than this repair did (run r49, try 11: +24.6 ps here, +16.1 ps at sign-off).
export ROUTED_SETUP_MARGIN = 30
export PRE_FILLCELL_TCL = $(PROJECT_DIR)/tools/top8_shift_repair.tcl

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/layer_rc.tcl
