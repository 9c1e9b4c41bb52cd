# ============================================================================
# handoff.mk    Standalone hand-off constraints and their timing check
# ============================================================================

# Included by the Makefile. HANDOFF_BUILD names the build folder whose final
# layout and hand-off folder are read, so the targets serve build/ after the
# next layout as well as a kept release build, which they never write into.

HANDOFF_BUILD        ?= $(BUILD)
HANDOFF_SDC_DIR      ?= constraints/handoff
HANDOFF_WORK         := $(BUILD)/handoff_check
HANDOFF_THREADS      ?= 4
HANDOFF_SECONDS      ?= 1800
PYTHON               ?= python3

HANDOFF_TIMER        = openroad -threads $(HANDOFF_THREADS) -no_init -no_splash -exit

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

HANDOFF_KIT_LEF    := $(KIT_DIR)/lef
HANDOFF_CELL_LEFS  := $(HANDOFF_KIT_LEF)/asap7_tech_1x_201209.lef \
                      $(foreach vt,L R SL,$(HANDOFF_KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# $(call handoff_lefs,LEVEL,CHAIN LEF)
handoff_lefs = $(HANDOFF_CELL_LEFS) $(foreach macro,$(MACROS_$(1)),$(HANDOFF_KIT_LEF)/$(macro).lef) \
               $(if $(filter flinders_otx,$(1)),$(2))

# The top is timed on the chain's functional view of the corner in both
# modes, as its sign-off does.
# $(call handoff_libs,LEVEL,CORNER,CHAIN VIEW FOLDER)
handoff_libs = $(CELL_LIBS_$(2)) $(foreach macro,$(MACROS_$(1)),$(KIT_LIB_DIR)/$(macro).lib) \
               $(if $(filter flinders_otx,$(1)),$(3)/otx_chain_$(2).lib)

HANDOFF_SIGNOFF_CORNER_slow := SS
HANDOFF_SIGNOFF_CORNER_fast := FF

# ----------------------------------------------------------------------------
# Generated hand-off SDC
# ----------------------------------------------------------------------------

# The reference registers are measured on the final layout at every corner,
# from the sign-off SDC, which sources the sign-off helper. The hand-off SDC
# then names them and no longer needs the helper.
HANDOFF_RESULTS_otx_chain    := $(HANDOFF_BUILD)/otx_chain/orfs/results/asap7/otx_chain/base
HANDOFF_RESULTS_flinders_otx := $(HANDOFF_BUILD)/flinders_otx/orfs/results/asap7/flinders_otx/base
HANDOFF_CLOCKS_func_otx_chain     := sym half
HANDOFF_CLOCKS_shift_otx_chain    := scan
HANDOFF_CLOCKS_func_flinders_otx  := quarter sym fabric half
HANDOFF_CLOCKS_shift_flinders_otx := scan

# $(call handoff_sdc,LEVEL,MODE)
define handoff_sdc
handoff-sdc-$(1)-$(2):
	mkdir -p $(HANDOFF_WORK)/reference
	REFERENCE_LEVEL=$(1) REFERENCE_SDC=$(VIEW_SDC_$(2)_$(1)) \
	  REFERENCE_CLOCKS='$(HANDOFF_CLOCKS_$(2)_$(1))' \
	  REFERENCE_LEFS='$(call handoff_lefs,$(1),$(HANDOFF_BUILD)/otx_chain/abstract/otx_chain.lef)' \
	  $(foreach corner,slow typical fast,REFERENCE_LIBS_$(corner)='$(call handoff_libs,$(1),$(corner),$(HANDOFF_BUILD)/otx_chain/abstract)') \
	  REFERENCE_NETLIST=$(HANDOFF_RESULTS_$(1))/6_final.v REFERENCE_SPEF=$(HANDOFF_RESULTS_$(1))/6_final.spef \
	  REFERENCE_OUT=$(HANDOFF_WORK)/reference/$(1).$(2).tsv \
	  scripts/run_check.sh handoff_reference $(HANDOFF_WORK)/reference/$(1).$(2).log $(HANDOFF_SECONDS) \
	  $(HANDOFF_TIMER) scripts/handoff_reference.tcl
	mkdir -p $(HANDOFF_SDC_DIR)
	$(PYTHON) scripts/handoff_sdc.py $(VIEW_SDC_$(2)_$(1)) $(HANDOFF_WORK)/reference/$(1).$(2).tsv \
	  $(HANDOFF_SDC_DIR)/$(1).$(2).sdc

.PHONY: handoff-sdc-$(1)-$(2)
endef
$(foreach level,$(LEVELS),$(foreach mode,$(VIEW_MODES),$(eval $(call handoff_sdc,$(level),$(mode)))))

handoff-sdc: $(foreach level,$(LEVELS),$(foreach mode,$(VIEW_MODES),handoff-sdc-$(level)-$(mode)))

.PHONY: handoff-sdc
