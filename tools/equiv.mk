# Equivalence of the latest layout with the RTL

EQUIV_WORK := build/equiv
EQUIV_THREADS := 4
EQUIV_COMMIT ?= HEAD
EQUIV_CASES := $(wildcard tests/cases/equiv/*.recipe)

# Settings of the synthesis rule
# The check synthesizes the RTL again with these, and needs the same netlist as the flow byte for byte.
EQUIV_ENV = EQUIV_WORK=$(EQUIV_WORK) EQUIV_RESULTS=$(RESULTS) EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_COMMIT=$(EQUIV_COMMIT) \
            EQUIV_SYNTH_RECORD=$(SYNTH_DIR)/synth.run.json \
            EQUIV_LIBS="$(SYNTH_LIBS)" EQUIV_CASES="$(EQUIV_CASES)" \
            SYNTH_SDC=constraints/func.sdc SYNTH_LEFS="$(SYNTH_LEFS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
            SYNTH_CLOCK_GATE=$(SYNTH_CLOCK_GATE) SYNTH_CLOCK_GATE_MIN_BITS=$(SYNTH_CLOCK_GATE_MIN_BITS)

.PHONY: equiv equiv-selftest equiv-eco equiv-metal

# Prove the latest layout equal to the RTL of HEAD
equiv:
	@$(EQUIV_ENV) tools/eqcheck/equiv.sh prepare
	@$(EQUIV_ENV) tools/eqcheck/equiv.sh prove

# Expect the check to prove a difference on each bad copy of the netlist
equiv-selftest:
	@$(EQUIV_ENV) tools/eqcheck/equiv.sh prepare
	@$(EQUIV_ENV) tools/eqcheck/equiv.sh selftest

# Prove the ECO database equal to the RTL of HEAD
equiv-eco: $(ECO_RESULTS)/6_final.odb
	@$(EQUIV_ENV) EQUIV_WORK=build/equiv_eco EQUIV_LAYOUT=$< tools/eqcheck/equiv.sh prepare
	@$(EQUIV_ENV) EQUIV_WORK=build/equiv_eco EQUIV_LAYOUT=$< tools/eqcheck/equiv.sh prove

# Prove the metal revision equal to the patched RTL
# The reference and the hints come from the patched RTL, whose synthesis must give the netlist that the sign-off
# compares with.
equiv-metal: $(METAL_RESULTS)/6_final.odb $(METAL_SYNTH_DIR)/almach_dpd.v
	@$(EQUIV_ENV) EQUIV_WORK=build/equiv_metal EQUIV_LAYOUT=$< EQUIV_REFERENCE_DIR=$(METAL_SOURCES) \
	    EQUIV_SYNTHESIZED=$(METAL_SYNTH_DIR)/almach_dpd.v tools/eqcheck/equiv.sh prepare
	@$(EQUIV_ENV) EQUIV_WORK=build/equiv_metal EQUIV_LAYOUT=$< tools/eqcheck/equiv.sh prove
