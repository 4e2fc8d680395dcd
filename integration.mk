# Figures of the integration notes

INTEGRATION_WORK := $(BUILD)/integration
INTEGRATION_FIGURES := $(INTEGRATION_WORK)/figures.txt
INTEGRATION_THREADS := 4
INTEGRATION_CASES := tests/cases/integration

# Layouts and views of each revision
INTEGRATION_BASE_DB ?= $(RESULTS)/6_final.odb
INTEGRATION_BASE_VIEWS ?= $(VIEWS)
INTEGRATION_BASE_DEF ?= $(FLOW_WORK)/almach_dpd.final.def
INTEGRATION_ECO_DB ?= $(ECO_RESULTS)/6_final.odb
INTEGRATION_ECO_VIEWS ?= $(ECO_VIEWS)
INTEGRATION_ECO_DEF ?= $(FLOW_WORK)/almach_dpd_eco.final.def
INTEGRATION_METAL_DB ?= $(METAL_RESULTS)/6_final.odb
INTEGRATION_METAL_VIEWS ?= $(METAL_VIEWS)
INTEGRATION_METAL_DEF ?= $(FLOW_WORK)/almach_dpd_metal.final.def

# Time one revision at one corner: revision, database, parasitics, libraries, period, corner
# The kit's extraction rules hold one process corner, so the typical session reads the slow parasitics.
define integration_session
log=$(INTEGRATION_WORK)/$(1)_$(6).log; \
FIGURES_REVISION=$(1) FIGURES_CORNER=$(6) FIGURES_DB=$(2) FIGURES_SPEF=$(3) FIGURES_LIBS="$(4)" FIGURES_PERIOD=$(5) \
FIGURES_SDC=constraints/func.sdc $(OPENROAD_EXE) -no_init -threads $(INTEGRATION_THREADS) -exit scripts/integration_figures.tcl \
    > $$log 2>&1 || true; \
grep "^integration-figures:" $$log | tee -a $(INTEGRATION_FIGURES).new || true; \
grep -q "^integration-figures: $(1) $(6): PASS" $$log \
    || { echo "integration-figures: $(1) $(6): FAIL, the session ended without its figures, last lines of $$log:"; \
         tail -n 8 $$log | sed "s/^/    /"; exit 1; }
endef

# Count the pins, supplies and chains of one revision: revision, views, DEF
define integration_layout
log=$(INTEGRATION_WORK)/$(1)_layout.log; \
python3 scripts/integration_figures.py --label $(1) --lef $(2)/almach_dpd.lef --def $(3) --netlist $(2)/almach_dpd.v \
    > $$log 2>&1 || true; \
grep "^integration-figures:" $$log | tee -a $(INTEGRATION_FIGURES).new || true; \
grep -q "^integration-figures: $(1): PASS" $$log || { echo "integration-figures: $(1): FAIL, see $$log"; exit 1; }
endef

.PHONY: integration-figures integration-figures-selftest
integration-figures: | check-tools
	@mkdir -p $(INTEGRATION_WORK)
	@for file in $(INTEGRATION_BASE_DB) $(INTEGRATION_ECO_DB) $(INTEGRATION_METAL_DB) \
	             $(INTEGRATION_BASE_DEF) $(INTEGRATION_ECO_DEF) $(INTEGRATION_METAL_DEF) \
	             $(foreach views,$(INTEGRATION_BASE_VIEWS) $(INTEGRATION_ECO_VIEWS) $(INTEGRATION_METAL_VIEWS),$(foreach name,.lef .v _slow.spef _fast.spef,$(views)/almach_dpd$(name))); do \
	    test -f $$file || { echo "integration-figures: FAIL, $$file is missing; make final eco metal views views-eco views-metal builds it"; exit 1; }; \
	done
	@rm -f $(INTEGRATION_FIGURES).new
	@$(call integration_session,base,$(INTEGRATION_BASE_DB),$(INTEGRATION_BASE_VIEWS)/almach_dpd_slow.spef,$(call corner_libs,SS),,slow)
	@$(call integration_session,base,$(INTEGRATION_BASE_DB),$(INTEGRATION_BASE_VIEWS)/almach_dpd_fast.spef,$(call corner_libs,FF),,fast)
	@$(call integration_session,base,$(INTEGRATION_BASE_DB),$(INTEGRATION_BASE_VIEWS)/almach_dpd_slow.spef,$(call corner_libs,TT),,typical)
	@$(call integration_session,eco,$(INTEGRATION_ECO_DB),$(INTEGRATION_ECO_VIEWS)/almach_dpd_slow.spef,$(call corner_libs,SS),$(ECO_PERIOD),slow)
	@$(call integration_session,eco,$(INTEGRATION_ECO_DB),$(INTEGRATION_ECO_VIEWS)/almach_dpd_fast.spef,$(call corner_libs,FF),$(ECO_PERIOD),fast)
	@$(call integration_session,eco,$(INTEGRATION_ECO_DB),$(INTEGRATION_ECO_VIEWS)/almach_dpd_slow.spef,$(call corner_libs,TT),$(ECO_PERIOD),typical)
	@$(call integration_session,metal,$(INTEGRATION_METAL_DB),$(INTEGRATION_METAL_VIEWS)/almach_dpd_slow.spef,$(call corner_libs,SS),$(ECO_PERIOD),slow)
	@$(call integration_session,metal,$(INTEGRATION_METAL_DB),$(INTEGRATION_METAL_VIEWS)/almach_dpd_fast.spef,$(call corner_libs,FF),$(ECO_PERIOD),fast)
	@$(call integration_session,metal,$(INTEGRATION_METAL_DB),$(INTEGRATION_METAL_VIEWS)/almach_dpd_slow.spef,$(call corner_libs,TT),$(ECO_PERIOD),typical)
	@$(call integration_layout,base,$(INTEGRATION_BASE_VIEWS),$(INTEGRATION_BASE_DEF))
	@$(call integration_layout,eco,$(INTEGRATION_ECO_VIEWS),$(INTEGRATION_ECO_DEF))
	@$(call integration_layout,metal,$(INTEGRATION_METAL_VIEWS),$(INTEGRATION_METAL_DEF))
	@mv $(INTEGRATION_FIGURES).new $(INTEGRATION_FIGURES)
	@echo "integration-figures: PASS, figures in $(INTEGRATION_FIGURES)"

# Expect the figures to pass the small case and to fail where the DEF moves a pin off the abstract's layer
integration-figures-selftest:
	@mkdir -p $(INTEGRATION_WORK)/selftest
	@python3 scripts/integration_figures.py --label small --lef $(INTEGRATION_CASES)/small.lef \
	    --def $(INTEGRATION_CASES)/small.def --netlist tests/cases/scan_shift/small_chains.v \
	    > $(INTEGRATION_WORK)/selftest/small.log 2>&1 \
	    || { echo "$@: FAIL, the small case failed, see $(INTEGRATION_WORK)/selftest/small.log"; exit 1; }
	@echo "$@: PASS, the small case passes"
	@log=$(INTEGRATION_WORK)/selftest/moved_pin.log; \
	if python3 scripts/integration_figures.py --label small --lef $(INTEGRATION_CASES)/small.lef \
	       --def $(INTEGRATION_CASES)/moved_pin.def > $$log 2>&1; then \
	    echo "$@: FAIL, the figures passed a DEF whose pin is off the abstract's layer"; exit 1; \
	elif grep -q "pin scan_out\[1\] is M5 .* M6 " $$log && grep -q "^integration-figures: small: FAIL, 1 fault$$" $$log; then \
	    echo "$@: PASS, the moved pin fails the figures"; \
	else \
	    echo "$@: FAIL, the figures stopped without naming the moved pin, see $$log"; exit 1; \
	fi
