# Eight-lane derivative: checks

# Folders and kit
DPD8_THREADS := 4
DPD8_CHECKS := build/dpd8/checks
DPD8_LANE_RESULTS := build/dpd8/tile/results/asap7/almach_dpd8_lane/base
DPD8_TOP_RESULTS := build/dpd8/top/results/asap7/almach_dpd8/base
DPD8_SIGNOFF := build/signoff
DPD8_PLATFORM := $(FLOW_HOME)/platforms/asap7
DPD8_LIB_DIR := $(DPD8_PLATFORM)/lib/NLDM
dpd8_kit_libs = $(foreach vt,L SL,$(foreach group,AO INVBUF OA SIMPLE SEQ,$(wildcard $(DPD8_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)VT_$(1)_nldm_2*.lib*)))
DPD8_KIT_SS_LIBS := $(call dpd8_kit_libs,SS)

# RTL of each level, from its design description
dpd8_design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1) 2>/dev/null)
DPD8_LANE_RTL := $(call dpd8_design_files,designs/almach_dpd8_lane.json)
DPD8_TOP_RTL := $(call dpd8_design_files,designs/almach_dpd8.json)

.PHONY: dpd8-checks dpd8-selftests
dpd8-checks: dpd8-equiv-lane dpd8-equiv-top dpd8-check-floorplan dpd8-scan-shift dpd8-flat-timing dpd8-ir-sum
dpd8-selftests: selftest-dpd8-equiv selftest-dpd8-floorplan selftest-dpd8-scan-shift selftest-dpd8-flat-timing \
                selftest-dpd8-ir-sum

# ==============================================================================
# Equivalence of each level

# Routed layouts by default, and the placed top that the routed one is proved against
DPD8_EQUIV_LANE_LAYOUT ?= $(DPD8_LANE_RESULTS)/6_final.odb
DPD8_EQUIV_TOP_LAYOUT ?= $(DPD8_TOP_RESULTS)/6_final.odb
DPD8_EQUIV_TOP_PLACED ?= $(DPD8_TOP_RESULTS)/3_place.odb

include tools/dpd8_equiv.mk

# ==============================================================================
# Floorplan and scan of each level

DPD8_LANE_DEF ?= build/dpd8/tile/almach_dpd8_lane.final.def
DPD8_TOP_DEF ?= build/dpd8/top/almach_dpd8.final.def
DPD8_TILE_VIEWS ?= build/dpd8/tile/views
DPD8_KIT_LEFS := $(DPD8_PLATFORM)/lef/asap7_tech_1x_201209.lef \
                 $(DPD8_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                 $(DPD8_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                 $(DPD8_PLATFORM)/lef/fakeram_256x128.lef $(DPD8_PLATFORM)/lef/fakeram_256x64.lef
DPD8_FLOORPLAN_CASES := tests/cases/dpd8_floorplan

# Targets of the plan that no flow setting holds
# The die is sized for 62% counted flat over the core, within the locked outline of the top (at most 83,100 um2,
# 1.97 to 2.03:1). The tile's SRAMs reach within 2 um of its spine edge, and its pins are on M5.
DPD8_FLOORPLAN_TARGETS := CHECK_FLAT_UTILIZATION_TARGET=62 CHECK_DIE_AREA_LIMIT_UM2=83100 CHECK_DIE_ASPECT_MIN=1.97 \
                          CHECK_DIE_ASPECT_MAX=2.03 CHECK_SRAM_SPINE_GAP_UM=2 CHECK_TILE_PIN_LAYERS=M5

# Check one level: level, DEF, settings, tile LEF, tile DEF
dpd8_floorplan = $(DPD8_FLOORPLAN_TARGETS) CHECK_LEVEL=$(1) CHECK_DEF=$(2) CHECK_SETTINGS=$(3) \
                 CHECK_LEFS="$(DPD8_KIT_LEFS)" CHECK_TILE_LEF=$(strip $(4)) CHECK_TILE_DEF=$(strip $(5)) \
                 openroad -no_init -exit scripts/dpd8_check_floorplan.tcl 2>&1 \
                 | grep -v "^\[INFO ODB\|^\[WARNING ODB-0394\|^OpenROAD\|^Features\|^This program\|^Components of"

.PHONY: dpd8-check-floorplan selftest-dpd8-floorplan
dpd8-check-floorplan:
	@for file in $(DPD8_LANE_DEF) $(DPD8_TOP_DEF) $(DPD8_TILE_VIEWS)/dpd_lane_tile.lef; do \
	    test -f $$file || { echo "dpd8-check-floorplan: FAIL, $$file does not exist"; exit 1; }; \
	done
	@echo "dpd8-check-floorplan: tile $(DPD8_LANE_DEF)"
	@$(call dpd8_floorplan,tile,$(DPD8_LANE_DEF),flow/tile/config.mk,$(DPD8_TILE_VIEWS)/dpd_lane_tile.lef,) || tile=$$?; \
	echo "dpd8-check-floorplan: top $(DPD8_TOP_DEF) with the tile of $(DPD8_TILE_VIEWS)"; \
	$(call dpd8_floorplan,top,$(DPD8_TOP_DEF),flow/top8/config.mk,$(DPD8_TILE_VIEWS)/dpd_lane_tile.lef,$(DPD8_LANE_DEF)) || top=$$?; \
	if [ $${tile:-0} -ne 0 ] || [ $${top:-0} -ne 0 ]; then \
	    echo "dpd8-check-floorplan: FAIL, tile exit $${tile:-0}, top exit $${top:-0}"; exit 1; \
	fi; \
	echo "dpd8-check-floorplan: PASS"

# Run the check on each case and expect its verdict: level, DEF, settings, tile LEF, expected failure or pass
DPD8_FLOORPLAN_RUNS := tile:tile_good.def:tile.mk:tile.lef:pass \
                       tile:tile_bad_sram_side.def:tile.mk:tile.lef:SRAMs \
                       tile:tile_bad_sram_orient.def:tile.mk:tile.lef:SRAMs \
                       tile:tile_bad_pin_side.def:tile.mk:tile.lef:pins \
                       tile:tile_bad_pin_layer.def:tile.mk:tile.lef:pins \
                       tile:tile_bad_supply.def:tile.mk:tile.lef:pins \
                       tile:tile_bad_chain.def:tile.mk:tile.lef:scan \
                       tile:tile_bad_wires.def:tile.mk:tile.lef:layers \
                       tile:tile_bad_via.def:tile.mk:tile.lef:layers \
                       tile:tile_good.def:tile_bad_layers.mk:tile.lef:layers \
                       tile:tile_good.def:tile_bad_utilization.mk:tile.lef:utilization \
                       tile:tile_good.def:tile.mk:tile_bad_obs_full.lef:abstract \
                       tile:tile_good.def:tile.mk:tile_bad_obs_open.lef:abstract \
                       top:top_good.def:top.mk:tile.lef:pass \
                       top:top_bad_aspect.def:top.mk:tile.lef:outline \
                       top:top_bad_area.def:top.mk:tile.lef:outline \
                       top:top_bad_strap.def:top.mk:tile.lef:straps \
                       top:top_bad_signal.def:top.mk:tile.lef:signals \
                       top:top_bad_pin_access.def:top.mk:tile.lef:signals \
                       top:top_bad_orientation.def:top.mk:tile.lef:tiles \
                       top:top_bad_order.def:top.mk:tile.lef:tiles \
                       top:top_bad_chain.def:top.mk:tile.lef:scan \
                       top:top_bad_pins.def:top.mk:tile.lef:pins \
                       top:top_bad_srams.def:top.mk:tile.lef:SRAMs \
                       top:top_bad_test_enable.def:top.mk:tile.lef:test \
                       top:top_good.def:top_bad_utilization.mk:tile.lef:utilization \
                       top:top_good.def:top.mk:tile_bad_obs_full.lef:abstract

selftest-dpd8-floorplan:
	@mkdir -p $(DPD8_CHECKS)/selftest
	@passed=0; failed=0; \
	for run in $(DPD8_FLOORPLAN_RUNS); do \
	    IFS=: read level def settings lef expect <<< "$$run"; \
	    log=$(DPD8_CHECKS)/selftest/floorplan_$${def%.def}.$${settings%.mk}.$${lef%.lef}.log; \
	    status=0; \
	    $(call dpd8_floorplan,$$level,$(DPD8_FLOORPLAN_CASES)/$$def,$(DPD8_FLOORPLAN_CASES)/$$settings,\
	        $(DPD8_FLOORPLAN_CASES)/$$lef,$(DPD8_FLOORPLAN_CASES)/tile_good.def) > $$log || status=$$?; \
	    if [ "$$expect" = pass ]; then \
	        if [ $$status -eq 0 ]; then verdict=passed; else verdict=failed; fi; \
	    elif [ $$status -eq 1 ] && grep -q "^FAIL: $$expect" $$log && [ $$(grep -c "^FAIL" $$log) -eq 1 ]; then \
	        verdict=passed; \
	    else \
	        verdict=failed; \
	    fi; \
	    grep "^FAIL" $$log | sed "s/^/    /" || true; \
	    echo "selftest-dpd8-floorplan: $$def with $$settings and $$lef, expected $$expect: $$verdict"; \
	    if [ $$verdict = passed ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# ==============================================================================
# Scan shift of the flat netlist

# Final netlists of sign-off where they exist, else those of the flow
dpd8_netlist = $(firstword $(wildcard $(DPD8_SIGNOFF)/$(1)/layout/final.v) $(2)/6_final.v)
DPD8_SCAN_TOP_NETLIST ?= $(call dpd8_netlist,almach_dpd8,$(DPD8_TOP_RESULTS))
DPD8_SCAN_TILE_NETLIST ?= $(call dpd8_netlist,almach_dpd8_lane,$(DPD8_LANE_RESULTS))
DPD8_SCAN_WORK := $(DPD8_CHECKS)/scan_shift
DPD8_SCAN_MODELS := $(wildcard $(DPD8_PLATFORM)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v) \
                    $(DPD8_PLATFORM)/verilog/stdcell/empty.v tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv
DPD8_SCAN_RECIPES := $(wildcard tests/cases/dpd8_scan/*.recipe)

# Check two netlists: work folder, top netlist, tile netlist
dpd8_scan_check = env SCAN_MODELS="$(DPD8_SCAN_MODELS)" \
                  SIMULATE="$(call simulate_netlist,$(1)/files.f,scan_shift_tb,$(DPD8_THREADS))" \
                  scripts/dpd8_scan_shift.sh $(1) $(2) $(3)

.PHONY: dpd8-scan-shift selftest-dpd8-scan-shift
dpd8-scan-shift:
	@$(call checks_need,$@,$(and $(SIM_TOOL),$(if $(value simulate_netlist),set)),simulation)
	@$(RUN_CHECK) scan-shift $(DPD8_SCAN_WORK)/run.log \
	    $(call dpd8_scan_check,$(DPD8_SCAN_WORK),$(DPD8_SCAN_TOP_NETLIST),$(DPD8_SCAN_TILE_NETLIST))

# Spoil a chain segment of one level by each recipe and expect the check to fail
selftest-dpd8-scan-shift:
	@$(call checks_need,$@,$(and $(SIM_TOOL),$(if $(value simulate_netlist),set)),simulation)
	@test -n "$(DPD8_SCAN_RECIPES)" || { echo "$@: FAIL, no recipes in tests/cases/dpd8_scan"; exit 1; }
	@for recipe in $(DPD8_SCAN_RECIPES); do \
	    work=$(DPD8_SCAN_WORK)/selftest/$$(basename $$recipe .recipe); \
	    mkdir -p $$work; \
	    python3 scripts/dpd8_scan_chains.py mutate $(DPD8_SCAN_TOP_NETLIST) $(DPD8_SCAN_TILE_NETLIST) --recipe $$recipe \
	        --top-output $$work/top.v --tile-output $$work/tile.v || exit 1; \
	    $(RUN_CHECK) --expect-fail scan-shift $$work/run.log $(call dpd8_scan_check,$$work,$$work/top.v,$$work/tile.v) || exit 1; \
	done

# ==============================================================================
# Flat timing of both levels

# Sign-off's routed netlists and parasitics of each level
DPD8_FLAT_TOP_NETLIST ?= $(DPD8_SIGNOFF)/almach_dpd8/layout/final.v
DPD8_FLAT_TILE_NETLIST ?= $(DPD8_SIGNOFF)/almach_dpd8_lane/layout/final.v
dpd8_flat_spef = $(DPD8_SIGNOFF)/$(1)/parasitics/$(2).spef
DPD8_FLAT_WORK := $(DPD8_CHECKS)/flat_timing
DPD8_FLAT_CASES := tests/cases/dpd8_flat

# Timer
# The router's timer took 46 s for all four sessions. Plain sta gave the same slacks and latencies within 0.7 ps on
# the same files, and took six times as long.
DPD8_TIMING_TOOL ?= $(OPENROAD_EXE)

# Libraries of each corner, SRAM views last
dpd8_flat_libs = $(call dpd8_kit_libs,$(1)) $(DPD8_LIB_DIR)/fakeram_256x128.lib $(DPD8_LIB_DIR)/fakeram_256x64.lib

# Time two netlists: work folder, top netlist, tile netlist, corners with their parasitics, modes
dpd8_flat = env FLAT_LIBS_SS="$(call dpd8_flat_libs,SS)" FLAT_LIBS_FF="$(call dpd8_flat_libs,FF)" \
            python3 scripts/dpd8_flat_timing.py --tool "$(DPD8_TIMING_TOOL)" --work $(1) --top-netlist $(2) \
            --tile-netlist $(3) $(4) $(5) --jobs 2 --threads 2 --paths 10 --unannotated-limit $(DPD8_FLAT_UNANNOTATED) \
            --liberty-root $(DPD8_SIGNOFF)/almach_dpd8/liberty
dpd8_flat_corner = --corner $(1) $(2) $(3)
DPD8_FLAT_CORNERS = $(foreach corner,SS FF,$(call dpd8_flat_corner,$(corner),\
                    $(call dpd8_flat_spef,almach_dpd8,$(corner)),$(call dpd8_flat_spef,almach_dpd8_lane,$(corner))))
DPD8_FLAT_MODES := --mode func constraints/dpd8_func.sdc --mode shift constraints/dpd8_shift.sdc
DPD8_FLAT_UNANNOTATED := 0

.PHONY: dpd8-flat-timing selftest-dpd8-flat-timing
dpd8-flat-timing:
	@$(call checks_need,$@,$(DPD8_TIMING_TOOL),timing)
	@$(RUN_CHECK) flat-timing $(DPD8_FLAT_WORK)/run.log \
	    $(call dpd8_flat,$(DPD8_FLAT_WORK),$(DPD8_FLAT_TOP_NETLIST),$(DPD8_FLAT_TILE_NETLIST),$(DPD8_FLAT_CORNERS),$(DPD8_FLAT_MODES))

# Expect the check to read a good session, to fail on a garbled session, a cut session and a missing file, and to
# fail on a slow boundary net
# The slow net is sum_valid of the tile at SS, whose resistance and capacitance grow a thousandfold: a hundredfold
# left the routed tile of part 2 13.1 ps of setup there (run r43).
selftest-dpd8-flat-timing:
	@$(call checks_need,$@,$(DPD8_TIMING_TOOL),timing)
	@for part in good garbled cut; do \
	    rm -rf $(DPD8_FLAT_WORK)/selftest/$$part; \
	    mkdir -p $(DPD8_FLAT_WORK)/selftest/$$part; \
	    cp $(DPD8_FLAT_CASES)/$$part.txt $(DPD8_FLAT_WORK)/selftest/$$part/SS_func.txt; \
	done
	@$(RUN_CHECK) flat-timing $(DPD8_FLAT_WORK)/selftest/good.log \
	    $(call dpd8_flat,$(DPD8_FLAT_WORK)/selftest/good,none,none,\
	    $(call dpd8_flat_corner,SS,none,none),--mode func constraints/dpd8_func.sdc) --parts
	@for part in garbled cut; do \
	    $(RUN_CHECK) --expect-fail flat-timing $(DPD8_FLAT_WORK)/selftest/$$part.log \
	        $(call dpd8_flat,$(DPD8_FLAT_WORK)/selftest/$$part,none,none,\
	        $(call dpd8_flat_corner,SS,none,none),--mode func constraints/dpd8_func.sdc) --parts \
	        || exit 1; \
	done
	@$(RUN_CHECK) --expect-fail flat-timing $(DPD8_FLAT_WORK)/selftest/missing.log \
	    $(call dpd8_flat,$(DPD8_FLAT_WORK)/selftest/missing,$(DPD8_FLAT_TOP_NETLIST),$(DPD8_FLAT_CASES)/missing.v,\
	    $(DPD8_FLAT_CORNERS),--mode func constraints/dpd8_func.sdc)
	@mkdir -p $(DPD8_FLAT_WORK)/selftest/slow_net
	@python3 scripts/dpd8_spoil_spef.py $(call dpd8_flat_spef,almach_dpd8_lane,SS) \
	    $(DPD8_FLAT_WORK)/selftest/slow_net/tile_SS.spef --net sum_valid --scale 1000
	@$(RUN_CHECK) --expect-fail flat-timing $(DPD8_FLAT_WORK)/selftest/slow_net.log \
	    $(call dpd8_flat,$(DPD8_FLAT_WORK)/selftest/slow_net,$(DPD8_FLAT_TOP_NETLIST),$(DPD8_FLAT_TILE_NETLIST),\
	    $(call dpd8_flat_corner,SS,$(call dpd8_flat_spef,almach_dpd8,SS),$(DPD8_FLAT_WORK)/selftest/slow_net/tile_SS.spef),\
	    --mode func constraints/dpd8_func.sdc)
	@grep -q "^flat-timing: SS func setup slack .* from u_dpd.g_tiles.g_lane.[0-7].\.u_lane/" $(DPD8_FLAT_WORK)/selftest/slow_net.log \
	    && echo "$@: PASS, the slow net failed setup at SS on a path from a tile" \
	    || { echo "$@: FAIL, the slow net did not fail setup on a path from a tile"; exit 1; }

# ==============================================================================
# Static IR drop of both levels

DPD8_IR_CASES := tests/cases/dpd8_ir
DPD8_IR_TOTAL := 3
dpd8_ir_sum = python3 scripts/dpd8_ir_sum.py --level $(1):1 --level $(2):2 --total $(DPD8_IR_TOTAL)

.PHONY: dpd8-ir-sum selftest-dpd8-ir-sum
dpd8-ir-sum:
	@$(RUN_CHECK) dpd8-ir-sum $(DPD8_CHECKS)/ir_sum.log \
	    $(call dpd8_ir_sum,$(DPD8_SIGNOFF)/almach_dpd8_lane/report.json,$(DPD8_SIGNOFF)/almach_dpd8/report.json)

# Expect the sum to pass on good reports and to fail on a missing figure, a missing report and drops over the shares
selftest-dpd8-ir-sum:
	@$(RUN_CHECK) dpd8-ir-sum $(DPD8_CHECKS)/selftest/ir_good.log \
	    $(call dpd8_ir_sum,$(DPD8_IR_CASES)/lane_good.json,$(DPD8_IR_CASES)/top_good.json)
	@for pair in lane_good:top_no_figure lane_good:top_missing lane_over:top_good lane_good:top_over; do \
	    lane=$(DPD8_IR_CASES)/$${pair%%:*}.json; \
	    top=$(DPD8_IR_CASES)/$${pair##*:}.json; \
	    $(RUN_CHECK) --expect-fail dpd8-ir-sum $(DPD8_CHECKS)/selftest/ir_$${pair/:/_}.log \
	        $(call dpd8_ir_sum,$$lane,$$top) || exit 1; \
	done

# ==============================================================================
# Register skew and SRAM leads of the top, tiles included
# Every register of the top at its clock pin, each tile's registers at its clk pin plus the insertion delay of its
# hand-off model, and each SRAM's lead over its unit's registers, on the late edge, at SS and at FF. The parasitics
# are the hand-off SPEF, which OpenROAD's extractor writes from the final DEF as the sign-off extracts them.
DPD8_SKEW_WORK := $(DPD8_CHECKS)/register_skew
DPD8_SKEW_DB ?= $(DPD8_TOP_RESULTS)/6_final.odb
DPD8_SKEW_SPEF ?= $(HANDOFF_TOP)/almach_dpd8_ss.spef
# Measure one corner: kit corner, tile model corner
dpd8_register_skew = SKEW_LIBS="$(call dpd8_kit_libs,$(1)) $(DPD8_LIB_DIR)/fakeram_256x64.lib $(HANDOFF_TILE)/dpd_lane_tile_$(2).lib" \
    SKEW_DB=$(DPD8_SKEW_DB) SKEW_SDC=constraints/dpd8_func.sdc SKEW_SPEF=$(DPD8_SKEW_SPEF) PROJECT_DIR=$(CURDIR) \
    PLATFORM_DIR=$(DPD8_PLATFORM) SKEW_DUMP=$(DPD8_SKEW_WORK)/$(2).tsv \
    $(OPENROAD_EXE) -no_init -threads $(DPD8_THREADS) -exit scripts/dpd8_register_skew.tcl > $(DPD8_SKEW_WORK)/$(2).log 2>&1 \
        || { tail $(DPD8_SKEW_WORK)/$(2).log; exit 1; }; \
    echo "dpd8-register-skew: $(1), $(DPD8_SKEW_DB) on $(DPD8_SKEW_SPEF)"; \
    grep -E "^register_skew: ([0-9]+ registers|SRAM|unit)" $(DPD8_SKEW_WORK)/$(2).log

.PHONY: dpd8-register-skew
dpd8-register-skew:
	@mkdir -p $(DPD8_SKEW_WORK)
	@$(call dpd8_register_skew,SS,ss)
	@$(call dpd8_register_skew,FF,ff)
