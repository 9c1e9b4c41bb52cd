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

# $(call handoff_lefs,LEVEL,CHAIN LEF)
handoff_lefs = $(KIT_LEFS) $(foreach macro,$(MACROS_$(1)),$(HANDOFF_KIT_LEF)/$(macro).lef) \
               $(if $(filter flinders_otx,$(1)),$(2))

# The top is timed on the chain's view of the same mode and corner, as its
# sign-off does, whose shift mode has corners of its own.
# $(call handoff_libs,LEVEL,CORNER,CHAIN VIEW FOLDER,MODE)
handoff_libs = $(CELL_LIBS_$(2)) $(foreach macro,$(MACROS_$(1)),$(KIT_LIB_DIR)/$(macro).lib) \
               $(if $(filter flinders_otx,$(1)),$(3)/otx_chain$(if $(filter shift,$(4)),_shift)_$(2).lib)

HANDOFF_SIGNOFF_CORNER_slow := SS
HANDOFF_SIGNOFF_CORNER_fast := FF

# $(call handoff_signoff_corner,LEVEL,MODE,CORNER)
handoff_signoff_corner = $(HANDOFF_SIGNOFF_CORNER_$(3))$(if $(filter flinders_otx-shift,$(1)-$(2)),_shift)

# ----------------------------------------------------------------------------
# Generated hand-off SDC
# ----------------------------------------------------------------------------

# The reference registers are measured on the final layout at every corner,
# from the sign-off SDC, which sources the sign-off arrival script. The
# hand-off SDC then names them and no longer needs that script. In shift
# mode the session first moves the constant from scan_en to the scan flops,
# as the hand-off SDC does, so that the clock gates' registers count.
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
	$(if $(filter shift,$(2)),$(PYTHON) scripts/handoff_sdc.py --scan-enable $(VIEW_SDC_$(2)_$(1)) > $(HANDOFF_WORK)/reference/$(1).$(2).scan_enable.tcl)
	REFERENCE_LEVEL=$(1) REFERENCE_SDC=$(VIEW_SDC_$(2)_$(1)) \
	  REFERENCE_SCAN_ENABLE=$(if $(filter shift,$(2)),$(HANDOFF_WORK)/reference/$(1).$(2).scan_enable.tcl) \
	  REFERENCE_CLOCKS='$(HANDOFF_CLOCKS_$(2)_$(1))' \
	  REFERENCE_LEFS='$(call handoff_lefs,$(1),$(HANDOFF_BUILD)/otx_chain/abstract/otx_chain.lef)' \
	  $(foreach corner,slow typical fast,REFERENCE_LIBS_$(corner)='$(call handoff_libs,$(1),$(corner),$(HANDOFF_BUILD)/otx_chain/abstract,$(2))') \
	  REFERENCE_NETLIST=$(HANDOFF_RESULTS_$(1))/6_final.v REFERENCE_SPEF=$(HANDOFF_BUILD)/$(1)/$(1).spef \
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

# ----------------------------------------------------------------------------
# Timing of the hand-off views
# ----------------------------------------------------------------------------

# Each level is read as a chip team receives it, netlist, SPEF, macro and
# chain views, with its hand-off SDC, in a session that never sources the
# sign-off arrival script. Both modes are timed at the slow and fast corners against
# the sign-off figures in HANDOFF_BUILD/signoff/LEVEL/report.json, first with
# the hand-off SPEF and then with the sign-off's own parasitics.
HANDOFF_FOLDER       := $(HANDOFF_BUILD)/handoff
HANDOFF_CORNERS      := slow fast

# The hand-off SDC holds one reference register for all corners, where the
# sign-off picks one at each corner, which moved port paths by up to 5.6 ps
# on the R09 layout. The hand-off SPEF is extracted as the sign-off extracts
# (flow/common/extract.tcl), so it is held to the same tolerance; the layout
# flow's own extraction, handed off until R12, moved the top's worst setup
# slack by 9.6 ps on R09 and by 10.4 ps on R12.
HANDOFF_SIGNOFF_TOLERANCE_PS ?= 6
HANDOFF_TOLERANCE_PS         ?= 6

# $(call handoff_run,LEVEL,MODE,CORNER,SDC,OUT,RUN_CHECK OPTIONS)
handoff_run = HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) HANDOFF_SDC=$(4) HANDOFF_OUT=$(5) \
  HANDOFF_SIGNOFF=$(HANDOFF_BUILD)/signoff/$(1)/report.json \
  HANDOFF_SIGNOFF_CORNER=$(call handoff_signoff_corner,$(1),$(2),$(3)) HANDOFF_TOLERANCE_PS=$(HANDOFF_TOLERANCE_PS) \
  HANDOFF_SIGNOFF_SPEF=$(HANDOFF_BUILD)/signoff/$(1)/parasitics/$(call handoff_signoff_corner,$(1),$(2),$(3)).spef \
  HANDOFF_SIGNOFF_TOLERANCE_PS=$(HANDOFF_SIGNOFF_TOLERANCE_PS) \
  HANDOFF_LEFS='$(call handoff_lefs,$(1),$(HANDOFF_FOLDER)/otx_chain/otx_chain.lef)' \
  HANDOFF_LIBS='$(call handoff_libs,$(1),$(3),$(HANDOFF_FOLDER)/otx_chain/lib,$(2))' \
  HANDOFF_NETLIST=$(HANDOFF_FOLDER)/$(1)/$(1).v HANDOFF_SPEF=$(HANDOFF_FOLDER)/$(1)/$(1).spef \
  scripts/run_check.sh $(6) handoff_timing $(5).log $(HANDOFF_SECONDS) \
  $(HANDOFF_TIMER) scripts/handoff_timing.tcl

# $(call handoff_level_timing,LEVEL)
define handoff_level_timing
handoff-timing-$(1):
	@mkdir -p $(HANDOFF_WORK)/timing
	@failed=0; \
	$(foreach mode,$(VIEW_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
	  ( $(call handoff_run,$(1),$(mode),$(corner),$(HANDOFF_SDC_DIR)/$(1).$(mode).sdc,$(HANDOFF_WORK)/timing/$(1)_$(mode)_$(corner)) ) \
	    || failed=$$$$((failed + 1));)) \
	if [ $$$$failed -eq 0 ]; then echo "PASS handoff_timing: $(1), 4 mode and corner runs"; \
	else echo "FAIL handoff_timing: $(1), $$$$failed of 4 mode and corner runs"; exit 1; fi

.PHONY: handoff-timing-$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_level_timing,$(level))))

handoff-timing: $(foreach level,$(LEVELS),handoff-timing-$(level))

# Bad inputs: the chain's sign-off SDC, which still sources the arrival script, a
# hand-off SDC whose reference register is renamed, so that get_pins finds
# nothing, and the top's functional SDC without the bound on its scan
# inputs, which leaves their paths untimed. Each must fail.
handoff-timing-demo:
	@mkdir -p $(HANDOFF_WORK)/demo
	@$(call handoff_run,otx_chain,func,slow,$(SDC_otx_chain),$(HANDOFF_WORK)/demo/arrival_script,--expect-fail)
	@sed 's|/CLK}\]\]|/CLK_MISSING}]]|' $(HANDOFF_SDC_DIR)/otx_chain.func.sdc > $(HANDOFF_WORK)/demo/otx_chain.func.sdc
	@grep -q CLK_MISSING $(HANDOFF_WORK)/demo/otx_chain.func.sdc
	@$(call handoff_run,otx_chain,func,slow,$(HANDOFF_WORK)/demo/otx_chain.func.sdc,$(HANDOFF_WORK)/demo/missing,--expect-fail)
	@grep -v 'set_max_delay .* scan_in' $(HANDOFF_SDC_DIR)/flinders_otx.func.sdc > $(HANDOFF_WORK)/demo/flinders_otx.func.sdc
	@! cmp -s $(HANDOFF_SDC_DIR)/flinders_otx.func.sdc $(HANDOFF_WORK)/demo/flinders_otx.func.sdc
	@$(call handoff_run,flinders_otx,func,slow,$(HANDOFF_WORK)/demo/flinders_otx.func.sdc,$(HANDOFF_WORK)/demo/unbounded,--expect-fail)

.PHONY: handoff-timing handoff-timing-demo

# ----------------------------------------------------------------------------
# Block exceptions for the chip
# ----------------------------------------------------------------------------

# The exceptions fragment is read in a stand-in chip that holds the block by
# its slow functional view. Its bad input leaves out the hold multicycles.
HANDOFF_EXCEPTIONS_flinders_otx := constraints/handoff/flinders_otx.chip_exceptions.sdc
HANDOFF_EXCEPTIONS_otx_chain    :=

# $(call handoff_exceptions,SDC,OUT,RUN_CHECK OPTIONS)
handoff_exceptions = EXCEPTIONS_SDC=$(1) EXCEPTIONS_OUT=$(2) \
  EXCEPTIONS_LEFS='$(HANDOFF_KIT_LEF)/asap7_tech_1x_201209.lef $(HANDOFF_FOLDER)/flinders_otx/flinders_otx.lef' \
  EXCEPTIONS_LIBS=$(HANDOFF_FOLDER)/flinders_otx/lib/flinders_otx_slow.lib \
  EXCEPTIONS_NETLIST=$(HANDOFF_FOLDER)/flinders_otx/flinders_otx.v \
  scripts/run_check.sh $(3) handoff_exceptions $(2).log $(HANDOFF_SECONDS) \
  $(HANDOFF_TIMER) scripts/handoff_exceptions.tcl

handoff-exceptions:
	@mkdir -p $(HANDOFF_WORK)/exceptions
	@$(call handoff_exceptions,$(HANDOFF_EXCEPTIONS_flinders_otx),$(HANDOFF_WORK)/exceptions/flinders_otx)

handoff-exceptions-demo:
	@mkdir -p $(HANDOFF_WORK)/demo
	@grep -v 'set_multicycle_path -hold' $(HANDOFF_EXCEPTIONS_flinders_otx) > $(HANDOFF_WORK)/demo/no_hold.sdc
	@$(call handoff_exceptions,$(HANDOFF_WORK)/demo/no_hold.sdc,$(HANDOFF_WORK)/demo/no_hold,--expect-fail)

.PHONY: handoff-exceptions handoff-exceptions-demo
