# Verification and sign-off targets

SIGNOFF_CONFIG := signoff/almach_dpd.toml
SIGNOFF_OUT := build/signoff

.PHONY: bench early-signoff signoff-full ci

# Bench, mutants and the lock in the sign-off command
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

bench-mutants:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants

# Constraints and taps of the placed layout
early-signoff: $(FLOW_WORK)/almach_dpd.placed.def
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_WORK)/almach_dpd.placed.def

# Test command of the README
CI_STEPS := model:model-selftest bench:bench-mutants synth:synth place:place \
            floorplan-check:check-floorplan floorplan-selftest:check-floorplan-selftest early:early-signoff

ci:
	scripts/run_steps.sh $(CI_STEPS)
