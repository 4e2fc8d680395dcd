# Timing ECO to 1.2 GHz on the routed base

ECO_RESULTS := $(FLOW_WORK)/results/asap7/almach_dpd/eco
ECO_LOGS := $(FLOW_WORK)/logs/asap7/almach_dpd/eco
ECO_PERIOD := 833.333

# Moves and margins
# Scan flops may change threshold voltage or size here, which synthesis left to the layout flow's swap.
ECO_SETUP_MOVES := vt_swap size swap
ECO_SETUP_MARGIN := 10
ECO_HOLD_MARGIN := 5
ECO_DONT_USE := $(filter-out SDF*,$(SYNTH_DONT_USE))
ECO_ADVANCE := u_sequencer.state* 0 BUFx12f_ASAP7_75t_L
ECO_DELAY := u_scalar.shift_c* BUFx2_ASAP7_75t_L u_scalar.shift_a* BUFx2_ASAP7_75t_L

ECO_REPAIR_SETTINGS := tools/eco_repair.tcl
ECO_INPUTS := eco/timing_eco.tcl eco/eco.mk $(ECO_REPAIR_SETTINGS) flow/shift_mode.tcl flow/wire_rc.tcl \
              constraints/func.sdc constraints/shift.sdc constraints/common.sdc

# Round 1: setup and hold at 833.333 ps
.PHONY: eco
eco: $(FLOW_WORK)/almach_dpd_eco.final.def $(ECO_RESULTS)/6_final.gds $(REPORTS)/eco_fast.txt

$(ECO_RESULTS)/6_1_fill.odb: $(RESULTS)/6_final.odb $(ECO_INPUTS) | check-tools
	@mkdir -p $(ECO_RESULTS) $(ECO_LOGS)
	@echo "eco: round 1 on $(notdir $<), log in $(FLOW_WORK)/eco.log"
	@start=$$(date +%s); \
	ECO_START=$< ECO_OUT=$@ ECO_SDC=$(ECO_RESULTS)/6_1_fill.sdc ECO_TOUCHED=$(ECO_RESULTS)/round1_touched.tsv \
	ECO_DRC_REPORT=$(ECO_RESULTS)/round1_drc.rpt ECO_ROUND=1 ECO_PERIOD=$(ECO_PERIOD) \
	ECO_SLOW_LIBS="$(call corner_libs,SS)" ECO_FAST_LIBS="$(call corner_libs,FF)" ECO_DONT_USE="$(ECO_DONT_USE)" \
	ECO_ADVANCE="$(ECO_ADVANCE)" ECO_DELAY="$(ECO_DELAY)" ECO_REPAIR_SETTINGS=$(ECO_REPAIR_SETTINGS) ECO_SETUP_MOVES="$(ECO_SETUP_MOVES)" ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 \
	PROJECT_DIR=$(CURDIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	$(OPENROAD_EXE) -no_init -threads $(NUM_CORES) -exit eco/timing_eco.tcl > $(FLOW_WORK)/eco.log 2>&1 \
	    || { tail -20 $(FLOW_WORK)/eco.log; exit 1; }; \
	grep "^timing_eco:" $(FLOW_WORK)/eco.log | sed "s/^timing_eco: /    /"; \
	echo "eco: done in $$(( $$(date +%s) - start )) s"
	@markers=$$(grep -c "violation type" $(ECO_RESULTS)/round1_drc.rpt || true); \
	echo "eco: $$markers DRC markers from the router"; \
	test "$$markers" = 0 || { echo "eco: FAIL, the router left DRC markers"; exit 1; }

# Final report, netlist and parasitics of the ECO database
$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_1_fill.odb flow/layer_rc.tcl
	@echo "eco: final report, log in $(FLOW_WORK)/eco_final.log"
	@cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	@$(ORFS) FLOW_VARIANT=eco do-6_report > $(FLOW_WORK)/eco_final.log 2>&1 || { tail -20 $(FLOW_WORK)/eco_final.log; exit 1; }

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb
	@echo "eco: merging the GDS, log in $(FLOW_WORK)/eco_gds.log"
	@$(ORFS) FLOW_VARIANT=eco do-gds > $(FLOW_WORK)/eco_gds.log 2>&1 || { tail -20 $(FLOW_WORK)/eco_gds.log; exit 1; }

$(FLOW_WORK)/almach_dpd_eco.final.def: $(ECO_RESULTS)/6_final.odb flow/write_def.tcl
	@echo "eco: writing $@"
	@DB=$< DEF=$@ $(OPENROAD_EXE) -no_init -exit flow/write_def.tcl > $(FLOW_WORK)/write_eco_def.log 2>&1 \
	    || { tail $(FLOW_WORK)/write_eco_def.log; exit 1; }

# Timing of the ECO database at the new period, and of the shift mode
$(REPORTS)/eco_fast.txt: $(ECO_RESULTS)/6_final.odb flow/report_timing.tcl
	@$(call report_timing,$<,eco,slow,SS,REPORT_PERIOD=$(ECO_PERIOD) REPORT_CLOCK_TREE=1 REPORT_EXTRACT=$(PLATFORM_DIR)/rcx_patterns.rules)
	@$(call report_timing,$<,eco,fast,FF,REPORT_PERIOD=$(ECO_PERIOD) REPORT_CLOCK_TREE=1 REPORT_EXTRACT=$(PLATFORM_DIR)/rcx_patterns.rules)
	@$(call report_timing,$<,eco,shift_slow,SS,REPORT_SDC=constraints/shift.sdc REPORT_CLOCK_TREE=1 REPORT_EXTRACT=$(PLATFORM_DIR)/rcx_patterns.rules)
	@$(call report_timing,$<,eco,shift_fast,FF,REPORT_SDC=constraints/shift.sdc REPORT_CLOCK_TREE=1 REPORT_EXTRACT=$(PLATFORM_DIR)/rcx_patterns.rules)

# Hand-off views of the 1.2 GHz revision
ECO_VIEWS := $(FLOW_WORK)/views_eco

.PHONY: views-eco
views-eco: $(ECO_VIEWS)/almach_dpd_shift.sdc
$(eval $(call views_rule,$(ECO_VIEWS),$(ECO_RESULTS),VIEW_PERIOD=$(ECO_PERIOD),views-eco,the timing ECO at $(ECO_PERIOD) ps))

# Read the timing models of the 1.2 GHz revision back, at its own period
CHECK_VIEWS_ECO_LAYOUT ?= $(ECO_RESULTS)/6_final.odb
CHECK_VIEWS_ECO_DIR ?= $(ECO_VIEWS)

.PHONY: check-views-eco
check-views-eco:
	@$(RUN_CHECK) views $(VIEWS_CHECK_WORK)/eco/run.log \
	    $(call views_check,$(VIEWS_CHECK_WORK)/eco,eco,$(CHECK_VIEWS_ECO_LAYOUT),$(CHECK_VIEWS_ECO_DIR),$(ECO_PERIOD),slow fast)

# Design description of the 1.2 GHz revision
# The ECO keeps the RTL and the bench, and only the core clock's period changes.
ECO_DESIGN := $(BUILD)/eco/design.json

$(ECO_DESIGN): design.json eco/eco.mk
	@mkdir -p $(dir $@)
	@python3 -c 'import json, sys; d = json.load(open("design.json")); \
	    [c.update(period_ns=$(ECO_PERIOD) / 1000, target_ns=$(ECO_PERIOD) / 1000) for c in d["clocks"] if c["port"] == "clk"]; \
	    json.dump(d, open(sys.argv[1], "w"), indent=2)' $@
	@echo "eco: wrote $@"

# Limits of the ECO: touched instances, cell area and SLVT share
ECO_TOUCHED := eco/round1_touched.tsv
ECO_CASES := tests/cases/eco

.PHONY: check-eco check-eco-selftest eco-record
check-eco: $(REPORTS)/eco_fast.txt
	@cmp -s $(ECO_RESULTS)/round1_touched.tsv $(ECO_TOUCHED) \
	    || { echo "check-eco: FAIL, $(ECO_TOUCHED) is not the list of the built ECO, run make eco-record"; exit 1; }
	@$(RUN_CHECK) eco $(CHECKS_WORK)/eco/run.log python3 scripts/check_eco.py $(REPORTS)/route_slow.txt $(REPORTS)/eco_slow.txt $(ECO_TOUCHED)
	@python3 scripts/check_flow_slack.py signoff/pending $(foreach corner,slow fast shift_slow shift_fast,$(REPORTS)/eco_$(corner).txt)

# Expect the check to fail on each bad case
check-eco-selftest:
	@$(RUN_CHECK) eco $(CHECKS_WORK)/eco/good.log python3 scripts/check_eco.py $(ECO_CASES)/base.txt $(ECO_CASES)/eco_good.txt $(ECO_CASES)/touched_good.tsv
	@for run in base.txt:eco_area.txt:touched_good.tsv base.txt:eco_slvt.txt:touched_good.tsv \
	            base.txt:eco_good.txt:touched_many.tsv base.txt:eco_good.txt:touched_bad.tsv \
	            base_no_fillers.txt:eco_good.txt:touched_good.tsv; do \
	    IFS=: read base eco touched <<< "$$run"; \
	    $(RUN_CHECK) --expect-fail eco $(CHECKS_WORK)/eco/$${eco%.txt}.$${touched%.tsv}.log \
	        python3 scripts/check_eco.py $(ECO_CASES)/$$base $(ECO_CASES)/$$eco $(ECO_CASES)/$$touched || exit 1; \
	done
# Expect both rounds to be counted together: each list alone keeps the limit, the two together do not
	@$(RUN_CHECK) eco $(CHECKS_WORK)/eco/metal_few.log python3 scripts/check_eco.py $(ECO_CASES)/base.txt \
	    $(ECO_CASES)/eco_good.txt $(ECO_CASES)/touched_good.tsv $(ECO_CASES)/touched_metal_few.tsv
	@$(RUN_CHECK) eco $(CHECKS_WORK)/eco/metal_alone.log python3 scripts/check_eco.py $(ECO_CASES)/base.txt \
	    $(ECO_CASES)/eco_good.txt $(ECO_CASES)/touched_metal.tsv
	@$(RUN_CHECK) --expect-fail eco $(CHECKS_WORK)/eco/metal_both.log python3 scripts/check_eco.py $(ECO_CASES)/base.txt \
	    $(ECO_CASES)/eco_good.txt $(ECO_CASES)/touched_good.tsv $(ECO_CASES)/touched_metal.tsv

# SRAMs and power grid of the ECO against the base
# The sign-off's frozen table holds the grid's own layers, but its placement item would hold every cell, so the
# 23 SRAMs' places and orientations and the supply nets' special wiring are compared here.
FROZEN_GRID_CASES := tests/cases/frozen_grid
FROZEN_GRID_CHECK = python3 scripts/check_frozen_grid.py $(1) $(2) --count $(3)

.PHONY: check-frozen-grid check-frozen-grid-selftest
check-frozen-grid: $(FLOW_WORK)/almach_dpd.final.def $(FLOW_WORK)/almach_dpd_eco.final.def
	@$(RUN_CHECK) frozen-grid $(CHECKS_WORK)/frozen_grid/run.log $(call FROZEN_GRID_CHECK,$(word 1,$^),$(word 2,$^),23)

# Expect the check to pass on a good ECO and fail on each bad one
check-frozen-grid-selftest:
	@$(RUN_CHECK) frozen-grid $(CHECKS_WORK)/frozen_grid/good.log \
	    $(call FROZEN_GRID_CHECK,$(FROZEN_GRID_CASES)/base.def,$(FROZEN_GRID_CASES)/eco_good.def,2)
	@for case in eco_sram_moved eco_sram_flipped eco_strap_moved eco_via_changed eco_no_grid; do \
	    $(RUN_CHECK) --expect-fail frozen-grid $(CHECKS_WORK)/frozen_grid/$$case.log \
	        $(call FROZEN_GRID_CHECK,$(FROZEN_GRID_CASES)/base.def,$(FROZEN_GRID_CASES)/$$case.def,2) || exit 1; \
	done

# Copy the built list of touched instances into the repository, with the clock-tree cells that it names
eco-record: $(ECO_RESULTS)/6_1_fill.odb
	@cp $(ECO_RESULTS)/round1_touched.tsv $(ECO_TOUCHED)
	@echo "eco-record: wrote $(ECO_TOUCHED), $$(grep -vc '^#' $(ECO_TOUCHED)) instances"
	@python3 scripts/eco_exception.py $(ECO_TOUCHED) $(ECO_CONFIG) --write

# Clock-tree exception of the frozen table against the round's list
# The tree builder names its buffers afresh on each rebuild of the base, so the exception must follow the list.
ECO_CONFIG := signoff/almach_dpd_eco.toml
ECO_EXCEPTION_CASES := tests/cases/eco_exception

.PHONY: check-eco-exception check-eco-exception-selftest
check-eco-exception: $(ECO_RESULTS)/6_1_fill.odb
	@cmp -s $(ECO_RESULTS)/round1_touched.tsv $(ECO_TOUCHED) \
	    || { echo "eco-exception: FAIL, $(ECO_TOUCHED) is not the list of the built ECO, run make eco-record"; exit 1; }
	@$(RUN_CHECK) eco-exception $(CHECKS_WORK)/eco_exception/run.log python3 scripts/eco_exception.py $(ECO_TOUCHED) $(ECO_CONFIG)

# Expect the check to pass on a matching table and fail on each bad case
check-eco-exception-selftest:
	@$(RUN_CHECK) eco-exception $(CHECKS_WORK)/eco_exception/good.log \
	    python3 scripts/eco_exception.py $(ECO_EXCEPTION_CASES)/touched.tsv $(ECO_EXCEPTION_CASES)/config_good.toml
	@for run in touched:config_stale touched:config_no_except touched:config_split \
	            touched_unreadable:config_good touched_tree_removed:config_good; do \
	    IFS=: read touched config <<< "$$run"; \
	    $(RUN_CHECK) --expect-fail eco-exception $(CHECKS_WORK)/eco_exception/$$touched.$$config.log \
	        python3 scripts/eco_exception.py $(ECO_EXCEPTION_CASES)/$$touched.tsv $(ECO_EXCEPTION_CASES)/$$config.toml || exit 1; \
	done

# Skew, insertion delay and clock slew of the ECO database
# The tree does not depend on the period, so the constraints are read at their own.
.PHONY: check-clock-tree-eco
check-clock-tree-eco: $(ECO_RESULTS)/6_final.odb
	@$(RUN_CHECK) clock-tree $(CLOCK_TREE_WORK)/eco.log \
	    $(call clock_tree_check,$(CLOCK_TREE_WORK)/eco,$<,$(ECO_RESULTS)/6_final.spef,func:constraints/func.sdc shift:constraints/shift.sdc)

# ==============================================================================
# Metal-only change on the 1.2 GHz database

METAL_RESULTS := $(FLOW_WORK)/results/asap7/almach_dpd/metal
METAL_TOUCHED := eco/metal_touched.tsv
METAL_INPUTS := eco/metal_change.tcl eco/eco.mk flow/shift_mode.tcl flow/wire_rc.tcl \
                constraints/func.sdc constraints/shift.sdc constraints/common.sdc

.PHONY: metal metal-record
metal: $(FLOW_WORK)/almach_dpd_metal.final.def $(METAL_RESULTS)/6_final.gds $(REPORTS)/metal_fast.txt

# Spares and the revision tie, wired by database edits and routed
$(METAL_RESULTS)/6_1_fill.odb: $(ECO_RESULTS)/6_final.odb $(METAL_INPUTS) | check-tools
	@mkdir -p $(METAL_RESULTS)
	@echo "metal: change on $(notdir $<) of the 1.2 GHz revision, log in $(FLOW_WORK)/metal.log"
	@start=$$(date +%s); \
	METAL_START=$< METAL_OUT=$@ METAL_SDC=$(METAL_RESULTS)/6_1_fill.sdc METAL_TOUCHED=$(METAL_RESULTS)/metal_touched.tsv \
	METAL_DRC_REPORT=$(METAL_RESULTS)/metal_drc.rpt METAL_PERIOD=$(ECO_PERIOD) \
	METAL_SLOW_LIBS="$(call corner_libs,SS)" METAL_FAST_LIBS="$(call corner_libs,FF)" \
	MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 PROJECT_DIR=$(CURDIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	$(OPENROAD_EXE) -no_init -threads $(NUM_CORES) -exit eco/metal_change.tcl > $(FLOW_WORK)/metal.log 2>&1 \
	    || { tail -20 $(FLOW_WORK)/metal.log; exit 1; }; \
	grep "^metal_change:" $(FLOW_WORK)/metal.log | sed "s/^metal_change: /    /"; \
	echo "metal: done in $$(( $$(date +%s) - start )) s"
	@markers=$$(grep -c "violation type" $(METAL_RESULTS)/metal_drc.rpt || true); \
	echo "metal: $$markers DRC markers from the router"; \
	test "$$markers" = 0 || { echo "metal: FAIL, the router left DRC markers"; exit 1; }

# Final report, netlist and parasitics of the metal revision
$(METAL_RESULTS)/6_final.odb: $(METAL_RESULTS)/6_1_fill.odb flow/layer_rc.tcl
	@echo "metal: final report, log in $(FLOW_WORK)/metal_final.log"
	@cp $(METAL_RESULTS)/6_1_fill.sdc $(METAL_RESULTS)/6_final.sdc
	@$(ORFS) FLOW_VARIANT=metal do-6_report > $(FLOW_WORK)/metal_final.log 2>&1 || { tail -20 $(FLOW_WORK)/metal_final.log; exit 1; }

$(METAL_RESULTS)/6_final.gds: $(METAL_RESULTS)/6_final.odb
	@echo "metal: merging the GDS, log in $(FLOW_WORK)/metal_gds.log"
	@$(ORFS) FLOW_VARIANT=metal do-gds > $(FLOW_WORK)/metal_gds.log 2>&1 || { tail -20 $(FLOW_WORK)/metal_gds.log; exit 1; }

$(FLOW_WORK)/almach_dpd_metal.final.def: $(METAL_RESULTS)/6_final.odb flow/write_def.tcl
	@echo "metal: writing $@"
	@DB=$< DEF=$@ $(OPENROAD_EXE) -no_init -exit flow/write_def.tcl > $(FLOW_WORK)/write_metal_def.log 2>&1 \
	    || { tail $(FLOW_WORK)/write_metal_def.log; exit 1; }

# Timing of the metal revision at the 1.2 GHz period, and of the shift mode
$(REPORTS)/metal_fast.txt: $(METAL_RESULTS)/6_final.odb flow/report_timing.tcl
	@$(call report_timing,$<,metal,slow,SS,REPORT_PERIOD=$(ECO_PERIOD) REPORT_CLOCK_TREE=1 REPORT_EXTRACT=$(PLATFORM_DIR)/rcx_patterns.rules)
	@$(call report_timing,$<,metal,fast,FF,REPORT_PERIOD=$(ECO_PERIOD) REPORT_CLOCK_TREE=1 REPORT_EXTRACT=$(PLATFORM_DIR)/rcx_patterns.rules)
	@$(call report_timing,$<,metal,shift_slow,SS,REPORT_SDC=constraints/shift.sdc REPORT_CLOCK_TREE=1 REPORT_EXTRACT=$(PLATFORM_DIR)/rcx_patterns.rules)
	@$(call report_timing,$<,metal,shift_fast,FF,REPORT_SDC=constraints/shift.sdc REPORT_CLOCK_TREE=1 REPORT_EXTRACT=$(PLATFORM_DIR)/rcx_patterns.rules)

# Limits of both rounds on the metal revision
# The metal round adds no cell, so its area is that of the 1.2 GHz revision, and its touched instances count
# together with the timing round's.
.PHONY: check-eco-metal
check-eco-metal: $(REPORTS)/metal_fast.txt
	@cmp -s $(METAL_RESULTS)/metal_touched.tsv $(METAL_TOUCHED) \
	    || { echo "check-eco-metal: FAIL, $(METAL_TOUCHED) is not the list of the built metal round, run make metal-record"; exit 1; }
	@$(RUN_CHECK) eco $(CHECKS_WORK)/eco/metal.log python3 scripts/check_eco.py $(REPORTS)/route_slow.txt $(REPORTS)/metal_slow.txt \
	    $(ECO_TOUCHED) $(METAL_TOUCHED)
	@python3 scripts/check_flow_slack.py signoff/pending $(foreach corner,slow fast shift_slow shift_fast,$(REPORTS)/metal_$(corner).txt)

# Copy the built list of the metal round's touched instances into the repository
metal-record: $(METAL_RESULTS)/6_1_fill.odb
	@cp $(METAL_RESULTS)/metal_touched.tsv $(METAL_TOUCHED)
	@echo "metal-record: wrote $(METAL_TOUCHED), $$(grep -vc '^#' $(METAL_TOUCHED)) instances"

# Hand-off views of the metal revision
METAL_VIEWS := $(FLOW_WORK)/views_metal

.PHONY: views-metal check-views-metal
views-metal: $(METAL_VIEWS)/almach_dpd_shift.sdc
$(eval $(call views_rule,$(METAL_VIEWS),$(METAL_RESULTS),VIEW_PERIOD=$(ECO_PERIOD),views-metal,the metal revision at $(ECO_PERIOD) ps))

check-views-metal:
	@$(RUN_CHECK) views $(VIEWS_CHECK_WORK)/metal/run.log \
	    $(call views_check,$(VIEWS_CHECK_WORK)/metal,metal,$(METAL_RESULTS)/6_final.odb,$(METAL_VIEWS),$(ECO_PERIOD),slow fast)
