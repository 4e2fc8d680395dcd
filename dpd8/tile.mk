# Eight-lane derivative: tile

include tools/tile.mk

# Folders
TILE_CORES ?= 4
TILE_WORK := $(abspath $(BUILD)/dpd8/tile)
TILE_RESULTS := $(TILE_WORK)/results/asap7/almach_dpd8_lane/base
TILE_REPORTS := $(TILE_WORK)/reports/asap7/almach_dpd8_lane/base
TILE_LOGS := $(TILE_WORK)/logs/asap7/almach_dpd8_lane/base
TILE_STAMPS := $(TILE_WORK)/stamps
TILE_SYNTH_DIR := $(TILE_WORK)/synth

# Input stamps of the tile's stages
define tile_stamp
$(TILE_STAMPS)/$(1).sha: FORCE
	@mkdir -p $(TILE_STAMPS)
	@{ cat $(2); echo "$(3)"; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "stamp: tile $(1) inputs changed"; fi
endef

# ==============================================================================
# Synthesis

TILE_RTL := rtl/dpd_pkg.sv rtl/dpd_clock_gate.sv rtl/dpd_sram_256x128.sv rtl/dpd_lane.sv rtl/dpd_lane_tile.sv
TILE_SYNTH_SETTINGS = DESIGN_NAME=dpd_lane_tile SYNTH_FILES="$(TILE_RTL)" SYNTH_SDC=constraints/tile_func.sdc \
                      SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_LEFS="$(SYNTH_LEFS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
                      SYNTH_CLOCK_GATE=$(SYNTH_CLOCK_GATE) SYNTH_CLOCK_GATE_MIN_BITS=$(SYNTH_CLOCK_GATE_MIN_BITS) \
                      NUM_CORES=$(TILE_CORES)

$(eval $(call tile_stamp,synth,$(TILE_RTL) tools/synth.tcl tools/tile.mk constraints/tile_func.sdc constraints/common.sdc,$(TILE_RTL) $(SYNTH_EFFORT) $(SYNTH_CLOCK_GATE) $(SYNTH_CLOCK_GATE_MIN_BITS)))

.PHONY: tile-synth
tile-synth: $(TILE_RESULTS)/1_2_yosys.v

$(TILE_RESULTS)/1_2_yosys.v: $(TILE_STAMPS)/synth.sha | check-tools
	@mkdir -p $(TILE_RESULTS) $(TILE_SYNTH_DIR)
	@echo "tile-synth: $(words $(TILE_RTL)) RTL files, $(TILE_CORES) threads, log in $(TILE_SYNTH_DIR)/synth.log"
	@start=$$(date +%s); \
	$(TILE_SYNTH_SETTINGS) SYNTH_NETLIST=$(TILE_SYNTH_DIR)/dpd_lane_tile.v SYNTH_REPORTS=$(TILE_SYNTH_DIR) \
	$(TILE_SYNTHESIZE) > $(TILE_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(TILE_SYNTH_DIR)/synth.log; exit 1; }; \
	echo "tile-synth: done in $$(( $$(date +%s) - start )) s"
	@grep -A12 "^cells " $(TILE_SYNTH_DIR)/synth.log | head -12
	@printf '# Flow constraints, written by make tile-synth\nset ::scan_en_free 1\nsource %s\n' \
	    $(abspath constraints/tile_func.sdc) > $(TILE_RESULTS)/1_2_yosys.sdc
	@cp $(TILE_SYNTH_DIR)/dpd_lane_tile.v $@

# ==============================================================================
# Layout

# The flow's steps named in one call run in turn (-j1), also under make -j: they do not name each other as inputs
TILE_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/tile/config.mk) \
            WORK_HOME=$(TILE_WORK) NUM_CORES=$(TILE_CORES) OPENROAD_EXE=$(OPENROAD_EXE)

TILE_PROGRESS = grep --line-buffered -E '^(Running |Elapsed time|core_area|macro_place|pin_place|scan_replace|scan_stitch|scan_order|spare_cells|pre_cts|post_cts: (clk|register|pass 6|trim)|\[INFO DRT-0199\]|\[ERROR|Error)'

TILE_FLOORPLAN_INPUTS := flow/tile/config.mk flow/tile/core_area.tcl flow/scan_replace.tcl flow/tile/macro_place.tcl \
                         flow/tile/pin_place.tcl flow/tile/tapcell.tcl flow/spare_cells.tcl flow/site_search.tcl \
                         flow/tile/site_search.tcl flow/tile/pdn.tcl flow/fastroute.tcl constraints/tile_func.sdc \
                         constraints/common.sdc tools/tools.mk
TILE_PLACE_INPUTS := flow/tile/config.mk flow/tile/post_global_place.tcl flow/tile/scan_stitch.tcl flow/place_repair.tcl \
                     flow/wire_rc.tcl
TILE_CTS_INPUTS := flow/tile/config.mk flow/pre_cts.tcl flow/post_cts.tcl tools/even_clock_tree.tcl flow/tile/scan_order.tcl \
                   flow/tile/shift_mode.tcl flow/wire_rc.tcl constraints/tile_func.sdc constraints/tile_shift.sdc \
                   constraints/common.sdc
TILE_ROUTE_INPUTS := flow/tile/config.mk tools/post_route.tcl flow/tile/shift_mode.tcl constraints/tile_func.sdc \
                     constraints/tile_shift.sdc constraints/common.sdc

$(eval $(call tile_stamp,floorplan,$(TILE_FLOORPLAN_INPUTS)))
$(eval $(call tile_stamp,place,$(TILE_PLACE_INPUTS)))
$(eval $(call tile_stamp,cts,$(TILE_CTS_INPUTS)))
$(eval $(call tile_stamp,grt,flow/tile/config.mk flow/pre_grt.tcl flow/tile/shift_mode.tcl))
$(eval $(call tile_stamp,route,$(TILE_ROUTE_INPUTS)))

# Report a stage of the tile at one corner: database, stage, name, library corner, settings that replace the defaults
define tile_report_timing
echo "tile-$(2): timing $(3) in $(TILE_REPORTS)/$(2)_$(3).txt"; \
REPORT_LIBS="$(call tile_corner_libs,$(4))" REPORT_DB=$(1) REPORT_SDC=constraints/tile_func.sdc REPORT_CORNER=$(3) \
REPORT_FILE=$(TILE_REPORTS)/$(2)_$(3).txt PLATFORM_DIR=$(PLATFORM_DIR) $(5) \
$(OPENROAD_EXE) -no_init -threads $(TILE_CORES) -exit flow/report_timing.tcl > $(TILE_REPORTS)/$(2)_$(3).log 2>&1 \
    || { tail $(TILE_REPORTS)/$(2)_$(3).log; exit 1; }; \
grep -E "^(setup|hold)_(wns|tns)|^instances|^cells |^cell_area|^(clock|hold)_buffers|^sram_hold|^sram_gate_setup|^slvt_pct|^failing_path_instances " \
    $(TILE_REPORTS)/$(2)_$(3).txt | sed "s/^/    /"
endef

# Libraries of a corner for the tile, LVT first, its SRAM view last
tile_corner_libs = $(foreach vt,L SL,$(foreach group,AO INVBUF OA SIMPLE SEQ,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)VT_$(1)_nldm_2*.lib*))) \
                   $(LIB_DIR)/fakeram_256x128.lib

# Write a DEF of a tile database: database, DEF, log
tile_write_def = DB=$(1) DEF=$(2) $(OPENROAD_EXE) -no_init -exit flow/write_def.tcl > $(3) 2>&1 || { tail $(3); exit 1; }

# Floorplan, SRAMs, pins, taps and power grid
.PHONY: tile-floorplan
tile-floorplan: $(TILE_RESULTS)/2_floorplan.odb

$(TILE_RESULTS)/2_floorplan.odb: $(TILE_RESULTS)/1_2_yosys.v $(TILE_STAMPS)/floorplan.sha | check-tools
	@echo "tile-floorplan: log in $(TILE_WORK)/floorplan.log, step logs in $(TILE_LOGS)"
	@start=$$(date +%s); \
	$(TILE_ORFS) do-1_synth do-floorplan 2>&1 | tee $(TILE_WORK)/floorplan.log | $(TILE_PROGRESS); \
	echo "tile-floorplan: done in $$(( $$(date +%s) - start )) s"
	@test -f $@ || { echo "tile-floorplan: FAIL, no floorplan written"; exit 1; }

# Early abstract and timing models from the floorplan
# The top is laid out from these while the tile routes. The outline and pins are final at the floorplan, so the
# abstract equals the routed tile's but for its obstructions. Each model gives every input a setup and hold and
# every output a clock-to-output from the tile's port budgets in its sign-off configuration, which its constraints
# hold it to, counted from the mean clock arrival at the tile's registers. The tree is not yet built, so its insertion delay is taken from the routed tile's
# own models (172, 126 and 101 ps to the registers at SS, TT and FF, at a clock slew of 10 ps), rounded.
TILE_ABSTRACT := $(TILE_WORK)/abstract
TILE_BUDGETS := signoff/almach_dpd8_lane.budgets.toml
TILE_PERIOD := 833.333
TILE_EARLY_INSERTION_ss := 175
TILE_EARLY_INSERTION_tt := 125
TILE_EARLY_INSERTION_ff := 100

.PHONY: tile-abstract
tile-abstract: $(foreach corner,ss tt ff,$(TILE_ABSTRACT)/dpd_lane_tile_$(corner).lib)

$(TILE_ABSTRACT)/dpd_lane_tile.lef: $(TILE_RESULTS)/2_floorplan.odb flow/tile/write_abstract.tcl flow/tile/abstract_obs.py
	@mkdir -p $(TILE_ABSTRACT)
	@ABSTRACT_DB=$< ABSTRACT_LEF=$@ $(OPENROAD_EXE) -no_init -exit flow/tile/write_abstract.tcl \
	    > $(TILE_ABSTRACT)/abstract.log 2>&1 || { tail $(TILE_ABSTRACT)/abstract.log; exit 1; }
	@grep "^write_abstract:" $(TILE_ABSTRACT)/abstract.log
	@python3 flow/tile/abstract_obs.py $@.raw $@
	@python3 scripts/view_header.py "Generated by make tile-abstract from the tile's floorplan" $@

$(TILE_ABSTRACT)/dpd_lane_tile_%.lib: $(TILE_ABSTRACT)/dpd_lane_tile.lef flow/tile/budget_model.py dpd8/tile.mk \
                                      $(TILE_BUDGETS)
	@python3 flow/tile/budget_model.py --lef $< --budgets $(TILE_BUDGETS) --cell dpd_lane_tile --corner $* --period $(TILE_PERIOD) \
	    --insertion $(TILE_EARLY_INSERTION_$*) --output $@ \
	    --header "Generated by make tile-abstract from the port budgets at $(TILE_PERIOD) ps"

# Placement, scan chain and placement repair
.PHONY: tile-place
tile-place: $(TILE_WORK)/almach_dpd8_lane.placed.def

$(TILE_RESULTS)/3_place.odb: $(TILE_RESULTS)/2_floorplan.odb $(TILE_STAMPS)/place.sha | check-tools
	@echo "tile-place: log in $(TILE_WORK)/place.log, step logs in $(TILE_LOGS)"
	@start=$$(date +%s); \
	$(TILE_ORFS) do-place 2>&1 | tee $(TILE_WORK)/place.log | $(TILE_PROGRESS); \
	echo "tile-place: done in $$(( $$(date +%s) - start )) s"

# Placed DEF for the early sign-off, with the placer's routing estimate and the placed timing
$(TILE_WORK)/almach_dpd8_lane.placed.def: $(TILE_RESULTS)/3_place.odb flow/write_def.tcl flow/report_timing.tcl flow/wire_rc.tcl
	@echo "tile-place: writing $@"
	@$(call tile_write_def,$<,$@,$(TILE_WORK)/write_placed_def.log)
	@grep -h "GPL-0047" $(TILE_LOGS)/3_3_place_gp.log | sed "s/^/    /"
	@mkdir -p $(TILE_REPORTS)
	@$(call tile_report_timing,$<,place,slow,SS)
	@$(call tile_report_timing,$<,place,fast,FF)

.PHONY: tile-early
tile-early: $(TILE_WORK)/almach_dpd8_lane.placed.def

# Clock tree, SRAM clocks and the repair after the tree
.PHONY: tile-cts
tile-cts: $(TILE_REPORTS)/cts_fast.txt

$(TILE_RESULTS)/4_cts.odb: $(TILE_RESULTS)/3_place.odb $(TILE_STAMPS)/cts.sha | check-tools
	@echo "tile-cts: log in $(TILE_WORK)/cts.log, step logs in $(TILE_LOGS)"
	@start=$$(date +%s); \
	$(TILE_ORFS) do-cts 2>&1 | tee $(TILE_WORK)/cts.log | $(TILE_PROGRESS); \
	echo "tile-cts: done in $$(( $$(date +%s) - start )) s"

$(TILE_REPORTS)/cts_fast.txt: $(TILE_RESULTS)/4_cts.odb flow/report_timing.tcl flow/wire_rc.tcl
	@$(call tile_report_timing,$<,cts,slow,SS,REPORT_CLOCK_TREE=1)
	@$(call tile_report_timing,$<,cts,fast,FF,REPORT_CLOCK_TREE=1)

# Global route and the repair on its wires
# The route stops if any global routing cell has more wires than tracks, or if any layer is more than
# TILE_LAYER_USAGE_LIMIT percent used. The tile's signals end at M5 and the SRAMs block M1 to M4, so the usage of M2
# to M4 is nearly all in the logic between them. The first routed tile on M2 to M7 used at most 35% of a layer; the
# first on M2 to M5 (run r38) used 51.0% of M3 and 53.8% of M4, with no edge short of tracks, and its detailed route
# ended with no violation in 22 s, so the limit on four layers is 55%.
TILE_LAYER_USAGE_LIMIT := 55
.PHONY: tile-grt
tile-grt: $(TILE_REPORTS)/grt_fast.txt

$(TILE_RESULTS)/5_1_grt.odb: $(TILE_RESULTS)/4_cts.odb $(TILE_STAMPS)/grt.sha | check-tools
	@echo "tile-grt: log in $(TILE_WORK)/grt.log, step logs in $(TILE_LOGS)"
	@start=$$(date +%s); \
	$(TILE_ORFS) do-5_1_grt 2>&1 | tee $(TILE_WORK)/grt.log | $(TILE_PROGRESS); \
	echo "tile-grt: done in $$(( $$(date +%s) - start )) s"

$(TILE_REPORTS)/grt_fast.txt: $(TILE_RESULTS)/5_1_grt.odb flow/report_timing.tcl flow/wire_rc.tcl | $(TILE_REPORTS)/cts_fast.txt
	@total=$$(grep -E "^Total " $(TILE_LOGS)/5_1_grt.log | tail -1 | awk '{print $$NF}'); \
	test -n "$$total" || { echo "tile-grt: FAIL, no congestion report in $(TILE_LOGS)/5_1_grt.log"; exit 1; }; \
	last=$$(grep -E "GRT-9010" $(TILE_LOGS)/5_1_grt.log | tail -1 || true); \
	if [ -z "$$last" ]; then \
	    test "$$total" = 0 || { echo "tile-grt: FAIL, overflow $$total without a final overflow line"; exit 1; }; \
	    echo "tile-grt: no overflow"; \
	elif echo "$$last" | grep -q "all have free tracks"; then \
	    echo "tile-grt: no edge short of tracks; over the derated capacity: $${last#*] }"; \
	else \
	    echo "tile-grt: FAIL, $${last#*] }"; exit 1; \
	fi
	@grep -E "^(M[1-9]|Total) +[0-9]+ +[0-9]+ +[0-9.]+% " $(TILE_LOGS)/5_1_grt.log | tail -6 | sed "s/^/    /"
	@grep -E "^M[1-9] +[0-9]+ +[0-9]+ +[0-9.]+% " $(TILE_LOGS)/5_1_grt.log | tail -5 | awk -v limit=$(TILE_LAYER_USAGE_LIMIT) \
	    '{usage = $$4; sub("%", "", usage); if (usage + 0 > limit) {print "tile-grt: FAIL, " $$1 " is " $$4 " used, over " limit "%"; bad = 1}} \
	     END {if (NR != 5) {print "tile-grt: FAIL, " NR " layers in the usage report, M1 to M5 expected"; bad = 1} exit bad}'
	@$(call tile_report_timing,$<,grt,slow,SS,REPORT_CLOCK_TREE=1 REPORT_GUIDES=$(TILE_RESULTS)/route.guide)
	@$(call tile_report_timing,$<,grt,fast,FF,REPORT_CLOCK_TREE=1 REPORT_GUIDES=$(TILE_RESULTS)/route.guide)

# Detailed routing and filler cells, only on a clean global route
.PHONY: tile-route
tile-route: $(TILE_REPORTS)/route_fast.txt

$(TILE_RESULTS)/5_route.odb: $(TILE_RESULTS)/5_1_grt.odb $(TILE_STAMPS)/route.sha | $(TILE_REPORTS)/grt_fast.txt check-tools
	@echo "tile-route: log in $(TILE_WORK)/route.log, step logs in $(TILE_LOGS)"
	@start=$$(date +%s); \
	$(TILE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc 2>&1 | tee $(TILE_WORK)/route.log | $(TILE_PROGRESS); \
	echo "tile-route: done in $$(( $$(date +%s) - start )) s"

$(TILE_REPORTS)/route_fast.txt: $(TILE_RESULTS)/5_route.odb flow/report_timing.tcl
	@test -f $(TILE_REPORTS)/5_route_drc.rpt || { echo "tile-route: FAIL, the router wrote no DRC report"; exit 1; }
	@markers=$$(grep -c "violation type" $(TILE_REPORTS)/5_route_drc.rpt || true); \
	echo "tile-route: $$markers DRC markers from the router"; \
	test "$$markers" = 0 || { echo "tile-route: FAIL, the router left DRC markers, see $(TILE_REPORTS)/5_route_drc.rpt"; exit 1; }
	@$(call tile_report_timing,$<,route,slow,SS,REPORT_CLOCK_TREE=1 REPORT_EXTRACT=$(PLATFORM_DIR)/rcx_patterns.rules)
	@$(call tile_report_timing,$<,route,fast,FF,REPORT_CLOCK_TREE=1 REPORT_EXTRACT=$(PLATFORM_DIR)/rcx_patterns.rules)
	@$(call tile_report_timing,$<,route,shift_slow,SS,REPORT_SDC=constraints/tile_shift.sdc REPORT_CLOCK_TREE=1 REPORT_EXTRACT=$(PLATFORM_DIR)/rcx_patterns.rules)
	@$(call tile_report_timing,$<,route,shift_fast,FF,REPORT_SDC=constraints/tile_shift.sdc REPORT_CLOCK_TREE=1 REPORT_EXTRACT=$(PLATFORM_DIR)/rcx_patterns.rules)

# Final report, merged GDS and the final DEF
.PHONY: tile-final
tile-final: $(TILE_WORK)/almach_dpd8_lane.final.def $(TILE_RESULTS)/6_final.gds

$(TILE_RESULTS)/6_final.odb: $(TILE_RESULTS)/5_route.odb flow/layer_rc.tcl | $(TILE_REPORTS)/route_fast.txt check-tools
	@echo "tile-final: log in $(TILE_WORK)/final.log, step logs in $(TILE_LOGS)"
	@start=$$(date +%s); \
	$(TILE_ORFS) do-finish 2>&1 | tee $(TILE_WORK)/final.log | $(TILE_PROGRESS); \
	echo "tile-final: done in $$(( $$(date +%s) - start )) s"

$(TILE_RESULTS)/6_final.gds: $(TILE_RESULTS)/6_final.odb
	@echo "tile-gds: log in $(TILE_WORK)/gds.log"
	@start=$$(date +%s); \
	$(TILE_ORFS) do-gds > $(TILE_WORK)/gds.log 2>&1 || { tail -20 $(TILE_WORK)/gds.log; exit 1; }; \
	echo "tile-gds: done in $$(( $$(date +%s) - start )) s"

$(TILE_WORK)/almach_dpd8_lane.final.def: $(TILE_RESULTS)/6_final.odb flow/write_def.tcl
	@echo "tile-final: writing $@"
	@$(call tile_write_def,$<,$@,$(TILE_WORK)/write_final_def.log)

# Hand-off views: GDS, abstract, netlist, and the timing model and parasitics of each corner
# Each corner is written in a session of its own. The abstract must keep the early abstract's outline and pins, which
# the top was laid out against, so the rule compares the two and stops where they differ.
TILE_VIEWS := $(TILE_WORK)/views
tile_view = VIEW_DIR=$(TILE_VIEWS) VIEW_NAME=dpd_lane_tile VIEW_DB=$(TILE_RESULTS)/6_final.odb \
            VIEW_RULES=$(PLATFORM_DIR)/rcx_patterns.rules VIEW_SDC=constraints/tile_func.sdc $(1) \
            $(OPENROAD_EXE) -no_init -threads $(TILE_CORES) -exit flow/tile/write_views.tcl > $(TILE_VIEWS)/$(2).log 2>&1 \
            || { tail $(TILE_VIEWS)/$(2).log; exit 1; }; grep "^write_views:" $(TILE_VIEWS)/$(2).log

.PHONY: tile-views
tile-views: $(TILE_VIEWS)/dpd_lane_tile_shift.sdc $(TILE_WORK)/almach_dpd8_lane.final.def

$(TILE_VIEWS)/dpd_lane_tile_shift.sdc: $(TILE_RESULTS)/6_final.gds $(TILE_RESULTS)/6_final.odb flow/tile/write_views.tcl \
                                       flow/tile/abstract_obs.py \
                                       scripts/view_header.py $(TILE_ABSTRACT)/dpd_lane_tile.lef \
                                       constraints/tile_func.sdc constraints/tile_shift.sdc constraints/common.sdc
	@mkdir -p $(TILE_VIEWS)
	@echo "tile-views: writing into $(TILE_VIEWS)"
	@start=$$(date +%s); \
	cp $(TILE_RESULTS)/6_final.gds $(TILE_VIEWS)/dpd_lane_tile.gds; \
	cp $(TILE_RESULTS)/6_final.v $(TILE_VIEWS)/dpd_lane_tile.v; \
	$(call tile_view,VIEW_CORNER=ss VIEW_LEF=1 VIEW_LIBS="$(call tile_corner_libs,SS)",ss); \
	python3 flow/tile/abstract_obs.py $(TILE_VIEWS)/dpd_lane_tile.lef.raw $(TILE_VIEWS)/dpd_lane_tile.lef || exit 1; \
	$(call tile_view,VIEW_CORNER=tt VIEW_LIBS="$(call tile_corner_libs,TT)",tt); \
	$(call tile_view,VIEW_CORNER=ff VIEW_LIBS="$(call tile_corner_libs,FF)",ff); \
	python3 scripts/view_header.py "Generated by make tile-views from the routed tile" \
	    $(TILE_VIEWS)/dpd_lane_tile.lef $(foreach corner,ss tt ff,$(TILE_VIEWS)/dpd_lane_tile_$(corner).lib); \
	$(call tile_view,VIEW_MODE=func VIEW_LIBS="$(call tile_corner_libs,SS)",func); \
	$(call tile_view,VIEW_MODE=shift VIEW_LIBS="$(call tile_corner_libs,SS)" VIEW_SDC=constraints/tile_shift.sdc,shift); \
	echo "tile-views: done in $$(( $$(date +%s) - start )) s"
	@python3 flow/tile/compare_abstracts.py $(TILE_ABSTRACT)/dpd_lane_tile.lef $(TILE_VIEWS)/dpd_lane_tile.lef
	@ls -l $(TILE_VIEWS) | grep -v "\.log$$"

# Expect the abstract comparison to pass on equal pins under other obstructions, and to fail on each bad abstract;
# expect the early model to be written from the budgets, and to fail where a port has no budget of its direction
TILE_ABSTRACT_CASES := tests/cases/tile_abstract

.PHONY: tile-selftest-abstract
tile-selftest-abstract:
	@$(RUN_CHECK) compare_abstracts $(TILE_WORK)/selftest/abstract_final.log \
	    python3 flow/tile/compare_abstracts.py $(TILE_ABSTRACT_CASES)/early.lef $(TILE_ABSTRACT_CASES)/final.lef
	@for abstract in moved_pin resized missing_pin cut; do \
	    $(RUN_CHECK) --expect-fail compare_abstracts $(TILE_WORK)/selftest/abstract_$$abstract.log \
	        python3 flow/tile/compare_abstracts.py $(TILE_ABSTRACT_CASES)/early.lef $(TILE_ABSTRACT_CASES)/$$abstract.lef \
	        || exit 1; \
	done
	@$(RUN_CHECK) budget_model $(TILE_WORK)/selftest/budgets_good.log \
	    python3 flow/tile/budget_model.py --lef tests/cases/tile_budgets/small.lef --budgets $(TILE_BUDGETS) \
	    --cell dpd_lane_tile --corner ss --period $(TILE_PERIOD) --insertion 175 --output $(TILE_WORK)/selftest/budgets_good.lib
	@for budgets in no_sums sums_as_inputs; do \
	    $(RUN_CHECK) --expect-fail budget_model $(TILE_WORK)/selftest/budgets_$$budgets.log \
	        python3 flow/tile/budget_model.py --lef tests/cases/tile_budgets/small.lef --budgets tests/cases/tile_budgets/$$budgets.toml \
	        --cell dpd_lane_tile --corner ss --period $(TILE_PERIOD) --insertion 175 \
	        --output $(TILE_WORK)/selftest/budgets_$$budgets.lib || exit 1; \
	done

# What the routed tile needs inside on each group of its port budgets at SS: the worst slack of the group's paths on
# the hand-off parasitics, which are the sign-off's, taken from the budget's inside share (run r47)
.PHONY: tile-port-needs
tile-port-needs: build/dpd8/handoff/tile/dpd_lane_tile_ss.spef
	@NEEDS_LIBS="$(call tile_corner_libs,SS)" NEEDS_DB=$(TILE_RESULTS)/6_final.odb NEEDS_SDC=constraints/tile_func.sdc \
	NEEDS_SPEF=$< NEEDS_PERIOD=$(TILE_PERIOD) NEEDS_GROUPS="$$(python3 flow/tile/budget_groups.py $(TILE_BUDGETS))" \
	$(OPENROAD_EXE) -no_init -threads $(TILE_CORES) -exit scripts/dpd8_port_needs.tcl > $(TILE_WORK)/port_needs.log 2>&1 \
	    || { tail $(TILE_WORK)/port_needs.log; exit 1; }
	@grep "^port_needs:" $(TILE_WORK)/port_needs.log
