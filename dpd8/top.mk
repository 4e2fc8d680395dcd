# Eight-lane derivative: top

include tools/top8.mk

TOP8_CORES ?= 4
TOP8_WORK ?= build/dpd8/top
override TOP8_WORK := $(abspath $(TOP8_WORK))
TOP8_RESULTS := $(TOP8_WORK)/results/asap7/almach_dpd8/base
TOP8_REPORTS := $(TOP8_WORK)/reports/asap7/almach_dpd8/base
TOP8_LOGS := $(TOP8_WORK)/logs/asap7/almach_dpd8/base
TOP8_STAMPS := $(TOP8_WORK)/stamps
TOP8_SYNTH_DIR := $(TOP8_WORK)/synth
TOP8_CELL_CEILING := 74000

# Tile views
# The routed tile's hand-off views by default, whose timing models the top's sign-off and the chip's views use too.
# TOP8_VIEWS=build/dpd8/tile/abstract lays the top out on the early abstract, whose timing model comes from the tile's
# port budgets.
TOP8_VIEWS ?= build/dpd8/handoff/tile
TOP8_TILE_LEF := $(abspath $(TOP8_VIEWS)/dpd_lane_tile.lef)
TOP8_TILE_GDS := $(abspath $(TOP8_VIEWS)/dpd_lane_tile.gds)
tile_lib = $(abspath $(TOP8_VIEWS)/dpd_lane_tile_$(1).lib)
# The target that builds the tile's hand-off views, when the top is laid out on them: the stamps that read the views
# wait for it, so that make -j builds the tile before it hashes the top's inputs. The early abstract gets no such
# target, since CI builds it first and then lays out the tile and the top in two makes side by side, and a top make
# that went through the tile's targets raced the tile's make on the tile's stamps.
TOP8_VIEWS_TARGET = $(if $(filter build/dpd8/handoff/tile,$(TOP8_VIEWS)),handoff-tile)

# Input stamps of the top
define top8_stamp
$(TOP8_STAMPS)/$(1).sha: FORCE
	@mkdir -p $(TOP8_STAMPS)
	@{ cat $(2); echo "$(3)"; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "stamp: top8 $(1) inputs changed"; fi
endef

# ==============================================================================
# Synthesis

# RTL and libraries
# The tile's slow timing model comes last among the libraries, and its cell stands in for the module of that name,
# so the eight tiles stay instances of a hardened block.
TOP8_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/almach_dpd8.json"))["files"]))')
TOP8_SYNTH_LIBS = $(SYNTH_LIBS) $(call tile_lib,ss)
TOP8_SYNTH_LEFS = $(SYNTH_LEFS) $(TOP8_TILE_LEF)
TOP8_SYNTH_SETTINGS = DESIGN_NAME=almach_dpd8 SYNTH_FILES="$(TOP8_RTL_FILES)" SYNTH_SDC=constraints/dpd8_func.sdc \
                      SYNTH_LIBS="$(TOP8_SYNTH_LIBS)" SYNTH_LEFS="$(TOP8_SYNTH_LEFS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
                      SYNTH_CLOCK_GATE=$(SYNTH_CLOCK_GATE) SYNTH_CLOCK_GATE_MIN_BITS=$(SYNTH_CLOCK_GATE_MIN_BITS) \
                      NUM_CORES=$(TOP8_CORES) SYNTH_EFFORT=$(TOP8_SYNTH_EFFORT)

$(eval $(call top8_stamp,synth,$(TOP8_RTL_FILES) tools/synth.tcl tools/top8.mk constraints/dpd8_func.sdc \
    constraints/func.sdc constraints/common.sdc $(call tile_lib,ss),$(TOP8_RTL_FILES) $(TOP8_SYNTH_EFFORT) $(TOP8_VIEWS)))

.PHONY: top8-synth
top8-synth: $(TOP8_RESULTS)/1_2_yosys.v

$(TOP8_RESULTS)/1_2_yosys.v: $(TOP8_STAMPS)/synth.sha | check-tools
	@for view in $(call tile_lib,ss) $(TOP8_TILE_LEF); do \
	    test -f $$view || { echo "top8-synth: FAIL, no tile view $$view (set TOP8_VIEWS)"; exit 1; }; \
	done
	@mkdir -p $(TOP8_RESULTS) $(TOP8_SYNTH_DIR)
	@echo "top8-synth: $(words $(TOP8_RTL_FILES)) RTL files, tile views from $(TOP8_VIEWS), $(TOP8_CORES) threads, log in $(TOP8_SYNTH_DIR)/synth.log"
	@start=$$(date +%s); \
	$(TOP8_SYNTH_SETTINGS) SYNTH_NETLIST=$(TOP8_SYNTH_DIR)/almach_dpd8.v SYNTH_REPORTS=$(TOP8_SYNTH_DIR) \
	$(TOP8_SYNTHESIZE) > $(TOP8_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(TOP8_SYNTH_DIR)/synth.log; exit 1; }; \
	echo "top8-synth: done in $$(( $$(date +%s) - start )) s"
	@grep -A4 "^cells " $(TOP8_SYNTH_DIR)/synth.log
	@cells=$$(awk '/^cells /{print $$2}' $(TOP8_SYNTH_DIR)/synth.log); \
	tiles=$$(grep -c "^  dpd_lane_tile " $(TOP8_SYNTH_DIR)/almach_dpd8.v || true); \
	for lane in 0 1 2 3 4 5 6 7; do \
	    grep -qF "dpd_lane_tile \\u_dpd.g_tiles.g_lane[$$lane].u_lane " $(TOP8_SYNTH_DIR)/almach_dpd8.v \
	        || { echo "top8-synth: FAIL, no tile instance u_dpd.g_tiles.g_lane[$$lane].u_lane"; exit 1; }; \
	done; \
	test "$$tiles" = 8 || { echo "top8-synth: FAIL, $$tiles tile instances, expected 8"; exit 1; }; \
	top=$$((cells - tiles)); \
	echo "top8-synth: $$top cells in the top, the 8 tiles not counted (ceiling $(TOP8_CELL_CEILING))" | tee $(TOP8_SYNTH_DIR)/cells.txt; \
	test $$top -le $(TOP8_CELL_CEILING) || { echo "top8-synth: FAIL, over the ceiling"; exit 1; }
	@printf '# Flow constraints, written by make top8-synth\nset ::scan_en_free 1\nsource %s\n' \
	    $(abspath constraints/dpd8_func.sdc) > $(TOP8_RESULTS)/1_2_yosys.sdc
	@cp $(TOP8_SYNTH_DIR)/almach_dpd8.v $@

# ==============================================================================
# Layout

# The flow's steps named in one call run in turn (-j1), also under make -j: they do not name each other as inputs
TOP8_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/top8/config.mk) \
            WORK_HOME=$(TOP8_WORK) NUM_CORES=$(TOP8_CORES) OPENROAD_EXE=$(OPENROAD_EXE) \
            TOP8_TILE_VIEWS=$(abspath $(TOP8_VIEWS))

TOP8_FLOORPLAN_INPUTS := flow/top8/config.mk flow/top8/core_area.tcl flow/scan_replace.tcl flow/top8/macro_place.tcl \
                         flow/top8/pin_place.tcl flow/top8/pins.tcl flow/tapcell.tcl flow/spare_cells.tcl flow/site_search.tcl \
                         flow/top8/pdn.tcl flow/top8/post_pdn.tcl flow/fastroute.tcl constraints/dpd8_func.sdc constraints/func.sdc \
                         constraints/common.sdc $(TOP8_TILE_LEF)
TOP8_PLACE_INPUTS := flow/top8/config.mk tools/top8_repair_settings.tcl flow/top8/post_global_place.tcl flow/top8/scan_stitch.tcl flow/top8/reset_place.tcl \
                     flow/top8/revision_ties.tcl flow/site_search.tcl flow/place_repair.tcl flow/wire_rc.tcl
TOP8_CTS_INPUTS := flow/top8/config.mk flow/top8/pre_cts.tcl flow/top8/gate_split.tcl flow/pre_cts.tcl \
                   flow/post_cts.tcl flow/top8/tile_clock_report.tcl flow/top8/tile_clock.tcl flow/top8/reset_clock.tcl flow/top8/early_clock.tcl \
                   flow/top8/port_clock.tcl tools/even_clock_tree.tcl \
                   flow/top8/scan_order.tcl flow/top8/shift_mode.tcl flow/wire_rc.tcl constraints/dpd8_func.sdc \
                   constraints/dpd8_shift.sdc constraints/func.sdc constraints/shift.sdc constraints/common.sdc
TOP8_GRT_INPUTS := flow/top8/config.mk flow/top8/pre_grt.tcl flow/top8/sram_reaim.tcl flow/top8/shift_mode.tcl \
                   tools/even_clock_tree.tcl
TOP8_ROUTE_INPUTS := flow/top8/config.mk tools/top8_post_route.tcl tools/top8_shift_repair.tcl constraints/dpd8_func.sdc \
                     constraints/dpd8_shift.sdc

# Show the steps and the flow scripts' own figures while the whole output goes to a log
TOP8_PROGRESS = grep --line-buffered -E '^(Running |Elapsed time|core_area|macro_place|pin_place|post_pdn|reset_place|port_clock: [^u]|sram_reaim|spare_cells|scan_replace|scan_stitch|revision_ties|gate_split|scan_order|reset_clock|pre_cts|post_cts: (clk|tile|register|pass 6|after)|\[INFO DRT-0199\]|\[ERROR|Error)'

$(eval $(call top8_stamp,floorplan,$(TOP8_FLOORPLAN_INPUTS),$(TOP8_VIEWS)))
$(TOP8_STAMPS)/synth.sha $(TOP8_STAMPS)/floorplan.sha: | $(TOP8_VIEWS_TARGET)
$(eval $(call top8_stamp,place,$(TOP8_PLACE_INPUTS)))
$(eval $(call top8_stamp,cts,$(TOP8_CTS_INPUTS)))
$(eval $(call top8_stamp,grt,$(TOP8_GRT_INPUTS)))
$(eval $(call top8_stamp,route,$(TOP8_ROUTE_INPUTS)))

# Floorplan: tiles, SRAMs, pins, taps, spares and power grid
.PHONY: top8-floorplan
top8-floorplan: $(TOP8_RESULTS)/2_floorplan.odb

$(TOP8_RESULTS)/2_floorplan.odb: $(TOP8_RESULTS)/1_2_yosys.v $(TOP8_STAMPS)/floorplan.sha | check-tools
	@echo "top8-floorplan: log in $(TOP8_WORK)/floorplan.log, step logs in $(TOP8_LOGS)"
	@start=$$(date +%s); \
	$(TOP8_ORFS) do-1_synth do-floorplan 2>&1 | tee $(TOP8_WORK)/floorplan.log | $(TOP8_PROGRESS); \
	echo "top8-floorplan: done in $$(( $$(date +%s) - start )) s"

# Placement, scan chains and placement repair
.PHONY: top8-place
top8-place: $(TOP8_WORK)/almach_dpd8.placed.def

$(TOP8_RESULTS)/3_place.odb: $(TOP8_RESULTS)/2_floorplan.odb $(TOP8_STAMPS)/place.sha | check-tools
	@echo "top8-place: log in $(TOP8_WORK)/place.log, step logs in $(TOP8_LOGS)"
	@start=$$(date +%s); \
	$(TOP8_ORFS) do-place 2>&1 | tee $(TOP8_WORK)/place.log | $(TOP8_PROGRESS); \
	echo "top8-place: done in $$(( $$(date +%s) - start )) s"

# Placed DEF for the early sign-off, and the placed timing at both corners
$(TOP8_WORK)/almach_dpd8.placed.def: $(TOP8_RESULTS)/3_place.odb flow/write_def.tcl flow/top8/report_timing.tcl \
                                     flow/report_timing.tcl flow/wire_rc.tcl
	@echo "top8-place: writing $@"
	@DB=$< DEF=$@ $(OPENROAD_EXE) -no_init -exit flow/write_def.tcl > $(TOP8_WORK)/write_def.log 2>&1 \
	    || { tail $(TOP8_WORK)/write_def.log; exit 1; }
	@$(call top8_report_timing,$<,place,slow,SS,ss)
	@$(call top8_report_timing,$<,place,fast,FF,ff)

# DEF of the placed top for the early sign-off
.PHONY: top8-early
top8-early: $(TOP8_WORK)/almach_dpd8.placed.def
	@echo "top8-early: $< for signoff run signoff/almach_dpd8.toml --early $< --out $(TOP8_WORK)/early"

# Report a stage at one corner: database, stage, name, library corner, tile corner, settings that replace the defaults
define top8_report_timing
echo "$(2): timing $(3) in $(TOP8_REPORTS)/$(2)_$(3).txt"; \
mkdir -p $(TOP8_REPORTS); \
REPORT_LIBS="$(call corner_libs,$(4)) $(call tile_lib,$(5))" REPORT_DB=$(1) REPORT_SDC=constraints/dpd8_func.sdc \
REPORT_CORNER=$(3) REPORT_FILE=$(TOP8_REPORTS)/$(2)_$(3).txt PLATFORM_DIR=$(PLATFORM_DIR) PROJECT_DIR=$(CURDIR) $(6) \
$(OPENROAD_EXE) -no_init -threads $(TOP8_CORES) -exit flow/top8/report_timing.tcl > $(TOP8_REPORTS)/$(2)_$(3).log 2>&1 \
    || { tail $(TOP8_REPORTS)/$(2)_$(3).log; exit 1; }; \
grep -E "^(setup|hold)_(wns|tns)|^instances|^cells |^(clock|hold)_buffers|^sram_hold|^slvt|^failing|^tile_[a-z_]+ps|^top_" \
    $(TOP8_REPORTS)/$(2)_$(3).txt | sed "s/^/    /"
endef

# Clock tree, SRAM clocks, tile clocks and the repair after the tree
.PHONY: top8-cts
top8-cts: $(TOP8_REPORTS)/cts_fast.txt

$(TOP8_RESULTS)/4_cts.odb: $(TOP8_RESULTS)/3_place.odb $(TOP8_STAMPS)/cts.sha | check-tools
	@echo "top8-cts: log in $(TOP8_WORK)/cts.log, step logs in $(TOP8_LOGS)"
	@start=$$(date +%s); \
	$(TOP8_ORFS) do-cts 2>&1 | tee $(TOP8_WORK)/cts.log | $(TOP8_PROGRESS); \
	echo "top8-cts: done in $$(( $$(date +%s) - start )) s"

$(TOP8_REPORTS)/cts_fast.txt: $(TOP8_RESULTS)/4_cts.odb flow/top8/report_timing.tcl flow/report_timing.tcl flow/wire_rc.tcl
	@$(call top8_report_timing,$<,cts,slow,SS,ss,REPORT_CLOCK_TREE=1)
	@$(call top8_report_timing,$<,cts,fast,FF,ff,REPORT_CLOCK_TREE=1)

# Global route and the repair on its wires
# The route stops here if any global routing cell has more wires than tracks.
.PHONY: top8-grt
top8-grt: $(TOP8_REPORTS)/grt_fast.txt

$(TOP8_RESULTS)/5_1_grt.odb: $(TOP8_RESULTS)/4_cts.odb $(TOP8_STAMPS)/grt.sha | check-tools
	@echo "top8-grt: log in $(TOP8_WORK)/grt.log, step logs in $(TOP8_LOGS)"
	@start=$$(date +%s); \
	$(TOP8_ORFS) do-5_1_grt 2>&1 | tee $(TOP8_WORK)/grt.log | $(TOP8_PROGRESS); \
	echo "top8-grt: done in $$(( $$(date +%s) - start )) s"

$(TOP8_REPORTS)/grt_fast.txt: $(TOP8_RESULTS)/5_1_grt.odb flow/top8/report_timing.tcl flow/report_timing.tcl flow/wire_rc.tcl \
                              | $(TOP8_REPORTS)/cts_fast.txt
	@total=$$(grep -E "^Total " $(TOP8_LOGS)/5_1_grt.log | tail -1 | awk '{print $$NF}'); \
	test -n "$$total" || { echo "top8-grt: FAIL, no congestion report in $(TOP8_LOGS)/5_1_grt.log"; exit 1; }; \
	last=$$(grep -E "GRT-9010" $(TOP8_LOGS)/5_1_grt.log | tail -1 || true); \
	if [ -z "$$last" ]; then \
	    test "$$total" = 0 || { echo "top8-grt: FAIL, overflow $$total without a final overflow line"; exit 1; }; \
	    echo "top8-grt: no overflow"; \
	elif echo "$$last" | grep -q "all have free tracks"; then \
	    echo "top8-grt: no edge short of tracks; over the derated capacity: $${last#*] }"; \
	else \
	    echo "top8-grt: FAIL, $${last#*] }"; exit 1; \
	fi
	@grep -A12 "^Layer " $(TOP8_LOGS)/5_1_grt.log | tail -13 | sed "s/^/    /"
	@$(call top8_report_timing,$<,grt,slow,SS,ss,REPORT_CLOCK_TREE=1 REPORT_GUIDES=$(TOP8_RESULTS)/route.guide)
	@$(call top8_report_timing,$<,grt,fast,FF,ff,REPORT_CLOCK_TREE=1 REPORT_GUIDES=$(TOP8_RESULTS)/route.guide)

# Detailed routing and filler cells, only on a clean global route
.PHONY: top8-route
top8-route: $(TOP8_WORK)/almach_dpd8.route.def

$(TOP8_RESULTS)/5_route.odb: $(TOP8_RESULTS)/5_1_grt.odb $(TOP8_STAMPS)/route.sha | $(TOP8_REPORTS)/grt_fast.txt check-tools
	@echo "top8-route: log in $(TOP8_WORK)/route.log, step logs in $(TOP8_LOGS)"
	@start=$$(date +%s); \
	$(TOP8_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc 2>&1 | tee $(TOP8_WORK)/route.log | $(TOP8_PROGRESS); \
	echo "top8-route: done in $$(( $$(date +%s) - start )) s"

$(TOP8_REPORTS)/route_fast.txt: $(TOP8_RESULTS)/5_route.odb flow/top8/report_timing.tcl flow/report_timing.tcl
	@test -f $(TOP8_REPORTS)/5_route_drc.rpt || { echo "top8-route: FAIL, the router wrote no DRC report"; exit 1; }
	@markers=$$(grep -c "violation type" $(TOP8_REPORTS)/5_route_drc.rpt || true); \
	echo "top8-route: $$markers DRC markers from the router"; \
	test "$$markers" = 0 || { echo "top8-route: FAIL, the router left DRC markers, see $(TOP8_REPORTS)/5_route_drc.rpt"; exit 1; }
	@$(call top8_report_timing,$<,route,slow,SS,ss,REPORT_CLOCK_TREE=1 REPORT_EXTRACT=$(PLATFORM_DIR)/rcx_patterns.rules)
	@$(call top8_report_timing,$<,route,fast,FF,ff,REPORT_CLOCK_TREE=1 REPORT_EXTRACT=$(PLATFORM_DIR)/rcx_patterns.rules)
	@$(call top8_report_timing,$<,route,shift_slow,SS,ss,REPORT_SDC=constraints/dpd8_shift.sdc REPORT_CLOCK_TREE=1 REPORT_EXTRACT=$(PLATFORM_DIR)/rcx_patterns.rules)
	@$(call top8_report_timing,$<,route,shift_fast,FF,ff,REPORT_SDC=constraints/dpd8_shift.sdc REPORT_CLOCK_TREE=1 REPORT_EXTRACT=$(PLATFORM_DIR)/rcx_patterns.rules)

$(TOP8_WORK)/almach_dpd8.route.def: $(TOP8_RESULTS)/5_route.odb flow/write_def.tcl | $(TOP8_REPORTS)/route_fast.txt
	@echo "top8-route: writing $@"
	@DB=$< DEF=$@ $(OPENROAD_EXE) -no_init -exit flow/write_def.tcl > $(TOP8_WORK)/write_route_def.log 2>&1 \
	    || { tail $(TOP8_WORK)/write_route_def.log; exit 1; }

# Final report, merged GDS and the final DEF for sign-off
# The GDS takes the tile's own GDS from the views, so the top is final only on the routed tile's views.
.PHONY: top8-final
top8-final: $(TOP8_WORK)/almach_dpd8.final.def $(TOP8_RESULTS)/6_final.gds

$(TOP8_RESULTS)/6_final.odb: $(TOP8_RESULTS)/5_route.odb flow/layer_rc.tcl | $(TOP8_REPORTS)/route_fast.txt check-tools
	@echo "top8-final: log in $(TOP8_WORK)/final.log, step logs in $(TOP8_LOGS)"
	@start=$$(date +%s); \
	$(TOP8_ORFS) do-finish 2>&1 | tee $(TOP8_WORK)/final.log | $(TOP8_PROGRESS); \
	echo "top8-final: done in $$(( $$(date +%s) - start )) s"

$(TOP8_RESULTS)/6_final.gds: $(TOP8_RESULTS)/6_final.odb
	@test -f $(TOP8_TILE_GDS) || { echo "top8-final: FAIL, no tile GDS $(TOP8_TILE_GDS) to merge (the top is final only on the routed tile's views)"; exit 1; }
	@echo "top8-final: merging the GDS with the tile's, log in $(TOP8_WORK)/gds.log"
	@start=$$(date +%s); \
	$(TOP8_ORFS) do-gds > $(TOP8_WORK)/gds.log 2>&1 || { tail -20 $(TOP8_WORK)/gds.log; exit 1; }; \
	echo "top8-final: GDS done in $$(( $$(date +%s) - start )) s"

$(TOP8_WORK)/almach_dpd8.final.def: $(TOP8_RESULTS)/6_final.odb flow/write_def.tcl
	@echo "top8-final: writing $@"
	@DB=$< DEF=$@ $(OPENROAD_EXE) -no_init -exit flow/write_def.tcl > $(TOP8_WORK)/write_final_def.log 2>&1 \
	    || { tail $(TOP8_WORK)/write_final_def.log; exit 1; }
