# Reference model targets

MODEL_DIR ?= model
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 2
MODEL_VERILATOR ?= verilator
MODEL_VERILATOR_FLAGS ?= --binary --timing -Wno-fatal --unroll-count 1 --build-jobs $(MODEL_THREADS)

.PHONY: model-selftest model-converge

# Build and run the self-test
$(MODEL_BUILD)/selftest/Vdpd_model_selftest: $(MODEL_DIR)/dpd_model_pkg.sv $(MODEL_DIR)/dpd_model_selftest.sv
	@echo "model: building the self-test in $(MODEL_BUILD)/selftest"
	mkdir -p $(MODEL_BUILD)/selftest
	$(MODEL_VERILATOR) $(MODEL_VERILATOR_FLAGS) --Mdir $(MODEL_BUILD)/selftest --top-module dpd_model_selftest $^

model-selftest: $(MODEL_BUILD)/selftest/Vdpd_model_selftest
	@echo "model: running the self-test"
	$<

# Build and run the convergence run
$(MODEL_BUILD)/converge/Vdpd_converge: $(MODEL_DIR)/dpd_model_pkg.sv $(MODEL_DIR)/dpd_converge.sv
	@echo "model: building the convergence run in $(MODEL_BUILD)/converge"
	mkdir -p $(MODEL_BUILD)/converge
	$(MODEL_VERILATOR) $(MODEL_VERILATOR_FLAGS) --Mdir $(MODEL_BUILD)/converge --top-module dpd_converge $^

model-converge: $(MODEL_BUILD)/converge/Vdpd_converge
	@echo "model: running the convergence run"
	$< | tee $(MODEL_BUILD)/converge/run.log
	grep -qx "CONVERGE PASS" $(MODEL_BUILD)/converge/run.log
