# almach_dpd

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
export TMPDIR := /tmp

# Threads
# Every run is pinned to 8 threads, so that results repeat.
export NUM_CORES := 8

# Folders
BUILD := build
FLOW_WORK := $(abspath $(BUILD)/flow)
RESULTS := $(FLOW_WORK)/results/asap7/almach_dpd/base
REPORTS := $(FLOW_WORK)/reports/asap7/almach_dpd/base
LOGS := $(FLOW_WORK)/logs/asap7/almach_dpd/base
STAMPS := $(FLOW_WORK)/stamps
SYNTH_DIR := $(FLOW_WORK)/synth
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

.PHONY: FORCE
FORCE:

include tools/tools.mk
include tools/bench.mk
include tools/lanes.mk

# Input stamps
# A stamp changes only when the content of its inputs changes, so a stage is rebuilt only then.
define stamp
$(STAMPS)/$(1).sha: FORCE
	@mkdir -p $(STAMPS)
	@{ cat $(2); echo "$(3)"; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "stamp: $(1) inputs changed"; fi
endef

# ==============================================================================
# Synthesis

# RTL from the design description, else from the RTL's own file list
ifneq ($(wildcard design.json),)
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
else
RTL_FILES ?= $(shell cat rtl/files.f 2>/dev/null)
endif

# Libraries of a corner, LVT first, SRAM views last
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
SRAM_LIBS := $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram_256x64.lib
corner_libs = $(foreach vt,L SL,$(foreach group,AO INVBUF OA SIMPLE SEQ,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)VT_$(1)_nldm_2*.lib*))) $(SRAM_LIBS)
SYNTH_LIBS := $(call corner_libs,SS)
SYNTH_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
              $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
              $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
              $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQNx1_*

# Clock gates
# Enables shared by at least 16 register bits get a clock gate, which replaces their hold multiplexers.
SYNTH_CLOCK_GATE := ICGx1_ASAP7_75t_L
SYNTH_CLOCK_GATE_MIN_BITS ?= 16

# Settings that the synthesis script reads from the environment
SYNTH_SETTINGS = DESIGN_NAME=almach_dpd SYNTH_FILES="$(RTL_FILES)" SYNTH_SDC=constraints/func.sdc \
                 SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_LEFS="$(SYNTH_LEFS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
                 SYNTH_CLOCK_GATE=$(SYNTH_CLOCK_GATE) SYNTH_CLOCK_GATE_MIN_BITS=$(SYNTH_CLOCK_GATE_MIN_BITS)

$(eval $(call stamp,synth,$(RTL_FILES) tools/synth.tcl tools/tools.mk constraints/func.sdc constraints/common.sdc,$(RTL_FILES) $(SYNTH_EFFORT) $(SYNTH_CORE_PERIOD) $(SYNTH_CLOCK_GATE) $(SYNTH_CLOCK_GATE_MIN_BITS)))

.PHONY: synth
synth: $(RESULTS)/1_2_yosys.v

$(RESULTS)/1_2_yosys.v: $(STAMPS)/synth.sha | check-tools
	@test -n "$(RTL_FILES)" || { echo "synth: no RTL files, neither design.json nor rtl/files.f lists any"; exit 1; }
	@mkdir -p $(RESULTS) $(SYNTH_DIR)
	@echo "synth: $(words $(RTL_FILES)) RTL files, $(NUM_CORES) threads, log in $(SYNTH_DIR)/synth.log"
	@start=$$(date +%s); \
	$(SYNTH_SETTINGS) SYNTH_NETLIST=$(SYNTH_DIR)/almach_dpd.v SYNTH_REPORTS=$(SYNTH_DIR) \
	$(SYNTHESIZE) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }; \
	echo "synth: done in $$(( $$(date +%s) - start )) s"
	@grep -A12 "^cells " $(SYNTH_DIR)/synth.log | head -12
	@printf '# Flow constraints, written by make synth\nset ::scan_en_free 1\nsource %s\n' $(abspath constraints/func.sdc) > $(RESULTS)/1_2_yosys.sdc
	@cp $(SYNTH_DIR)/almach_dpd.v $@

# Default goal: the routed base and its hand-off views
.DEFAULT_GOAL := all
.PHONY: all
all: final views handoff-dpd8

# ==============================================================================
# Layout

# The flow's steps named in one call run in turn (-j1), also under make -j: they do not name each other as inputs
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
       WORK_HOME=$(FLOW_WORK) NUM_CORES=$(NUM_CORES) OPENROAD_EXE=$(OPENROAD_EXE)

# Show the steps and the flow scripts' own figures while the whole output goes to a log
PROGRESS = grep --line-buffered -E '^(Running |Elapsed time|core_area|macro_place|pin_place|scan_replace|scan_stitch|scan_order|pre_cts|post_cts: (clk|register|pass 4)|\[INFO DRT-0199\]|\[ERROR|Error)'

FLOORPLAN_INPUTS := flow/config.mk flow/core_area.tcl flow/scan_replace.tcl flow/macro_place.tcl flow/pin_place.tcl \
                    flow/tapcell.tcl flow/spare_cells.tcl flow/site_search.tcl flow/pdn.tcl flow/fastroute.tcl constraints/func.sdc constraints/common.sdc tools/tools.mk
PLACE_INPUTS := flow/config.mk flow/post_global_place.tcl flow/scan_stitch.tcl flow/revision_ties.tcl flow/site_search.tcl flow/place_repair.tcl flow/wire_rc.tcl
CTS_INPUTS := flow/config.mk flow/pre_cts.tcl flow/post_cts.tcl tools/even_clock_tree.tcl flow/scan_order.tcl flow/shift_mode.tcl \
              flow/wire_rc.tcl constraints/func.sdc constraints/shift.sdc constraints/common.sdc

$(eval $(call stamp,floorplan,$(FLOORPLAN_INPUTS)))
$(eval $(call stamp,place,$(PLACE_INPUTS)))
$(eval $(call stamp,cts,$(CTS_INPUTS)))
$(eval $(call stamp,grt,flow/config.mk flow/pre_grt.tcl flow/shift_mode.tcl))
$(eval $(call stamp,route,flow/config.mk tools/post_route.tcl flow/shift_mode.tcl constraints/func.sdc constraints/shift.sdc constraints/common.sdc))

# Floorplan, SRAMs, pins, taps and power grid
.PHONY: floorplan
floorplan: $(RESULTS)/2_floorplan.odb

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_2_yosys.v $(STAMPS)/floorplan.sha | check-tools
	@echo "floorplan: log in $(FLOW_WORK)/floorplan.log, step logs in $(LOGS)"
	@start=$$(date +%s); \
	$(ORFS) do-1_synth do-floorplan 2>&1 | tee $(FLOW_WORK)/floorplan.log | $(PROGRESS); \
	echo "floorplan: done in $$(( $$(date +%s) - start )) s"

# Placement, scan chains and placement repair
.PHONY: place
place: $(FLOW_WORK)/almach_dpd.placed.def

$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb $(STAMPS)/place.sha | check-tools
	@echo "place: log in $(FLOW_WORK)/place.log, step logs in $(LOGS)"
	@start=$$(date +%s); \
	$(ORFS) do-place 2>&1 | tee $(FLOW_WORK)/place.log | $(PROGRESS); \
	echo "place: done in $$(( $$(date +%s) - start )) s"

# Placed DEF for the early sign-off, and the placed timing at both corners
$(FLOW_WORK)/almach_dpd.placed.def: $(RESULTS)/3_place.odb flow/write_def.tcl flow/report_timing.tcl flow/wire_rc.tcl
	@echo "place: writing $@"
	@DB=$< DEF=$@ $(OPENROAD_EXE) -no_init -exit flow/write_def.tcl > $(FLOW_WORK)/write_def.log 2>&1 || { tail $(FLOW_WORK)/write_def.log; exit 1; }
	@$(call report_timing,$<,place,slow,SS)
	@$(call report_timing,$<,place,fast,FF)
	@$(call report_timing,$<,place,slow_833,SS,REPORT_PERIOD=833.333)

# Clock trees, SRAM clocks and the repair after the tree
.PHONY: cts
cts: $(REPORTS)/cts_fast.txt

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(STAMPS)/cts.sha | check-tools
	@echo "cts: log in $(FLOW_WORK)/cts.log, step logs in $(LOGS)"
	@start=$$(date +%s); \
	$(ORFS) do-cts 2>&1 | tee $(FLOW_WORK)/cts.log | $(PROGRESS); \
	echo "cts: done in $$(( $$(date +%s) - start )) s"

$(REPORTS)/cts_fast.txt: $(RESULTS)/4_cts.odb flow/report_timing.tcl flow/wire_rc.tcl
	@$(call report_timing,$<,cts,slow,SS,REPORT_CLOCK_TREE=1)
	@$(call report_timing,$<,cts,fast,FF,REPORT_CLOCK_TREE=1)

# Global route and the repair on its wires
# The route stops here if any global routing cell has more wires than tracks. Edges over the derated capacity
# that still have free tracks are reported, since detailed routing can use those tracks.
.PHONY: grt
grt: $(REPORTS)/grt_fast.txt

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(STAMPS)/grt.sha | check-tools
	@echo "grt: log in $(FLOW_WORK)/grt.log, step logs in $(LOGS)"
	@start=$$(date +%s); \
	$(ORFS) do-5_1_grt 2>&1 | tee $(FLOW_WORK)/grt.log | $(PROGRESS); \
	echo "grt: done in $$(( $$(date +%s) - start )) s"

$(REPORTS)/grt_fast.txt: $(RESULTS)/5_1_grt.odb flow/report_timing.tcl flow/wire_rc.tcl | $(REPORTS)/cts_fast.txt
	@total=$$(grep -E "^Total " $(LOGS)/5_1_grt.log | tail -1 | awk '{print $$NF}'); \
	test -n "$$total" || { echo "grt: FAIL, no congestion report in $(LOGS)/5_1_grt.log"; exit 1; }; \
	last=$$(grep -E "GRT-9010" $(LOGS)/5_1_grt.log | tail -1 || true); \
	if [ -z "$$last" ]; then \
	    test "$$total" = 0 || { echo "grt: FAIL, overflow $$total without a final overflow line"; exit 1; }; \
	    echo "grt: no overflow"; \
	elif echo "$$last" | grep -q "all have free tracks"; then \
	    echo "grt: no edge short of tracks; over the derated capacity: $${last#*] }"; \
	else \
	    echo "grt: FAIL, $${last#*] }"; exit 1; \
	fi
	@$(call report_timing,$<,grt,slow,SS,REPORT_CLOCK_TREE=1 REPORT_GUIDES=$(RESULTS)/route.guide)
	@$(call report_timing,$<,grt,fast,FF,REPORT_CLOCK_TREE=1 REPORT_GUIDES=$(RESULTS)/route.guide)

# Detailed routing and filler cells, only on a clean global route
.PHONY: route
route: $(REPORTS)/route_fast.txt

$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb $(STAMPS)/route.sha | $(REPORTS)/grt_fast.txt check-tools
	@echo "route: log in $(FLOW_WORK)/route.log, step logs in $(LOGS)"
	@start=$$(date +%s); \
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc 2>&1 | tee $(FLOW_WORK)/route.log | $(PROGRESS); \
	echo "route: done in $$(( $$(date +%s) - start )) s"

$(REPORTS)/route_fast.txt: $(RESULTS)/5_route.odb flow/report_timing.tcl
	@test -f $(REPORTS)/5_route_drc.rpt || { echo "route: FAIL, the router wrote no DRC report"; exit 1; }
	@markers=$$(grep -c "violation type" $(REPORTS)/5_route_drc.rpt || true); \
	echo "route: $$markers DRC markers from the router"; \
	test "$$markers" = 0 || { echo "route: FAIL, the router left DRC markers, see $(REPORTS)/5_route_drc.rpt"; exit 1; }
	@$(call report_timing,$<,route,slow,SS,REPORT_CLOCK_TREE=1 REPORT_EXTRACT=$(PLATFORM_DIR)/rcx_patterns.rules)
	@$(call report_timing,$<,route,fast,FF,REPORT_CLOCK_TREE=1 REPORT_EXTRACT=$(PLATFORM_DIR)/rcx_patterns.rules)
	@$(call report_timing,$<,route,slow_833,SS,REPORT_PERIOD=833.333 REPORT_CLOCK_TREE=1 REPORT_EXTRACT=$(PLATFORM_DIR)/rcx_patterns.rules)
	@$(call report_timing,$<,route,shift_slow,SS,REPORT_SDC=constraints/shift.sdc REPORT_CLOCK_TREE=1 REPORT_EXTRACT=$(PLATFORM_DIR)/rcx_patterns.rules)
	@$(call report_timing,$<,route,shift_fast,FF,REPORT_SDC=constraints/shift.sdc REPORT_CLOCK_TREE=1 REPORT_EXTRACT=$(PLATFORM_DIR)/rcx_patterns.rules)

# Final report, merged GDS and the final DEF for sign-off
# The flow's final step writes 6_final.odb, its DEF, netlist and parasitics; the GDS is merged from that DEF.
.PHONY: final gds
final gds: $(FLOW_WORK)/almach_dpd.final.def $(RESULTS)/6_final.gds

$(RESULTS)/6_final.odb: $(RESULTS)/5_route.odb flow/layer_rc.tcl | $(REPORTS)/route_fast.txt check-tools
	@echo "final: log in $(FLOW_WORK)/final.log, step logs in $(LOGS)"
	@start=$$(date +%s); \
	$(ORFS) do-finish 2>&1 | tee $(FLOW_WORK)/final.log | $(PROGRESS); \
	echo "final: done in $$(( $$(date +%s) - start )) s"

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb
	@echo "gds: log in $(FLOW_WORK)/gds.log"
	@start=$$(date +%s); \
	$(ORFS) do-gds > $(FLOW_WORK)/gds.log 2>&1 || { tail -20 $(FLOW_WORK)/gds.log; exit 1; }; \
	echo "gds: done in $$(( $$(date +%s) - start )) s"

$(FLOW_WORK)/almach_dpd.final.def: $(RESULTS)/6_final.odb flow/write_def.tcl
	@echo "final: writing $@"
	@DB=$< DEF=$@ $(OPENROAD_EXE) -no_init -exit flow/write_def.tcl > $(FLOW_WORK)/write_final_def.log 2>&1 \
	    || { tail $(FLOW_WORK)/write_final_def.log; exit 1; }

# Hand-off views: GDS, abstract, timing models and parasitics of each corner, netlist and constraints of each mode
# Each revision has its own rule: folder, results, settings of every session, target, what the views are taken from.
# The abstract and the timing models are committed, so their first line names the target instead of the writer.
VIEWS := $(FLOW_WORK)/views
view = VIEW_DIR=$(1) VIEW_DB=$(2)/6_final.odb VIEW_RULES=$(PLATFORM_DIR)/rcx_patterns.rules $(3) $(4) \
       $(OPENROAD_EXE) -no_init -threads $(NUM_CORES) -exit flow/write_views.tcl > $(1)/$(5).log 2>&1 \
       || { tail $(1)/$(5).log; exit 1; }; grep "^write_views:" $(1)/$(5).log

define views_rule
$(1)/almach_dpd_shift.sdc: $(2)/6_final.gds $(2)/6_final.odb flow/write_views.tcl scripts/view_header.py \
                           constraints/func.sdc constraints/shift.sdc constraints/common.sdc
	@mkdir -p $(1)
	@echo "views: writing into $(1)"
	@start=$$$$(date +%s); \
	cp $(2)/6_final.gds $(1)/almach_dpd.gds; \
	cp $(2)/6_final.v $(1)/almach_dpd.v; \
	$$(call view,$(1),$(2),$(3),VIEW_CORNER=slow VIEW_LEF=1 VIEW_LIBS="$$(call corner_libs,SS)" VIEW_SDC=constraints/func.sdc,slow); \
	$$(call view,$(1),$(2),$(3),VIEW_CORNER=fast VIEW_LIBS="$$(call corner_libs,FF)" VIEW_SDC=constraints/func.sdc,fast); \
	python3 scripts/view_header.py "Generated by make $(4) from $(5)" \
	    $(1)/almach_dpd.lef $(1)/almach_dpd_slow.lib $(1)/almach_dpd_fast.lib; \
	$$(call view,$(1),$(2),$(3),VIEW_MODE=func VIEW_LIBS="$$(call corner_libs,SS)" VIEW_SDC=constraints/func.sdc,func); \
	$$(call view,$(1),$(2),$(3),VIEW_MODE=shift VIEW_LIBS="$$(call corner_libs,SS)" VIEW_SDC=constraints/shift.sdc,shift); \
	echo "views: done in $$$$(( $$$$(date +%s) - start )) s"; \
	ls -l $(1) | grep -v "\.log$$$$"
endef

.PHONY: views
views: $(VIEWS)/almach_dpd_shift.sdc
$(eval $(call views_rule,$(VIEWS),$(RESULTS),,views,the routed base at 869.565 ps))

# Copy the abstract and the timing models of the three revisions into views/
# The sign-off compares the committed files with the ones just built, so copy them again after the views change.
COMMITTED_VIEWS := almach_dpd.lef almach_dpd_slow.lib almach_dpd_fast.lib

.PHONY: views-commit
views-commit: views views-eco views-metal
	@for revision in base:$(VIEWS) eco:$(ECO_VIEWS) metal:$(METAL_VIEWS); do \
	    folder=views/$${revision%%:*}; \
	    built=$${revision#*:}; \
	    mkdir -p $$folder; \
	    for file in $(COMMITTED_VIEWS); do \
	        head -1 $$built/$$file | grep -q "Generated by make views" \
	            || { echo "views-commit: FAIL, the first line of $$built/$$file does not name its target"; exit 1; }; \
	        cp $$built/$$file $$folder/$$file; \
	    done; \
	    echo "views-commit: copied $(COMMITTED_VIEWS) from $$built into $$folder"; \
	done

# Read the timing models of a revision back under the block's constraints and compare each port with the block
# A layout and its views are taken from the build unless CHECK_VIEWS_LAYOUT and CHECK_VIEWS_DIR name others.
VIEWS_CHECK_WORK := build/checks/views
VIEWS_CASES := tests/cases/views
CHECK_VIEWS_LAYOUT ?= $(RESULTS)/6_final.odb
CHECK_VIEWS_DIR ?= $(VIEWS)

# Check the models of a revision: work folder, revision, layout, views, core period, corners
views_check = env LAYOUT_TOOL="$(OPENROAD_EXE)" VIEWS_CORNERS="$(6)" VIEWS_SDC=constraints/func.sdc VIEWS_PERIOD=$(5) \
              VIEWS_LIBS_slow="$(call corner_libs,SS)" VIEWS_LIBS_fast="$(call corner_libs,FF)" \
              VIEWS_THREADS=$(CHECKS_THREADS) scripts/check_views.sh $(1) $(2) $(3) $(4)

.PHONY: check-views selftest-check-views
check-views:
	@$(RUN_CHECK) views $(VIEWS_CHECK_WORK)/base/run.log \
	    $(call views_check,$(VIEWS_CHECK_WORK)/base,base,$(CHECK_VIEWS_LAYOUT),$(CHECK_VIEWS_DIR),,slow fast)

# Spoil the slow model of the base by each recipe and expect the check to fail at the ports that the recipe names
# The block is timed once, by the run on the unspoiled model, and each spoiled model is compared with its figures.
selftest-check-views:
	@test -n "$(wildcard $(VIEWS_CASES)/*.recipe)" || { echo "$@: FAIL, no recipes in $(VIEWS_CASES)"; exit 1; }
	@$(RUN_CHECK) views $(VIEWS_CHECK_WORK)/selftest/good.log \
	    $(call views_check,$(VIEWS_CHECK_WORK)/selftest/good,base,$(CHECK_VIEWS_LAYOUT),$(CHECK_VIEWS_DIR),,slow)
	@for recipe in $(wildcard $(VIEWS_CASES)/*.recipe); do \
	    work=$(VIEWS_CHECK_WORK)/selftest/$$(basename $$recipe .recipe); \
	    mkdir -p $$work; \
	    echo "$@: spoiling the slow model by $$recipe"; \
	    python3 scripts/spoil_liberty.py $(CHECK_VIEWS_DIR) slow $$recipe $$work/almach_dpd_slow.lib || exit 1; \
	    VIEWS_BLOCK_slow=$(VIEWS_CHECK_WORK)/selftest/good/slow/block.txt VIEWS_LIBERTY_slow=$$work/almach_dpd_slow.lib \
	    $(RUN_CHECK) --expect-fail views $$work/run.log \
	        $(call views_check,$$work,base,$(CHECK_VIEWS_LAYOUT),$(CHECK_VIEWS_DIR),,slow) || exit 1; \
	    for port in $$(sed -n "s/^expect //p" $$recipe); do \
	        grep -qF "FAIL $$port " $$work/slow/ports.txt || { echo "$@: FAIL, $$recipe did not fail at $$port"; exit 1; }; \
	    done; \
	done
# Expect the comparison to pass on small good figures, and to fail on a garbled, a cut and a spoiled figures file
	@VIEWS_BLOCK_slow=$(VIEWS_CASES)/block_figures.txt VIEWS_MODEL_slow=$(VIEWS_CASES)/model_figures.txt \
	    $(RUN_CHECK) views $(VIEWS_CHECK_WORK)/selftest/figures.log \
	    $(call views_check,$(VIEWS_CHECK_WORK)/selftest/figures,figures,none,none,,slow)
	@for figures in model_garbled model_cut model_slow; do \
	    VIEWS_BLOCK_slow=$(VIEWS_CASES)/block_figures.txt VIEWS_MODEL_slow=$(VIEWS_CASES)/$$figures.txt \
	    $(RUN_CHECK) --expect-fail views $(VIEWS_CHECK_WORK)/selftest/$$figures.log \
	        $(call views_check,$(VIEWS_CHECK_WORK)/selftest/$$figures,figures,none,none,,slow) || exit 1; \
	done
	@echo "$@: PASS, the check failed on every spoiled model and figures file"

# Layout pictures of the placed and the routed design
IMAGE = QT_QPA_PLATFORM=offscreen IMAGE_LEFS="$(CHECK_LEFS)" IMAGE_WIDTH=800 IMAGE_DEF=$(1) IMAGE_FILE=$(2) \
        openroad -no_init -exit flow/layout_image.tcl > $(FLOW_WORK)/$(notdir $(2)).log 2>&1 \
        || { tail $(FLOW_WORK)/$(notdir $(2)).log; exit 1; }; \
        python3 flow/png_note.py $(2) "Drawn by flow/layout_image.tcl from $(notdir $(1)), make pictures"

# Pictures drawn by KLayout's Python module
FIGURES_PYTHON := $(or $(PYTHON_EXE),python3)

.PHONY: pictures
pictures: doc/layout_placed.png doc/layout_routed.png doc/layout_units.png doc/metal_change.png pictures-dpd8

doc/layout_placed.png: $(FLOW_WORK)/almach_dpd.placed.def flow/layout_image.tcl flow/png_note.py
	@$(call IMAGE,$<,$@)

doc/layout_routed.png: $(FLOW_WORK)/almach_dpd.final.def flow/layout_image.tcl flow/png_note.py
	@$(call IMAGE,$<,$@)

# Region of the metal change, framed on its touched instances, with its cells and new nets in a legend
METAL_PICTURE_NETS := u_apb_regs.metal_*

doc/metal_change.png: $(FLOW_WORK)/almach_dpd_metal.final.def eco/metal_touched.tsv scripts/metal_picture.py \
                      scripts/picture.py scripts/units.py flow/png_note.py
	@$(FIGURES_PYTHON) scripts/metal_picture.py --def $< --touched eco/metal_touched.tsv \
	    --nets "$(METAL_PICTURE_NETS)" $(FIGURES_KIT) --output $@
	@python3 flow/png_note.py $@ "Drawn by scripts/metal_picture.py from $(notdir $<), make pictures"

# Routed levels of the eight-lane derivative with labels, the top with its tiles drawn as boxes
DPD8_PICTURE_SCRIPTS := scripts/dpd8_picture.py scripts/picture.py scripts/units.py scripts/unit_picture.py \
                        flow/png_note.py

.PHONY: pictures-dpd8
pictures-dpd8: doc/layout_dpd8_tile.png doc/layout_dpd8_top.png

doc/layout_dpd8_tile.png: build/dpd8/tile/almach_dpd8_lane.final.def $(DPD8_PICTURE_SCRIPTS)
	@$(FIGURES_PYTHON) scripts/dpd8_picture.py tile --def $< $(FIGURES_KIT) --width 1000 --output $@
	@python3 flow/png_note.py $@ "Drawn by scripts/dpd8_picture.py from $(notdir $<), make pictures-dpd8"

# The tile's SS view gives its clock pin, so that the buffers on it count as clock tree
doc/layout_dpd8_top.png: build/dpd8/top/almach_dpd8.final.def $(DPD8_PICTURE_SCRIPTS)
	@$(FIGURES_PYTHON) scripts/dpd8_picture.py top --def $< --libs "$(SYNTH_LIBS) $(call tile_lib,ss)" \
	    --lefs "$(CHECK_LEFS) $(TOP8_TILE_LEF)" --width 1200 --output $@
	@python3 flow/png_note.py $@ "Drawn by scripts/dpd8_picture.py from $(notdir $<), make pictures-dpd8"

# Units of the routed layout in colours, drawn by KLayout's Python module
LAYOUT_DEF ?= $(FLOW_WORK)/almach_dpd.final.def

doc/layout_units.png: $(LAYOUT_DEF) scripts/unit_picture.py scripts/units.py flow/png_note.py
	@$(FIGURES_PYTHON) scripts/unit_picture.py --def $< $(FIGURES_KIT) --output $@
	@python3 flow/png_note.py $@ "Drawn by scripts/unit_picture.py from $(notdir $<), make pictures"

# ==============================================================================
# Design figures

# Cells and area of each unit, from the synthesized netlist and a synthesis at eight lanes
FIGURES_KIT = --libs "$(SYNTH_LIBS)" --lefs "$(CHECK_LEFS)"
UNIT_NETLIST ?= $(RESULTS)/1_2_yosys.v
LANES_8_DIR := $(BUILD)/lanes_8
UNIT_CASES := tests/cases/unit_size

.PHONY: unit-table selftest-unit-table layout-table selftest-layout-table

unit-table: $(UNIT_NETLIST) $(LANES_8_DIR)/almach_dpd.v
	@python3 scripts/unit_size.py --netlist 4:$(UNIT_NETLIST) --netlist 8:$(LANES_8_DIR)/almach_dpd.v \
	    $(FIGURES_KIT) --output doc/unit_size.rst

$(LANES_8_DIR)/almach_dpd.v: $(RTL_FILES) tools/synth.tcl tools/lanes.mk constraints/func.sdc constraints/common.sdc | check-tools
	@mkdir -p $(LANES_8_DIR)
	@echo "unit-table: synthesis at eight lanes, $(NUM_CORES) threads, log in $(LANES_8_DIR)/synth.log"
	@$(SYNTH_SETTINGS) SYNTH_NETLIST=$@.new SYNTH_REPORTS=$(LANES_8_DIR) $(call synthesize_lanes,8,$(LANES_8_DIR)) \
	    > $(LANES_8_DIR)/synth.log 2>&1 || { tail -20 $(LANES_8_DIR)/synth.log; exit 1; }
	@grep "^cells " $(LANES_8_DIR)/synth.log
	@mv $@.new $@

# Expect the small netlist's table, and a failure on each bad netlist
selftest-unit-table:
	@mkdir -p $(BUILD)/selftest
	@$(RUN_CHECK) unit-table $(BUILD)/selftest/unit_small.log python3 scripts/unit_size.py \
	    --netlist 4:$(UNIT_CASES)/small.v $(FIGURES_KIT) --output $(BUILD)/selftest/unit_small.rst
	@tail -n +2 $(BUILD)/selftest/unit_small.rst | diff - $(UNIT_CASES)/small.rst \
	    && echo "$@: PASS, the small netlist gives its expected table" \
	    || { echo "$@: FAIL, the small netlist's table differs from $(UNIT_CASES)/small.rst"; exit 1; }
	@for netlist in stray_instance.v unknown_cell.v missing_lane.v; do \
	    $(RUN_CHECK) --expect-fail unit-table $(BUILD)/selftest/unit_$$netlist.log python3 scripts/unit_size.py \
	        --netlist 4:$(UNIT_CASES)/$$netlist $(FIGURES_KIT) --output $(BUILD)/selftest/unit_bad.rst || exit 1; \
	done

# Spare groups of the routed layout, with the cells that the metal revision uses
SPARE_MAP_CASES := tests/cases/spare_map

.PHONY: spare-map selftest-spare-map
spare-map: $(LAYOUT_DEF) $(METAL_TOUCHED)
	@python3 scripts/spare_map.py --def $(LAYOUT_DEF) --used $(METAL_TOUCHED) --output doc/spare_map.rst

# Expect the map of two complete groups, and a failure where a group lacks a cell
selftest-spare-map:
	@mkdir -p $(BUILD)/selftest
	@$(RUN_CHECK) spare-map $(BUILD)/selftest/spare_map_good.log python3 scripts/spare_map.py \
	    --def $(SPARE_MAP_CASES)/good.def --output $(BUILD)/selftest/spare_map.rst
	@$(RUN_CHECK) --expect-fail spare-map $(BUILD)/selftest/spare_map_missing_flop.log python3 scripts/spare_map.py \
	    --def $(SPARE_MAP_CASES)/missing_flop.def --output $(BUILD)/selftest/spare_map.rst

# Lane placement and SRAM wires of the routed layout
LAYOUT_CASES := tests/cases/layout_figures

layout-table: $(LAYOUT_DEF)
	@python3 scripts/layout_figures.py --def $(LAYOUT_DEF) $(FIGURES_KIT) --output doc/layout_figures.rst

# Expect a failure on each bad layout
selftest-layout-table:
	@mkdir -p $(BUILD)/selftest
	@for layout in few_srams.def unplaced.def; do \
	    $(RUN_CHECK) --expect-fail layout-table $(BUILD)/selftest/layout_$$layout.log python3 scripts/layout_figures.py \
	        --def $(LAYOUT_CASES)/$$layout $(FIGURES_KIT) --output $(BUILD)/selftest/layout_bad.rst || exit 1; \
	done

# Report a stage at one corner: database, stage, name, library corner, settings that replace the defaults
# The report at 833.333 ps counts the instances on paths that the timing ECO would have to mend.
define report_timing
echo "$(2): timing $(3) in $(REPORTS)/$(2)_$(3).txt"; \
REPORT_LIBS="$(call corner_libs,$(4))" REPORT_DB=$(1) REPORT_SDC=constraints/func.sdc REPORT_CORNER=$(3) \
REPORT_FILE=$(REPORTS)/$(2)_$(3).txt PLATFORM_DIR=$(PLATFORM_DIR) $(5) \
$(OPENROAD_EXE) -no_init -threads $(NUM_CORES) -exit flow/report_timing.tcl > $(REPORTS)/$(2)_$(3).log 2>&1 \
    || { tail $(REPORTS)/$(2)_$(3).log; exit 1; }; \
grep -E "^(setup|hold)_(wns|tns)|^instances|^cells |^fillers|^(clock|hold)_buffers|^sram_hold|^slvt|^failing" $(REPORTS)/$(2)_$(3).txt | sed "s/^/    /"
endef

# ==============================================================================
# Checks

CHECK_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
              $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
              $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
              $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
CHECK_FLOORPLAN = CHECK_LEFS="$(CHECK_LEFS)" openroad -no_init -exit scripts/check_floorplan.tcl

# Hold the placed design and the flow settings to the floorplan and scan targets
.PHONY: check-floorplan
check-floorplan: $(FLOW_WORK)/almach_dpd.placed.def
	@echo "check-floorplan: $<"
	@CHECK_DEF=$< CHECK_SETTINGS=flow/config.mk $(CHECK_FLOORPLAN) | grep -v "^\[INFO ODB\|^\[WARNING ODB-0394\|^OpenROAD\|^Features\|^This program\|^Components of"

# Run the check on each case and expect its verdict
FLOORPLAN_CASES := tests/cases/floorplan
FLOORPLAN_RUNS := good.def:good.mk:pass \
                  bad_orientation.def:good.mk:basis \
                  bad_order.def:good.mk:basis \
                  bad_blockage.def:good.mk:narrow \
                  bad_pins.def:good.mk:pins \
                  bad_chains.def:good.mk:scan \
                  bad_test_enable.def:good.mk:test \
                  bad_spare_chain.def:good.mk:spare \
                  bad_spare_missing.def:good.mk:spare \
                  bad_revision.def:good.mk:revision \
                  good.def:bad_layers.mk:signal \
                  good.def:bad_utilization.mk:utilization

.PHONY: check-floorplan-selftest
check-floorplan-selftest:
	@passed=0; failed=0; \
	for run in $(FLOORPLAN_RUNS); do \
	    IFS=: read def settings expect <<< "$$run"; \
	    log=$(FLOW_WORK)/selftest/$${def%.def}.$${settings%.mk}.log; \
	    mkdir -p $(FLOW_WORK)/selftest; \
	    status=0; \
	    CHECK_DEF=$(FLOORPLAN_CASES)/$$def CHECK_SETTINGS=$(FLOORPLAN_CASES)/$$settings $(CHECK_FLOORPLAN) > $$log 2>&1 || status=$$?; \
	    if [ "$$expect" = pass ]; then \
	        if [ $$status -eq 0 ]; then verdict=passed; else verdict=failed; fi; \
	    elif [ $$status -eq 1 ] && grep -q "^FAIL: $$expect" $$log && [ $$(grep -c "^FAIL" $$log) -eq 1 ]; then \
	        verdict=passed; \
	    else \
	        verdict=failed; \
	    fi; \
	    grep "^FAIL" $$log | sed "s/^/    /" || true; \
	    echo "check-floorplan-selftest: $$def with $$settings, expected $$expect: $$verdict"; \
	    if [ $$verdict = passed ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# ==============================================================================
# Model and project checks

include model/model.mk
include checks.mk
include eco/eco.mk
include eco/metal/metal.mk
include project.mk
include tools/equiv.mk
include integration.mk
include power.mk

# ==============================================================================
# Eight-lane derivative

include dpd8/bench.mk
include dpd8/tile.mk
include dpd8/top.mk
include dpd8/checks.mk
include dpd8/handoff.mk

.PHONY: clean-flow
clean-flow:
	rm -rf $(FLOW_WORK)
