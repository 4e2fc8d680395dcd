# Metal revision of the 1.2 GHz revision

METAL_WORK := $(BUILD)/metal
METAL_SOURCES := $(METAL_WORK)/src
METAL_DESIGN := $(METAL_WORK)/design.json
METAL_PATCHES := eco/metal/rtl.patch eco/metal/bench.patch

# Patched RTL and bench, and their design description
# The description starts from the 1.2 GHz revision's, so the core clock keeps its period of 833.333 ps.
# Patches must apply without fuzz, since a patch that lands a few lines off can change the wrong statement.
$(METAL_DESIGN): $(ECO_DESIGN) $(METAL_PATCHES) eco/metal/metal.mk $(wildcard rtl/* tb/*.sv tb/models/*.sv)
	@rm -rf $(METAL_SOURCES)
	@mkdir -p $(METAL_SOURCES)
	@cp -r rtl tb $(METAL_SOURCES)/
	@for patch in $(METAL_PATCHES); do \
	    echo "metal: applying $$patch in $(METAL_SOURCES)"; \
	    patch -p1 -d $(METAL_SOURCES) --fuzz=0 --forward --no-backup-if-mismatch < $$patch \
	        || { echo "metal: FAIL, $$patch does not apply cleanly to rtl/ and tb/"; exit 1; }; \
	done
	@python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); source = sys.argv[2]; \
	    d["files"] = [f"{source}/{name}" for name in d["files"]]; \
	    d["bench"]["files"] = [f"{source}/{name}" if name.startswith("tb/") else name for name in d["bench"]["files"]]; \
	    json.dump(d, open(sys.argv[3], "w"), indent=2)' $(ECO_DESIGN) $(METAL_SOURCES) $@
	@echo "metal: wrote $@"

# ==============================================================================
# Bench

METAL_BENCH_WORK := $(METAL_WORK)/bench

# File list of one description's RTL and another's bench: RTL description, models folder, bench description, list
metal_file_list = python3 -c 'import glob, json, sys; rtl, models, bench = sys.argv[1:4]; \
                  print("\n".join(json.load(open(rtl))["files"] + sorted(glob.glob(f"{models}/*.sv")) \
                  + json.load(open(bench))["bench"]["files"]))' $(1) $(2) $(3) > $(4)

# Run the bench runs of the metal description from a file list: file list, work folder, options
metal_bench = env BENCH_SIMULATE="$(call simulate,$(1),almach_dpd_tb,$(CHECKS_THREADS)) {plusargs}" \
              python3 scripts/run_bench.py --name metal-bench --design $(METAL_DESIGN) --work $(2) $(3)

.PHONY: metal-bench metal-bench-selftest
metal-bench: $(METAL_DESIGN)
	@$(call checks_need,$@,$(and $(SIM_TOOL),$(if $(value simulate),set)),simulation)
	@mkdir -p $(METAL_BENCH_WORK)
	@$(call metal_file_list,$(METAL_DESIGN),$(METAL_SOURCES)/tb/models,$(METAL_DESIGN),$(METAL_BENCH_WORK)/files.f)
	@$(RUN_CHECK) metal-bench $(METAL_BENCH_WORK)/run.log $(call metal_bench,$(METAL_BENCH_WORK)/files.f,$(METAL_BENCH_WORK)/runs)

# Expect a register run to fail with the given texts: case, RTL's description, models, bench's description, texts
# Each text names one side of the change (the error answer, the revision in ID), so that both are seen to differ.
define metal_bench_case
mkdir -p $(METAL_BENCH_WORK)/$(1)
echo "metal-bench-selftest: $(1), the RTL of $(2) with the bench of $(4)"
$(call metal_file_list,$(2),$(3),$(4),$(METAL_BENCH_WORK)/$(1)/files.f)
$(RUN_CHECK) --expect-fail metal-bench $(METAL_BENCH_WORK)/$(1)/run.log \
    $(call metal_bench,$(METAL_BENCH_WORK)/$(1)/files.f,$(METAL_BENCH_WORK)/$(1)/runs,--test registers)
for text in $(5); do \
    grep -qF "$$text" $(METAL_BENCH_WORK)/$(1)/runs/*_registers.log \
        && echo "metal-bench-selftest: PASS, $(1) failed with \"$$text\"" \
        || { echo "metal-bench-selftest: FAIL, $(1) did not fail with \"$$text\""; exit 1; }; \
done
endef

METAL_UNPATCHED_RTL_TEXTS := "apb_pslverr 0, expected 1" "ID reads a1d50004,"
METAL_LOCKED_BENCH_TEXTS := "apb_pslverr 1, expected 0" "ID reads a1d50104,"

metal-bench-selftest: $(METAL_DESIGN)
	@$(call checks_need,$@,$(and $(SIM_TOOL),$(if $(value simulate),set)),simulation)
	@$(call metal_bench_case,unpatched_rtl,design.json,tb/models,$(METAL_DESIGN),$(METAL_UNPATCHED_RTL_TEXTS))
	@$(call metal_bench_case,locked_bench,$(METAL_DESIGN),$(METAL_SOURCES)/tb/models,design.json,$(METAL_LOCKED_BENCH_TEXTS))

# ==============================================================================
# Synthesis

# Reference netlist of the patched RTL for the equivalence check
# The patched files follow the synthesis settings on the command line and so replace their file list. The run
# record goes to the folder of this netlist, so the record of the flow's synthesis stays as it is.
METAL_SYNTH_DIR := $(FLOW_WORK)/metal_synth
METAL_RTL_FILES := $(addprefix $(METAL_SOURCES)/,$(RTL_FILES))
METAL_TIES = python3 scripts/check_revision_ties.py $(1) --libs "$(SYNTH_LIBS)" --expect $(2)
METAL_TIES_CASES := tests/cases/revision_ties

.PHONY: metal-synth metal-synth-selftest
metal-synth: $(METAL_SYNTH_DIR)/almach_dpd.v
	@$(RUN_CHECK) revision-ties $(METAL_SYNTH_DIR)/revision_ties.log $(call METAL_TIES,$<,1)

$(METAL_SYNTH_DIR)/almach_dpd.v: SYNTH_DIR := $(METAL_SYNTH_DIR)
$(METAL_SYNTH_DIR)/almach_dpd.v: $(METAL_DESIGN) tools/synth.tcl tools/tools.mk constraints/func.sdc constraints/common.sdc \
                                 | check-tools
	@mkdir -p $(METAL_SYNTH_DIR)
	@echo "metal-synth: $(words $(METAL_RTL_FILES)) RTL files from $(METAL_SOURCES), $(NUM_CORES) threads, log in $(METAL_SYNTH_DIR)/synth.log"
	@start=$$(date +%s); \
	$(SYNTH_SETTINGS) SYNTH_FILES="$(METAL_RTL_FILES)" SYNTH_NETLIST=$@.new SYNTH_REPORTS=$(METAL_SYNTH_DIR) \
	$(SYNTHESIZE) > $(METAL_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(METAL_SYNTH_DIR)/synth.log; exit 1; }; \
	echo "metal-synth: done in $$(( $$(date +%s) - start )) s"
	@grep -A12 "^cells " $(METAL_SYNTH_DIR)/synth.log | head -12
	@mv $@.new $@

# Expect the tie check to pass on the small netlist of revision 1, and to fail where bit 0 is not on its high tie
metal-synth-selftest:
	@$(RUN_CHECK) revision-ties $(METAL_WORK)/revision_ties/revision_1.log $(call METAL_TIES,$(METAL_TIES_CASES)/revision_1.v,1)
	@for netlist in low_tie open_bit; do \
	    $(RUN_CHECK) --expect-fail revision-ties $(METAL_WORK)/revision_ties/$$netlist.log \
	        $(call METAL_TIES,$(METAL_TIES_CASES)/$$netlist.v,1) || exit 1; \
	done
