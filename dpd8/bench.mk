# Eight-lane derivative: bench

DPD8_DESIGN := designs/almach_dpd8.json
DPD8_LIMITS := signoff/almach_dpd8.limits.toml
DPD8_BENCH_SOURCE := build/dpd8/bench/almach_dpd_tb.sv
DPD8_BENCH_WORK := build/dpd8/bench_runs
DPD8_BENCH_THREADS := 2
DPD8_BENCH_JOBS := 3
DPD8_BENCH_CASES := $(wildcard tests/cases/dpd8/*.patch)

# List the derivative's sources from its description, cell and SRAM models between RTL and bench
dpd8_sources = python3 -c 'import json; design = json.load(open("$(DPD8_DESIGN)")); print("\n".join(design["files"]))'; \
               ls tb/models/*.sv; \
               python3 -c 'import json; design = json.load(open("$(DPD8_DESIGN)")); print("\n".join(design["bench"]["files"]))'

# ==============================================================================
# Bench source

# Generate the derivative's bench from the locked bench
# The generated file is never edited or committed. It differs from the locked bench in the lane count and the module
# under test alone.
.PHONY: dpd8-bench-source
dpd8-bench-source: $(DPD8_BENCH_SOURCE)

$(DPD8_BENCH_SOURCE): tb/almach_dpd_tb.sv scripts/dpd8_bench_source.sh
	@scripts/dpd8_bench_source.sh $< $@

# ==============================================================================
# Bench runs

# Run every bench run of the description and judge the figures by the locked goals: file list, work folder
dpd8_bench_check = env BENCH_SIMULATE="$(call simulate,$(1),almach_dpd_tb,$(DPD8_BENCH_THREADS)) {plusargs}" \
                   python3 scripts/dpd8_bench.py --name dpd8-bench --design $(DPD8_DESIGN) --limits $(DPD8_LIMITS) \
                   --lanes 8 --jobs $(DPD8_BENCH_JOBS) --work $(2)

.PHONY: dpd8-bench selftest-dpd8-bench
dpd8-bench: $(DPD8_BENCH_SOURCE)
	@$(call checks_need,$@,$(and $(SIM_TOOL),$(if $(value simulate),set)),simulation)
	@mkdir -p $(DPD8_BENCH_WORK)
	@{ $(dpd8_sources); } > $(DPD8_BENCH_WORK)/files.f
	@$(RUN_CHECK) dpd8-bench $(DPD8_BENCH_WORK)/run.log $(call dpd8_bench_check,$(DPD8_BENCH_WORK)/files.f,$(DPD8_BENCH_WORK))

# Spoil a copy of the RTL or of the locked bench and expect the generation or the runs to fail
# Each case names on its first line, after "expect:", the text that its failure must print, which begins with the
# name of the check that must fail.
selftest-dpd8-bench:
	@$(call checks_need,$@,$(and $(SIM_TOOL),$(if $(value simulate),set)),simulation)
	@test -n "$(DPD8_BENCH_CASES)" || { echo "$@: FAIL, no cases in tests/cases/dpd8"; exit 1; }
	@for patch in $(DPD8_BENCH_CASES); do \
	    copy=$(DPD8_BENCH_WORK)/selftest/$$(basename $$patch .patch); \
	    expect=$$(sed -n '1s/^expect: //p' $$patch); \
	    check=$${expect%%:*}; \
	    rm -rf $$copy; \
	    mkdir -p $$copy; \
	    cp -r rtl tb model $$copy/; \
	    echo "$@: applying $$patch to a copy of the RTL and the bench in $$copy"; \
	    patch -s -p1 -d $$copy --no-backup-if-mismatch < $$patch || { echo "$@: FAIL, $$patch does not apply"; exit 1; }; \
	    case $$check in \
	    dpd8-bench-source) \
	        log=$$copy/source.log; \
	        $(RUN_CHECK) --expect-fail dpd8-bench-source $$log \
	            scripts/dpd8_bench_source.sh $$copy/tb/almach_dpd_tb.sv $$copy/$(DPD8_BENCH_SOURCE) || exit 1;; \
	    dpd8-bench) \
	        log=$$copy/run.log; \
	        scripts/dpd8_bench_source.sh $$copy/tb/almach_dpd_tb.sv $$copy/$(DPD8_BENCH_SOURCE) || exit 1; \
	        { $(dpd8_sources); } | sed "s|^|$$copy/|" > $$copy/files.f; \
	        $(RUN_CHECK) --expect-fail dpd8-bench $$log $(call dpd8_bench_check,$$copy/files.f,$$copy/runs) || exit 1;; \
	    *) \
	        echo "$@: FAIL, $$patch names no failure of dpd8-bench or dpd8-bench-source on its first line"; exit 1;; \
	    esac; \
	    grep -qF "$$expect" $$log \
	        && echo "$@: PASS, $$(basename $$patch) failed with \"$$expect\"" \
	        || { echo "$@: FAIL, $$(basename $$patch) did not fail with \"$$expect\""; exit 1; }; \
	done

# ==============================================================================
# Reset from an unknown start

DPD8_RESET_X_WORK := build/dpd8/reset_x
DPD8_RESET_X_TILES := tests/reset_x/dpd8_reset_x_tb.sv
DPD8_RESET_X_CASES := $(wildcard tests/cases/reset_x/*.patch tests/cases/dpd8_reset_x/*.patch)

# Copy the base's reset check around the derivative: base check, copy
# The copy runs at the derivative's clock and prints its own check name.
dpd8_reset_x_bench = \
    mkdir -p $(dir $(2)); \
    sed -e 's/^  almach_dpd dut ($$/  almach_dpd8 dut (/' \
        -e 's/^\(  localparam real CLK_PERIOD_NS = \)0\.869565;$$/\10.833333;/' \
        -e 's/"reset-x: /"dpd8-reset-x: /g' $(1) > $(2); \
    test "$$(grep -c -e '^  almach_dpd8 dut ($$' -e '^  localparam real CLK_PERIOD_NS = 0.833333;$$' $(2))" = 2 \
        || { echo "dpd8-reset-x: FAIL, $(1) does not hold the module and clock lines to change"; exit 1; }

.PHONY: dpd8-reset-x selftest-dpd8-reset-x
dpd8-reset-x:
	@$(call checks_need,$@,$(and $(SIM_TOOL),$(if $(value simulate),set)),simulation)
	@$(call dpd8_reset_x_bench,$(RESET_X_BENCH),$(DPD8_RESET_X_WORK)/reset_x_tb.sv)
	@{ $(dpd8_sources); } | grep '^rtl/\|^tb/models/' > $(DPD8_RESET_X_WORK)/files.f
	@echo $(DPD8_RESET_X_WORK)/reset_x_tb.sv $(DPD8_RESET_X_TILES) | tr ' ' '\n' >> $(DPD8_RESET_X_WORK)/files.f
	@$(RUN_CHECK) dpd8-reset-x $(DPD8_RESET_X_WORK)/run.log \
	    $(call simulate,$(DPD8_RESET_X_WORK)/files.f,dpd8_reset_x_tb,$(DPD8_BENCH_THREADS))

# Spoil a reset in a copy of the RTL and expect the check to fail
selftest-dpd8-reset-x:
	@$(call checks_need,$@,$(and $(SIM_TOOL),$(if $(value simulate),set)),simulation)
	@test -n "$(DPD8_RESET_X_CASES)" || { echo "$@: FAIL, no cases in tests/cases/reset_x or tests/cases/dpd8_reset_x"; exit 1; }
	@for patch in $(DPD8_RESET_X_CASES); do \
	    copy=$(DPD8_RESET_X_WORK)/selftest/$$(basename $$patch .patch); \
	    rm -rf $$copy; \
	    mkdir -p $$copy; \
	    cp -r rtl $$copy/; \
	    echo "$@: applying $$patch to a copy of the RTL in $$copy"; \
	    patch -s -p1 -d $$copy --no-backup-if-mismatch < $$patch || { echo "$@: FAIL, $$patch does not apply"; exit 1; }; \
	    $(call dpd8_reset_x_bench,$(RESET_X_BENCH),$$copy/reset_x_tb.sv); \
	    { { $(dpd8_sources); } | grep '^rtl/' | sed "s|^|$$copy/|"; ls tb/models/*.sv; echo $$copy/reset_x_tb.sv; \
	      echo $(DPD8_RESET_X_TILES); } > $$copy/files.f; \
	    $(RUN_CHECK) --expect-fail dpd8-reset-x $$copy/run.log \
	        $(call simulate,$$copy/files.f,dpd8_reset_x_tb,$(DPD8_BENCH_THREADS)) || exit 1; \
	done
