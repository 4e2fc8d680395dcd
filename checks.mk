# Project checks beside the sign-off

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
export TMPDIR := /tmp

# Tools, when this file runs alone
ifeq ($(origin SYNTHESIZE),undefined)
include tools/tools.mk
endif

# Folders and kit
CHECKS_THREADS := 4
CHECKS_WORK := build/checks
CHECKS_RESULTS := build/flow/results/asap7/almach_dpd/base
CHECKS_REPORTS := build/flow/reports/asap7/almach_dpd/base
CHECKS_PLATFORM := $(FLOW_HOME)/platforms/asap7
CHECKS_LIB_DIR := $(CHECKS_PLATFORM)/lib/NLDM
CHECKS_LEFS := $(CHECKS_PLATFORM)/lef/asap7_tech_1x_201209.lef \
               $(CHECKS_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
               $(CHECKS_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
               $(CHECKS_PLATFORM)/lef/fakeram_256x128.lef $(CHECKS_PLATFORM)/lef/fakeram_256x64.lef
RUN_CHECK := scripts/run_check.sh

# Libraries of a corner, SS or FF, LVT and SLVT, SRAM views last
checks_corner_libs = $(foreach vt,L SL,$(foreach group,AO INVBUF OA SIMPLE SEQ,$(wildcard $(CHECKS_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)VT_$(1)_nldm_2*.lib*))) \
                     $(CHECKS_LIB_DIR)/fakeram_256x128.lib $(CHECKS_LIB_DIR)/fakeram_256x64.lib

# Latest layout of the flow among the stages given
checks_latest = $(firstword $(foreach stage,$(1),$(wildcard $(CHECKS_RESULTS)/$(stage).odb)))

# Stop a target whose tool is missing: target, tool, its job
checks_need = test -n "$(strip $(2))" || { echo "$(1): FAIL, tools/tools.mk sets no $(3) command for this check"; exit 1; }

.PHONY: project-checks project-selftests
project-checks: check-reset-x check-vt-mix check-lanes check-scan-shift check-clock-tree
project-selftests: selftest-reset-x selftest-vt-mix selftest-lanes selftest-bench-lanes8 selftest-scan-shift \
                   selftest-clock-tree

# ==============================================================================
# Reset from an unknown start

RESET_X_WORK := $(CHECKS_WORK)/reset_x
RESET_X_BENCH := tests/reset_x/reset_x_tb.sv
RESET_X_CASES := $(wildcard tests/cases/reset_x/*.patch)

.PHONY: check-reset-x selftest-reset-x
check-reset-x:
	@$(call checks_need,$@,$(and $(SIM_TOOL),$(if $(value simulate),set),$(if $(value simulate_netlist),set)),simulation)
	@mkdir -p $(RESET_X_WORK)
	@{ cat rtl/files.f; ls tb/models/*.sv; echo $(RESET_X_BENCH); } > $(RESET_X_WORK)/files.f
	@$(RUN_CHECK) reset-x $(RESET_X_WORK)/run.log $(call simulate,$(RESET_X_WORK)/files.f,reset_x_tb,$(CHECKS_THREADS))

# Remove one reset in a copy of the RTL and expect the check to fail
selftest-reset-x:
	@$(call checks_need,$@,$(and $(SIM_TOOL),$(if $(value simulate),set),$(if $(value simulate_netlist),set)),simulation)
	@test -n "$(RESET_X_CASES)" || { echo "$@: FAIL, no cases in tests/cases/reset_x"; exit 1; }
	@for patch in $(RESET_X_CASES); do \
	    copy=$(RESET_X_WORK)/$$(basename $$patch .patch); \
	    rm -rf $$copy; \
	    mkdir -p $$copy; \
	    cp -r rtl $$copy/; \
	    echo "$@: applying $$patch to a copy of the RTL in $$copy"; \
	    patch -s -p1 -d $$copy --no-backup-if-mismatch < $$patch || { echo "$@: FAIL, $$patch does not apply"; exit 1; }; \
	    { sed "s|^rtl/|$$copy/rtl/|" rtl/files.f; ls tb/models/*.sv; echo $(RESET_X_BENCH); } > $$copy/files.f; \
	    $(RUN_CHECK) --expect-fail reset-x $$copy/run.log $(call simulate,$$copy/files.f,reset_x_tb,$(CHECKS_THREADS)); \
	done

# ==============================================================================
# Threshold voltage mix

VT_MIX_WORK := $(CHECKS_WORK)/vt_mix
VT_MIX_INPUTS ?= $(CHECKS_RESULTS)/1_2_yosys.v $(wildcard build/flow/almach_dpd.placed.def $(CHECKS_RESULTS)/6_final.v build/flow/almach_dpd.final.def)
VT_MIX_BAD := too_many_slvt.v too_many_slvt.def unknown_cell.v

.PHONY: check-vt-mix selftest-vt-mix
check-vt-mix:
	@$(RUN_CHECK) vt-mix $(VT_MIX_WORK)/run.log python3 scripts/vt_mix.py $(VT_MIX_INPUTS)

# Expect failures on the bad netlists and a warning on the one between the target and the limit
selftest-vt-mix:
	@for netlist in $(VT_MIX_BAD); do \
	    $(RUN_CHECK) --expect-fail vt-mix $(VT_MIX_WORK)/$$netlist.log python3 scripts/vt_mix.py tests/cases/vt_mix/$$netlist; \
	done
	@$(RUN_CHECK) vt-mix $(VT_MIX_WORK)/warn_slvt.v.log python3 scripts/vt_mix.py tests/cases/vt_mix/warn_slvt.v
	@grep -q "^vt-mix: warning:" $(VT_MIX_WORK)/warn_slvt.v.log \
	    && echo "$@: PASS, warn_slvt.v passes with a warning" \
	    || { echo "$@: FAIL, warn_slvt.v gave no warning"; exit 1; }

# ==============================================================================
# Elaboration at each lane count

LANES_WORK := $(CHECKS_WORK)/lanes
LANES_LIBS := $(call checks_corner_libs,SS)
LANES_CASES := $(wildcard tests/cases/lanes/*.patch)

# Elaborate and lint a file list at the lane count that the check puts for {lanes}: file list, work folder
lanes_check = env LANES_ELABORATE="$(call elaborate,$(1),almach_dpd,LANES={lanes},$(LANES_LIBS),$(2)/synthesis_{lanes}.v)" \
              LANES_LINT="verilator --lint-only --top-module almach_dpd -GLANES={lanes} $(wildcard tb/models/*.sv) -f $(1)" \
              python3 scripts/check_lanes.py --files $(1) --work $(2)

.PHONY: check-lanes selftest-lanes

# Hold the synthesis runs of these targets to the checks' thread count
check-lanes selftest-lanes: NUM_CORES = $(CHECKS_THREADS)

check-lanes:
	@$(call checks_need,$@,$(and $(SYNTH_TOOL),$(if $(value elaborate),set)),synthesis)
	@$(RUN_CHECK) lanes $(LANES_WORK)/run.log $(call lanes_check,rtl/files.f,$(LANES_WORK))

# Let an illegal lane count through in a copy of the RTL and expect the check to fail
selftest-lanes:
	@$(call checks_need,$@,$(and $(SYNTH_TOOL),$(if $(value elaborate),set)),synthesis)
	@test -n "$(LANES_CASES)" || { echo "$@: FAIL, no cases in tests/cases/lanes"; exit 1; }
	@for patch in $(LANES_CASES); do \
	    copy=$(LANES_WORK)/$$(basename $$patch .patch); \
	    rm -rf $$copy; \
	    mkdir -p $$copy; \
	    cp -r rtl $$copy/; \
	    echo "$@: applying $$patch to a copy of the RTL in $$copy"; \
	    patch -s -p1 -d $$copy --no-backup-if-mismatch < $$patch || { echo "$@: FAIL, $$patch does not apply"; exit 1; }; \
	    sed "s|^rtl/|$$copy/rtl/|" rtl/files.f > $$copy/files.f; \
	    $(RUN_CHECK) --expect-fail lanes $$copy/run.log $(call lanes_check,$$copy/files.f,$$copy); \
	    grep -q "^lanes: LANES=6 " $$copy/run.log || { echo "$@: FAIL, the check did not fault LANES=6"; exit 1; }; \
	done

# ==============================================================================
# Bench at eight lanes

BENCH_LANES8_WORK := $(CHECKS_WORK)/bench_lanes8
BENCH_LANES8_SOURCES := model/dpd_model_pkg.sv tb/dpd_tb_pkg.sv tb/almach_dpd_tb.sv
BENCH_LANES8_RUNS := workload weights framing floor registers core_reset apb_reset both_resets \
                     framing:3 core_reset:2 both_resets:4 weights:5
BENCH_LANES8_LATENCY_LIMIT := 22
BENCH_LANES8_CASES := $(wildcard tests/cases/lanes8/*.patch)

# Copy the top with 8 lanes as its default: top, copy
# The bench leaves the design's parameters alone, because the sign-off's mutant runs rebuild the design without
# them, so the lane count goes into a copy of the top. The copy must hold the new default exactly once.
lanes8_top = sed -E 's/^  parameter int LANES = 4(,?)$$/  parameter int LANES = 8\1/' $(1) > $(2) && \
             test "$$(grep -cE '^  parameter int LANES = 8,?$$' $(2))" = 1 \
             || { echo "bench-lanes8: FAIL, $(1) does not set LANES = 4 on a line of its own"; exit 1; }

# Run the bench at 8 lanes from a file list: file list, work folder
bench_lanes8 = env BENCH_SIMULATE="$(call simulate_top,$(1),almach_dpd_tb,$(CHECKS_THREADS),LANES=8) {plusargs}" \
               python3 scripts/check_bench_lanes.py --lanes 8 --latency-limit $(BENCH_LANES8_LATENCY_LIMIT) \
               --work $(2) $(BENCH_LANES8_RUNS)

.PHONY: bench-lanes8 selftest-bench-lanes8
bench-lanes8:
	@$(call checks_need,$@,$(and $(SIM_TOOL),$(if $(value simulate_top),set)),simulation)
	@mkdir -p $(BENCH_LANES8_WORK)
	@$(call lanes8_top,rtl/almach_dpd.sv,$(BENCH_LANES8_WORK)/almach_dpd.sv)
	@{ sed 's|^rtl/almach_dpd.sv$$|$(BENCH_LANES8_WORK)/almach_dpd.sv|' rtl/files.f; ls tb/models/*.sv; \
	   printf '%s\n' $(BENCH_LANES8_SOURCES); } > $(BENCH_LANES8_WORK)/files.f
	@$(RUN_CHECK) bench-lanes8 $(BENCH_LANES8_WORK)/run.log $(call bench_lanes8,$(BENCH_LANES8_WORK)/files.f,$(BENCH_LANES8_WORK))

# Spoil a copy of the RTL or of the bench at 8 lanes alone and expect the runs to fail
# Each case names on its first line, after "expect:", the text that its failure must print.
selftest-bench-lanes8:
	@$(call checks_need,$@,$(and $(SIM_TOOL),$(if $(value simulate_top),set)),simulation)
	@test -n "$(BENCH_LANES8_CASES)" || { echo "$@: FAIL, no cases in tests/cases/lanes8"; exit 1; }
	@for patch in $(BENCH_LANES8_CASES); do \
	    copy=$(BENCH_LANES8_WORK)/$$(basename $$patch .patch); \
	    expect=$$(sed -n '1s/^expect: //p' $$patch); \
	    test -n "$$expect" || { echo "$@: FAIL, $$patch names no expected failure on its first line"; exit 1; }; \
	    rm -rf $$copy; \
	    mkdir -p $$copy; \
	    cp -r rtl tb model $$copy/; \
	    echo "$@: applying $$patch to a copy of the RTL and the bench in $$copy"; \
	    patch -s -p1 -d $$copy --no-backup-if-mismatch < $$patch || { echo "$@: FAIL, $$patch does not apply"; exit 1; }; \
	    $(call lanes8_top,$$copy/rtl/almach_dpd.sv,$$copy/almach_dpd.sv); \
	    { cat rtl/files.f; ls tb/models/*.sv; printf '%s\n' $(BENCH_LANES8_SOURCES); } | sed "s|^|$$copy/|" \
	        | sed "s|^$$copy/rtl/almach_dpd.sv$$|$$copy/almach_dpd.sv|" > $$copy/files.f; \
	    $(RUN_CHECK) --expect-fail bench-lanes8 $$copy/run.log $(call bench_lanes8,$$copy/files.f,$$copy/runs) || exit 1; \
	    grep -qF "$$expect" $$copy/run.log \
	        && echo "$@: PASS, $$(basename $$patch) failed with \"$$expect\"" \
	        || { echo "$@: FAIL, $$(basename $$patch) did not fail with \"$$expect\""; exit 1; }; \
	done

# ==============================================================================
# Scan shift of the stitched layout

SCAN_WORK := $(CHECKS_WORK)/scan_shift
SCAN_LAYOUT ?= $(call checks_latest,6_final 5_route 4_cts 3_place)
SCAN_LISTING ?= $(wildcard $(CHECKS_REPORTS)/scan_chains.txt)
SCAN_MODELS := $(wildcard $(CHECKS_PLATFORM)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v) \
               $(CHECKS_PLATFORM)/verilog/stdcell/empty.v tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv
SCAN_SMALL := tests/cases/scan_shift/small_chains.v
SCAN_RECIPES := $(wildcard tests/cases/scan_shift/*.recipe)

# Check a layout or netlist: work folder, layout or netlist, chain listing
scan_check = env SCAN_MODELS="$(SCAN_MODELS)" LAYOUT_TOOL="$(OPENROAD_EXE)" \
             SIMULATE="$(call simulate_netlist,$(1)/files.f,scan_shift_tb,$(CHECKS_THREADS))" \
             scripts/check_scan_shift.sh $(1) $(2) $(3)

.PHONY: check-scan-shift selftest-scan-shift
check-scan-shift:
	@$(call checks_need,$@,$(and $(SIM_TOOL),$(if $(value simulate),set),$(if $(value simulate_netlist),set)),simulation)
	@test -n "$(SCAN_LAYOUT)" || { echo "scan-shift: FAIL, no placed layout in $(CHECKS_RESULTS)"; exit 1; }
	@$(RUN_CHECK) scan-shift $(SCAN_WORK)/run.log $(call scan_check,$(SCAN_WORK),$(SCAN_LAYOUT),$(SCAN_LISTING))

# Spoil one chain of the small netlist and of the layout's netlist by each recipe, and expect the check to fail
selftest-scan-shift:
	@$(call checks_need,$@,$(and $(SIM_TOOL),$(if $(value simulate),set),$(if $(value simulate_netlist),set)),simulation)
	@test -n "$(SCAN_RECIPES)" || { echo "$@: FAIL, no recipes in tests/cases/scan_shift"; exit 1; }
	@test -n "$(SCAN_LAYOUT)" || { echo "$@: FAIL, no placed layout in $(CHECKS_RESULTS) to spoil"; exit 1; }
	@mkdir -p $(SCAN_WORK)/selftest
	@$(RUN_CHECK) scan-shift $(SCAN_WORK)/selftest/small.log $(call scan_check,$(SCAN_WORK)/selftest/small,$(SCAN_SMALL))
	@echo "$@: writing the netlist of $(SCAN_LAYOUT)"
	@NETLIST_LAYOUT=$(SCAN_LAYOUT) NETLIST_OUTPUT=$(SCAN_WORK)/selftest/layout.v \
	    $(OPENROAD_EXE) -no_init -exit scripts/write_netlist.tcl > $(SCAN_WORK)/selftest/write_netlist.log 2>&1 \
	    || { echo "$@: FAIL, the netlist could not be written, see $(SCAN_WORK)/selftest/write_netlist.log"; exit 1; }
	@for base in $(SCAN_SMALL) $(SCAN_WORK)/selftest/layout.v; do \
	    for recipe in $(SCAN_RECIPES); do \
	        work=$(SCAN_WORK)/selftest/$$(basename $$base .v)_$$(basename $$recipe .recipe); \
	        mkdir -p $$work; \
	        python3 scripts/scan_chains.py mutate $$base $$work/spoiled.v --recipe $$recipe || exit 1; \
	        $(RUN_CHECK) --expect-fail scan-shift $$work/run.log $(call scan_check,$$work,$$work/spoiled.v) || exit 1; \
	    done; \
	done

# ==============================================================================
# Clock tree at each mode and corner

CLOCK_TREE_WORK := $(CHECKS_WORK)/clock_tree
CLOCK_TREE_LAYOUT ?= $(call checks_latest,6_final 5_route 4_cts 3_place)
CLOCK_TREE_SPEF ?= $(if $(filter %/6_final.odb,$(CLOCK_TREE_LAYOUT)),$(wildcard $(CHECKS_RESULTS)/6_final.spef))
CLOCK_TREE_CASES := tests/cases/clock_tree

# Check a layout: work folder, layout, parasitics, modes with their constraints
clock_tree_check = env LAYOUT_TOOL="$(OPENROAD_EXE)" CLOCK_TREE_MODES="$(4)" CLOCK_TREE_CORNERS="slow fast" \
                   CLOCK_TREE_LIBS_slow="$(call checks_corner_libs,SS)" CLOCK_TREE_LIBS_fast="$(call checks_corner_libs,FF)" \
                   CLOCK_TREE_LEFS="$(CHECKS_LEFS)" CLOCK_TREE_THREADS=$(CHECKS_THREADS) PLATFORM_DIR=$(CHECKS_PLATFORM) \
                   scripts/check_clock_tree.sh $(1) $(2) $(3)

.PHONY: check-clock-tree selftest-clock-tree
check-clock-tree:
	@$(call checks_need,$@,$(OPENROAD_EXE),layout)
	@test -n "$(CLOCK_TREE_LAYOUT)" || { echo "clock-tree: FAIL, no placed layout in $(CHECKS_RESULTS)"; exit 1; }
	@case "$(CLOCK_TREE_LAYOUT)" in *3_place.odb) echo "clock-tree: note: the latest layout, $(CLOCK_TREE_LAYOUT), comes before clock-tree synthesis";; esac
	@$(RUN_CHECK) clock-tree $(CLOCK_TREE_WORK)/run.log \
	    $(call clock_tree_check,$(CLOCK_TREE_WORK),$(CLOCK_TREE_LAYOUT),$(CLOCK_TREE_SPEF),func:constraints/func.sdc shift:constraints/shift.sdc)

# Expect the hand-placed tree to pass, and to fail without a tree or under a slew limit, given or in the constraints
selftest-clock-tree:
	@$(call checks_need,$@,$(OPENROAD_EXE),layout)
	@$(RUN_CHECK) clock-tree $(CLOCK_TREE_WORK)/selftest/small.log \
	    $(call clock_tree_check,$(CLOCK_TREE_WORK)/selftest/small,$(CLOCK_TREE_CASES)/small_tree.def,,func:$(CLOCK_TREE_CASES)/small_tree.sdc)
	@$(RUN_CHECK) --expect-fail clock-tree $(CLOCK_TREE_WORK)/selftest/no_tree.log \
	    $(call clock_tree_check,$(CLOCK_TREE_WORK)/selftest/no_tree,$(CLOCK_TREE_CASES)/no_tree.def,,func:$(CLOCK_TREE_CASES)/small_tree.sdc)
	@CLOCK_TREE_SLEW_LIMIT=1 $(RUN_CHECK) --expect-fail clock-tree $(CLOCK_TREE_WORK)/selftest/tiny_limit.log \
	    $(call clock_tree_check,$(CLOCK_TREE_WORK)/selftest/tiny_limit,$(CLOCK_TREE_CASES)/small_tree.def,,func:$(CLOCK_TREE_CASES)/small_tree.sdc)
	@$(RUN_CHECK) --expect-fail clock-tree $(CLOCK_TREE_WORK)/selftest/sdc_limit.log \
	    $(call clock_tree_check,$(CLOCK_TREE_WORK)/selftest/sdc_limit,$(CLOCK_TREE_CASES)/small_tree.def,,func:$(CLOCK_TREE_CASES)/slew_limit.sdc)
	@for case in tiny_limit sdc_limit; do \
	    grep -q "over the slew limit" $(CLOCK_TREE_WORK)/selftest/$$case.log \
	        && echo "$@: PASS, the slew limit of $$case failed the hand-placed tree" \
	        || { echo "$@: FAIL, the slew limit of $$case did not fail the hand-placed tree"; exit 1; }; \
	done
