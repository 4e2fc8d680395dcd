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
	$(MAKE) --no-print-directory signoff-dpd8

# Whole sign-off of the eight-lane derivative: the tile, then the top on the routed tile's views, then flat timing
# and the derivative's own checks
SIGNOFF_DPD8_LANE_CONFIG := signoff/almach_dpd8_lane.toml
SIGNOFF_DPD8_CONFIG := signoff/almach_dpd8.toml
.PHONY: signoff-dpd8
signoff-dpd8: dpd8-bench-source tile-final tile-views handoff-tile
	signoff run $(SIGNOFF_DPD8_LANE_CONFIG) $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory top8-final handoff-top
	signoff run $(SIGNOFF_DPD8_CONFIG) $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory selftest-dpd8-flat-timing dpd8-checks dpd8-bench dpd8-reset-x dpd8-flow-slack \
	    check-handoff-dpd8 selftest-handoff-dpd8

# Negative slack of the derivative's routed levels, unless listed as pending
DPD8_TILE_ROUTE_REPORTS = $(foreach corner,slow fast shift_slow shift_fast,$(TILE_REPORTS)/route_$(corner).txt)
DPD8_TOP_ROUTE_REPORTS = $(foreach corner,slow fast shift_slow shift_fast,$(TOP8_REPORTS)/route_$(corner).txt)
DPD8_TOP_FLOW_SLACK_KEY ?= dpd8-top-flow-slack
.PHONY: dpd8-flow-slack
dpd8-flow-slack:
	python3 scripts/check_flow_slack.py --key dpd8-tile-flow-slack signoff/pending $(DPD8_TILE_ROUTE_REPORTS)
	python3 scripts/check_flow_slack.py --key $(DPD8_TOP_FLOW_SLACK_KEY) signoff/pending $(DPD8_TOP_ROUTE_REPORTS)

# Eight-lane derivative in CI
# The top is laid out on the tile's early abstract, in a folder of its own, while the tile routes. Each level runs
# on its own 4 threads beside the four-lane steps. The tile's views are then written, so that the top's early
# sign-off can read them.
DPD8_CI_TOP := TOP8_VIEWS=build/dpd8/tile/abstract TOP8_WORK=build/dpd8/top_abstract
DPD8_CI_TOP_RESULTS := build/dpd8/top_abstract/results/asap7/almach_dpd8/base
.PHONY: ci-dpd8-signoff-bench ci-dpd8-layout ci-dpd8-views ci-dpd8-early ci-dpd8-flow-slack ci-dpd8-equiv ci-dpd8-floorplan \
        ci-dpd8-scan-shift ci-dpd8-selftests
ci-dpd8-signoff-bench: dpd8-bench-source
	signoff run $(SIGNOFF_DPD8_LANE_CONFIG) --only lock,design,bench
	signoff run $(SIGNOFF_DPD8_CONFIG) --only lock,design,bench

# The two layouts run as two makes side by side, since a parallel make would also run the flow's own steps of one
# stage side by side.
ci-dpd8-layout:
	$(MAKE) --no-print-directory tile-abstract
	$(MAKE) --no-print-directory tile-route & tile=$$!; \
	$(MAKE) --no-print-directory top8-route $(DPD8_CI_TOP) & top=$$!; \
	wait $$tile; tile_status=$$?; wait $$top; top_status=$$?; \
	echo "ci-dpd8-layout: tile $$tile_status, top $$top_status"; \
	[ $$tile_status -eq 0 ] && [ $$top_status -eq 0 ]

# The tile's hand-off views are written here too, since the top's sign-off configuration takes the tile's abstract
# from them for the early sign-off
ci-dpd8-views:
	$(MAKE) --no-print-directory tile-final tile-views handoff-tile

ci-dpd8-early:
	$(MAKE) --no-print-directory tile-early
	signoff run $(SIGNOFF_DPD8_LANE_CONFIG) --early build/dpd8/tile/almach_dpd8_lane.placed.def
	$(MAKE) --no-print-directory top8-early $(DPD8_CI_TOP)
	signoff run $(SIGNOFF_DPD8_CONFIG) --early build/dpd8/top_abstract/almach_dpd8.placed.def

# CI's top stands on the early abstract, whose timing model comes from the tile's port budgets, so its flow slack is
# held under a key of its own and the routed top's under dpd8-top-flow-slack.
ci-dpd8-flow-slack:
	$(MAKE) --no-print-directory dpd8-flow-slack TOP8_WORK=build/dpd8/top_abstract \
	    DPD8_TOP_FLOW_SLACK_KEY=dpd8-abstract-top-flow-slack

ci-dpd8-equiv:
	$(MAKE) --no-print-directory dpd8-equiv-lane
	$(MAKE) --no-print-directory dpd8-equiv-top $(DPD8_CI_TOP) DPD8_TILE_VIEWS=build/dpd8/tile/abstract \
	    DPD8_TOP_RESULTS=$(DPD8_CI_TOP_RESULTS) DPD8_EQUIV_TOP_LAYOUT=$(DPD8_CI_TOP_RESULTS)/5_route.odb

ci-dpd8-floorplan:
	$(MAKE) --no-print-directory dpd8-check-floorplan DPD8_LANE_DEF=build/dpd8/tile/almach_dpd8_lane.final.def \
	    DPD8_TOP_DEF=build/dpd8/top_abstract/almach_dpd8.route.def DPD8_TILE_VIEWS=build/dpd8/tile/abstract

# Write the routed top's netlist for the shift simulation, since CI's top stops after detailed routing
ci-dpd8-scan-shift:
	NETLIST_LAYOUT=$(DPD8_CI_TOP_RESULTS)/5_route.odb NETLIST_OUTPUT=$(DPD8_CI_TOP_RESULTS)/5_route.v \
	    $(OPENROAD_EXE) -no_init -exit scripts/write_netlist.tcl
	$(MAKE) --no-print-directory dpd8-scan-shift DPD8_SCAN_TOP_NETLIST=$(DPD8_CI_TOP_RESULTS)/5_route.v

# The flat timing's selftest spoils the sign-off's parasitics, so it runs in make signoff, not here.
ci-dpd8-selftests:
	$(MAKE) --no-print-directory selftest-dpd8-equiv selftest-dpd8-floorplan selftest-dpd8-scan-shift selftest-dpd8-ir-sum \
	    $(DPD8_CI_TOP) DPD8_TILE_VIEWS=build/dpd8/tile/abstract \
	    DPD8_TOP_RESULTS=$(DPD8_CI_TOP_RESULTS) DPD8_EQUIV_TOP_LAYOUT=$(DPD8_CI_TOP_RESULTS)/5_route.odb \
	    DPD8_SCAN_TOP_NETLIST=$(DPD8_CI_TOP_RESULTS)/5_route.v

DPD8_CI_STEPS := dpd8-bench-signoff:ci-dpd8-signoff-bench dpd8-bench-selftest:selftest-dpd8-bench \
                 dpd8-reset-x:dpd8-reset-x dpd8-reset-x-selftest:selftest-dpd8-reset-x dpd8-layout:ci-dpd8-layout \
                 dpd8-views:ci-dpd8-views dpd8-abstract-selftest:tile-selftest-abstract dpd8-early:ci-dpd8-early \
                 dpd8-flow-slack:ci-dpd8-flow-slack dpd8-equiv:ci-dpd8-equiv dpd8-floorplan:ci-dpd8-floorplan \
                 dpd8-scan-shift:ci-dpd8-scan-shift dpd8-selftests:ci-dpd8-selftests dpd8-handoff:ci-dpd8-handoff

# Separators for the step lists
comma := ,
empty :=
space := $(empty) $(empty)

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
	scripts/run_step_groups.sh "four-lane=$(subst $(space),$(comma),$(strip $(CI_STEPS)))" \
	    "eight-lane=$(subst $(space),$(comma),$(strip $(DPD8_CI_STEPS)))"
