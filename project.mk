# Verification and sign-off targets

SIGNOFF_CONFIG := signoff/almach_dpd.toml
FLOW_REPORTS := $(REPORTS)

.PHONY: bench bench-mutants bench-ci early-signoff signoff-full check-flow-slack selftest-flow-slack ci signoff

# Bench, mutants and the lock in the sign-off command
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

bench-mutants:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants

# Coverage joins from RTL freeze on
bench-ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage

# Constraints and taps of the placed layout
early-signoff: $(FLOW_WORK)/almach_dpd.placed.def
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_WORK)/almach_dpd.placed.def

# Negative slack of the routed base, unless listed as pending
ROUTE_REPORTS := $(foreach corner,slow fast shift_slow shift_fast,$(FLOW_REPORTS)/route_$(corner).txt)

check-flow-slack: $(FLOW_REPORTS)/route_fast.txt
	python3 scripts/check_flow_slack.py signoff/pending $(ROUTE_REPORTS)

selftest-flow-slack:
	@if python3 scripts/check_flow_slack.py /dev/null tests/cases/flow_slack/negative_setup.txt; then \
	    echo "selftest-flow-slack: FAIL, the gate passed a negative slack"; exit 1; \
	else echo "selftest-flow-slack: PASS, the gate failed on a negative slack"; fi

# Whole sign-off of the base, the ECO and the metal revision, with the project's own checks
# SIGNOFF_FLAGS=--record writes the runs' figures to runs/signoff.csv. The views are built first, because the
# sign-off compares the committed ones with them.
SIGNOFF_FLAGS ?=
SIGNOFF_ECO_CONFIG := signoff/almach_dpd_eco.toml
SIGNOFF_METAL_CONFIG := signoff/almach_dpd_metal.toml
signoff: final eco metal views views-eco views-metal $(ECO_DESIGN) $(METAL_DESIGN) metal-synth
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS)
	signoff run $(SIGNOFF_ECO_CONFIG) $(SIGNOFF_FLAGS)
	signoff run $(SIGNOFF_METAL_CONFIG) $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory project-checks check-flow-slack equiv check-eco check-eco-exception check-frozen-grid equiv-eco \
	    check-clock-tree-eco bench-lanes8 check-views check-views-eco check-eco-metal equiv-metal check-views-metal metal-bench

# Test command of the README
CI_STEPS := model:model-selftest bench:bench-ci route:route floorplan-check:check-floorplan \
            floorplan-selftest:check-floorplan-selftest flow-slack:check-flow-slack \
            flow-slack-selftest:selftest-flow-slack equiv:equiv early:early-signoff \
            vt-mix:check-vt-mix scan-shift:check-scan-shift clock-tree:check-clock-tree \
            lanes:check-lanes lanes8:bench-lanes8 lanes8-selftest:selftest-bench-lanes8 reset-x:check-reset-x \
            eco:eco eco-check:check-eco eco-selftest:check-eco-selftest eco-equiv:equiv-eco \
            eco-exception:check-eco-exception eco-exception-selftest:check-eco-exception-selftest \
            frozen-grid:check-frozen-grid frozen-grid-selftest:check-frozen-grid-selftest \
            views:views views-eco:views-eco views-check:check-views views-eco-check:check-views-eco \
            views-selftest:selftest-check-views \
            metal:metal metal-check:check-eco-metal metal-equiv:equiv-metal metal-bench-selftest:metal-bench-selftest \
            metal-synth-selftest:metal-synth-selftest spare-map-selftest:selftest-spare-map \
            integration-selftest:integration-figures-selftest \
            unit-selftest:selftest-unit-table layout-selftest:selftest-layout-table power-selftest:power-table-selftest

ci:
	scripts/run_steps.sh $(CI_STEPS)
