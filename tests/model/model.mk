# ============================================================================
# model.mk    Reference model self-test and timing tables
# ============================================================================

include tools/tools.mk

PYTHON        ?= python3
VERILATOR     ?= verilator
MODEL_BUILD   := build/model
MODEL_SOURCES := model/otx_model_pkg.sv tests/model/otx_model_test.sv
MODEL_TOP     := otx_model_test

.PHONY: model-test model-timing model-speed model-mutant model-all

model-all: model-test model-mutant model-timing model-speed

# ============================================================================
# Self-test in the four-state simulator
# ============================================================================

model-test:
	mkdir -p $(MODEL_BUILD)
	if ! $(SIM) $(MODEL_SOURCES) --top $(MODEL_TOP) --seed 1 > $(MODEL_BUILD)/model_test.log 2>&1; then \
	  cat $(MODEL_BUILD)/model_test.log; exit 1; fi
	tail -n 14 $(MODEL_BUILD)/model_test.log
	grep -q '^MODEL TEST PASS' $(MODEL_BUILD)/model_test.log

# The self-test must fail on a copy whose twiddle rounding truncates.
model-mutant:
	mkdir -p $(MODEL_BUILD)/mutant
	sed 's/rounding = 1 << (word_length - 1);/rounding = 0;/' model/otx_model_pkg.sv > $(MODEL_BUILD)/mutant/otx_model_pkg.sv
	! cmp -s model/otx_model_pkg.sv $(MODEL_BUILD)/mutant/otx_model_pkg.sv
	! $(SIM) $(MODEL_BUILD)/mutant/otx_model_pkg.sv tests/model/otx_model_test.sv --top $(MODEL_TOP) --seed 1 \
	  > $(MODEL_BUILD)/mutant/model_test.log 2>&1
	grep '^FAIL' $(MODEL_BUILD)/mutant/model_test.log
	grep -q 'MODEL TEST FAIL' $(MODEL_BUILD)/mutant/model_test.log

# ============================================================================
# Timing derivation
# ============================================================================

model-timing:
	mkdir -p $(MODEL_BUILD)
	if ! $(PYTHON) model/otx_timing.py > $(MODEL_BUILD)/timing.txt; then \
	  cat $(MODEL_BUILD)/timing.txt; exit 1; fi
	cat $(MODEL_BUILD)/timing.txt

# ============================================================================
# Runtime in Verilator, 200 symbols of four chains
# ============================================================================

model-speed:
	mkdir -p $(MODEL_BUILD)/verilator
	$(VERILATOR) --binary --timing -j 4 --top-module $(MODEL_TOP) -Wno-fatal -Mdir $(MODEL_BUILD)/verilator \
	  $(MODEL_SOURCES) > $(MODEL_BUILD)/verilator/build.log 2>&1
	$(MODEL_BUILD)/verilator/V$(MODEL_TOP) > $(MODEL_BUILD)/verilator/model_test.log
	grep -q '^MODEL TEST PASS' $(MODEL_BUILD)/verilator/model_test.log
	start=$$(date +%s%N); \
	  $(MODEL_BUILD)/verilator/V$(MODEL_TOP) +symbols=200 > $(MODEL_BUILD)/verilator/workload.log; \
	  end=$$(date +%s%N); \
	  echo "runtime $$(( (end - start) / 200000 )) us per symbol of four chains" | tee $(MODEL_BUILD)/speed.txt
