# ============================================================================
# skew.mk    Flat clock skew report of both levels
# ============================================================================

# The top's routed netlist with each chain's routed netlist and parasitics in
# its four places, clocks propagated, one corner to a timer session. The
# build is a variable, so the report can be made again on any routed build:
#   make skew-report SKEW_BUILD=/path/to/build
#   make skew-doc SKEW_NOTE='the routed build of run N'
# skew-doc fills the tables of doc/skew_report.rst from the last report.

.PHONY: skew-inputs skew-report skew-doc skew-report-demo

SKEW_BUILD     ?= $(BUILD)
SKEW_DIR       ?= $(BUILD)/skew
SKEW_NOTE      ?=
SKEW_SECONDS   ?= 900
PYTHON         ?= python3
SKEW_CORNERS   := slow fast

SKEW_LIMIT_PS         ?= 100
SKEW_PIN_LIMIT_PS     ?= 595
SKEW_DIVIDER_LIMIT_PS ?= 714

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

SKEW_CHAINS        := 0 1 2 3
SKEW_CHAIN_RESULTS := $(SKEW_BUILD)/otx_chain/orfs/results/asap7/otx_chain/base
SKEW_TOP_RESULTS   := $(SKEW_BUILD)/flinders_otx/orfs/results/asap7/flinders_otx/base
SKEW_NETLISTS      := $(SKEW_CHAIN_RESULTS)/6_final.v $(SKEW_TOP_RESULTS)/6_final.v
SKEW_TOP_SPEF      := $(SKEW_BUILD)/flinders_otx/flinders_otx.spef
SKEW_CHAIN_SPEF    := $(SKEW_BUILD)/otx_chain/otx_chain.spef
SKEW_SPEF          := - $(SKEW_TOP_SPEF) \
                      $(foreach chain,$(SKEW_CHAINS),u_chain$(chain) $(SKEW_CHAIN_SPEF))
SKEW_SDC           ?= constraints/flinders_otx.flat.sdc

# the commit of the script and constraints, marked + when they differ from it
SKEW_COMMIT         = $(shell git rev-parse --short HEAD)$(shell git diff --quiet HEAD -- \
                        scripts/skew_report.tcl scripts/skew.mk constraints || echo +)

# the memories have a typical view only, which serves both corners
SKEW_MEMORIES      := $(sort $(MACROS_otx_chain) $(MACROS_flinders_otx))
SKEW_LIBS_slow     := $(CELL_LIBS_slow) $(foreach macro,$(SKEW_MEMORIES),$(KIT_LIB_DIR)/$(macro).lib)
SKEW_LIBS_fast     := $(CELL_LIBS_fast) $(foreach macro,$(SKEW_MEMORIES),$(KIT_LIB_DIR)/$(macro).lib)

# ----------------------------------------------------------------------------
# Domains and groups
# ----------------------------------------------------------------------------

SKEW_DOMAINS   := top_sym sym - pin; top_half half - divider; top_quarter quarter - divider; \
                  top_fabric fabric - pin; \
                  $(foreach chain,$(SKEW_CHAINS),chain$(chain)_sym sym u_chain$(chain) pin; \
                    chain$(chain)_half half_chain$(chain) u_chain$(chain) divider;)

SKEW_GROUPS    := top_sym_half top_sym top_half both; top_sym_quarter top_sym top_quarter both; \
                  top_half_quarter top_half top_quarter both; \
                  strobe_quarter_sym top_quarter top_sym forward ^u_clocks/strobe; \
                  $(foreach chain,$(SKEW_CHAINS),chain$(chain)_sym_half chain$(chain)_sym chain$(chain)_half both; \
                    top_half_chain$(chain) top_half chain$(chain)_half forward; \
                    chain$(chain)_half_top chain$(chain)_half top_half forward; \
                    top_sym_chain$(chain) top_sym chain$(chain)_sym forward;)

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# $(call skew_run,CORNER,SKEW LIMIT,OUT,RUN_CHECK OPTIONS)
skew_run = SKEW_CORNER=$(1) SKEW_BUILD_DIR=$(abspath $(SKEW_BUILD)) SKEW_COMMIT='$(SKEW_COMMIT)' \
  SKEW_LIBS='$(SKEW_LIBS_$(1))' SKEW_NETLISTS='$(SKEW_NETLISTS)' SKEW_TOP=flinders_otx \
  SKEW_SPEF='$(SKEW_SPEF)' SKEW_SDC='$(SKEW_SDC)' \
  SKEW_BLOCKS='$(foreach chain,$(SKEW_CHAINS),u_chain$(chain))' SKEW_EXCLUDE='_divider/' \
  SKEW_MEMORY_CELLS='$(SKEW_MEMORIES)' SKEW_DOMAINS='$(SKEW_DOMAINS)' SKEW_GROUPS='$(SKEW_GROUPS)' \
  SKEW_LIMIT_PS=$(2) SKEW_PIN_LIMIT_PS=$(SKEW_PIN_LIMIT_PS) SKEW_DIVIDER_LIMIT_PS=$(SKEW_DIVIDER_LIMIT_PS) \
  SKEW_OUT=$(3) scripts/run_check.sh $(4) skew_report $(3).log $(SKEW_SECONDS) \
  $(call pnr_batch,scripts/skew_report.tcl)

skew-inputs:
	@for file in $(SKEW_NETLISTS) $(SKEW_TOP_SPEF) $(SKEW_CHAIN_SPEF); do \
	  test -s $$file || { echo "FAIL skew_report: $$file is missing"; exit 1; }; \
	done

# Both corners run one after the other, and each reports even when the
# other failed.
skew-report: skew-inputs
	@mkdir -p $(SKEW_DIR)
	@rm -f $(foreach corner,$(SKEW_CORNERS),$(SKEW_DIR)/$(corner).tsv)
	@failed=0; \
	$(foreach corner,$(SKEW_CORNERS),$(call skew_run,$(corner),$(SKEW_LIMIT_PS),$(SKEW_DIR)/$(corner)) \
	  || failed=$$((failed + 1));) \
	if [ $$failed -eq 0 ]; then echo "PASS skew_report: $(words $(SKEW_CORNERS)) corners"; \
	else echo "FAIL skew_report: $$failed of $(words $(SKEW_CORNERS)) corners, see $(SKEW_DIR)"; exit 1; fi

skew-doc: $(foreach corner,$(SKEW_CORNERS),$(SKEW_DIR)/$(corner).tsv)
	$(PYTHON) scripts/skew_document.py --doc doc/skew_report.rst --note '$(SKEW_NOTE)' \
	  $(foreach corner,$(SKEW_CORNERS),--corner $(corner) $(SKEW_DIR)/$(corner).tsv)

# bad input: a skew limit of 5 ps, which most domains and groups exceed
skew-report-demo: skew-inputs
	@mkdir -p $(SKEW_DIR)
	@$(call skew_run,slow,5,$(SKEW_DIR)/demo,--expect-fail)
