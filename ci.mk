# ============================================================================
# ci.mk    Checks run on every landing
# ============================================================================

# Included by the Makefile. The function checks and the early constraint
# checks are the sign-off command's own; the rest are the project's.

SIGNOFF        ?= signoff
SIGNOFF_CORES  ?= 8
# extra options for the whole runs of 'make signoff', such as --record
SIGNOFF_ARGS   ?=
CI_DIR         := $(BUILD)/ci

.PHONY: ci-function ci-model ci-reset ci-early

# lock, design description, testbench, coverage and mutation check at the top, whose
# bench tests the chains where they stand; lock and design at the chain
ci-function:
	$(SIGNOFF) run signoff/flinders_otx.toml --only lock,design,bench,coverage,mutants \
	  -j $(SIGNOFF_CORES) --out $(CI_DIR)/flinders_otx.function
	$(SIGNOFF) run signoff/otx_chain.toml --only lock,design \
	  -j $(SIGNOFF_CORES) --out $(CI_DIR)/otx_chain.function

# reference model self-test
ci-model:
	$(MAKE) -f tests/model/model.mk model-test

# four-state reset simulation of the top RTL
ci-reset: check-reset

# constraints and taps: the chain on its globally placed layout, the top on
# its synthesized netlist, since CI places only the chain
ci-early: ci-flow synth-flinders_otx
	$(SIGNOFF) run signoff/otx_chain.toml --early $(CI_CHAIN_DEF) \
	  -j $(SIGNOFF_CORES) --out $(CI_DIR)/otx_chain.early
	$(SIGNOFF) run signoff/flinders_otx.toml --early $(BUILD)/flinders_otx/synth/flinders_otx.v \
	  -j $(SIGNOFF_CORES) --out $(CI_DIR)/flinders_otx.early

# ----------------------------------------------------------------------------
# Whole sign-off
# ----------------------------------------------------------------------------

# Every level from a clean checkout to GDS, then the sign-off command on the
# chain and on the top, then the project's own checks. Each step runs even
# when an earlier one fails, and the target fails if any did.

.PHONY: signoff
signoff: all bumps-flinders_otx
	status=0; \
	$(SIGNOFF) run signoff/otx_chain.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) || status=1; \
	$(SIGNOFF) run signoff/flinders_otx.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) checks clock-report-otx_chain clock-report-flinders_otx || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Further DRC draws
# ----------------------------------------------------------------------------

# The sign-off command checks a draw of a level's windows, and --seed draws
# others. Each seed below is one more draw on the routed level, and the
# windows that all draws together covered are counted at the end, the whole
# run's draw included. Run after 'make signoff'. The seeds are those of runs
# R10 and R12, and the top's 3 of R13; the chain's 25 and 26 first ran in R13.

DRC_SEEDS_otx_chain    ?= 2 3 4 5 6 7 8 9 10 11 12 13 14 21 22 23 24 25 26
DRC_SEEDS_flinders_otx ?= 2 3
DRC_DRAWS              := $(BUILD)/drc_draws
KLAYOUT_PYTHON         ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

define drc_draws
.PHONY: drc-draws-$(1)
drc-draws-$(1):
	status=0; \
	for seed in $$(DRC_SEEDS_$(1)); do \
	  $$(SIGNOFF) run signoff/$(1).toml --only drc --seed $$$$seed -j $$(SIGNOFF_CORES) \
	    --out $$(DRC_DRAWS)/$(1).seed$$$$seed || status=1; \
	done; \
	$$(KLAYOUT_PYTHON) scripts/drc_windows.py $$(BUILD)/signoff/$(1) \
	  $$(foreach seed,$$(DRC_SEEDS_$(1)),$$(DRC_DRAWS)/$(1).seed$$(seed)) || status=1; \
	exit $$$$status
endef
$(foreach level,$(LEVELS),$(eval $(call drc_draws,$(level))))
