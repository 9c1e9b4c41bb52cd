# ============================================================================
# Makefile    Synthesis and layout of Flinders-OTX
# ============================================================================

SHELL          := /bin/bash
.SHELLFLAGS    := -o pipefail -ec
.DELETE_ON_ERROR:

# Layout runs take 8 threads each, so levels and stages run one at a time.
.NOTPARALLEL:

ifeq ($(FLOW_HOME),)
$(error FLOW_HOME must name the OpenROAD-flow-scripts flow folder)
endif

TOOLS_DIR      := tools
include $(TOOLS_DIR)/tools.mk

BUILD          := build
SYNTH_THREADS  ?= 4
LAYOUT_THREADS ?= 8
EQUIV_THREADS  ?= 4
IMAGE_THREADS  ?= 4
LEVELS         := otx_chain flinders_otx

.PHONY: all synth place images ci ci-flow ci-floorplan ci-equiv check FORCE
all: place-otx_chain final-otx_chain views-otx_chain place-flinders_otx final-flinders_otx handoff

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------

RTL_COMMON     := $(sort $(wildcard rtl/common/*.sv))
RTL_CHAIN      := $(sort $(wildcard rtl/chain/*.sv))
RTL_TOP        := $(sort $(wildcard rtl/top/*.sv))

RTL_otx_chain         := $(RTL_COMMON) $(RTL_CHAIN)
RTL_flinders_otx      := $(RTL_COMMON) $(RTL_CHAIN) $(RTL_TOP)
BLACKBOX_otx_chain    :=
BLACKBOX_flinders_otx := otx_chain

SDC_otx_chain         ?= constraints/otx_chain.func.sdc
SDC_flinders_otx      ?= constraints/flinders_otx.func.sdc
SHIFT_SDC_otx_chain   ?= constraints/otx_chain.shift.sdc
SHIFT_SDC_flinders_otx ?= constraints/flinders_otx.shift.sdc

# ----------------------------------------------------------------------------
# Libraries, slow corner
# ----------------------------------------------------------------------------

KIT_DIR        := $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR    := $(KIT_DIR)/lib/NLDM
VT_FLAVORS     := LVT RVT SLVT

SLOW_CELL_LIBS := $(foreach vt,$(VT_FLAVORS), \
                    $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                    $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                    $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                    $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                    $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)

MACROS_otx_chain      := fakeregfile_128x64 fakeregfile_64x64
MACROS_flinders_otx   := fakeregfile_128x64 fakeram7_64x256

# technology and cell LEFs, then each level's blocks: its memories and, at
# the top, the chain's abstract
KIT_LEFS              := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
                         $(foreach vt,L R SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
LEVEL_LEFS_otx_chain    = $(KIT_LEFS) $(foreach macro,$(MACROS_otx_chain),$(KIT_DIR)/lef/$(macro).lef)
LEVEL_LEFS_flinders_otx = $(KIT_LEFS) $(foreach macro,$(MACROS_flinders_otx),$(KIT_DIR)/lef/$(macro).lef) \
                          $(CHAIN_ABSTRACT)/otx_chain.lef

# macro views go last, since the first library sets the units
LIBS_otx_chain        := $(SLOW_CELL_LIBS) $(foreach macro,$(MACROS_otx_chain),$(KIT_LIB_DIR)/$(macro).lib)
LIBS_flinders_otx     := $(SLOW_CELL_LIBS) $(foreach macro,$(MACROS_flinders_otx),$(KIT_LIB_DIR)/$(macro).lib)

# Cells barred in layout repair. DFFHQx4 has no scan twin, and the x1p and
# xp cells are barred as in the platform. SLVT is left to synthesis, which
# keeps it well under a quarter of the instances; repair would otherwise
# take it past that. The platform file sets this variable too, so it is
# passed on the command line.
LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_SL

# ----------------------------------------------------------------------------
# Per-level folders
# ----------------------------------------------------------------------------

define level_folders
$(1)_SYN       := $(BUILD)/$(1)/synth
$(1)_KEYS      := $(BUILD)/$(1)/keys
$(1)_STAMPS    := $(BUILD)/$(1)/stamps
$(1)_WORK      := $(BUILD)/$(1)/orfs
$(1)_RESULTS   := $(BUILD)/$(1)/orfs/results/asap7/$(1)/base
$(1)_LOGS      := $(BUILD)/$(1)/orfs/logs/asap7/$(1)/base
$(1)_REPORTS   := $(BUILD)/$(1)/orfs/reports/asap7/$(1)/base
$(1)_CONFIG    := flow/$(1)/config.mk
$(1)_FLOW      = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                 SHELL=/bin/bash .SHELLFLAGS='-o pipefail -c' \
                 DESIGN_CONFIG=$(abspath flow/$(1)/config.mk) \
                 WORK_HOME=$(abspath $(BUILD)/$(1)/orfs) \
                 OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(LAYOUT_THREADS) \
                 SDC_FILE=$(abspath $(SDC_$(1))) \
                 DONT_USE_CELLS='$(LAYOUT_DONT_USE)'
endef
$(foreach level,$(LEVELS),$(eval $(call level_folders,$(level))))

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The netlist is replaced only when its content changes, so an unchanged
# synthesis result does not restart the layout.
define synth_rules
$$($(1)_KEYS)/synth.key: FORCE
	scripts/stage_key.sh $$@ $$($(1)_CONFIG) - $$(RTL_$(1)) $$(SDC_$(1)) $(TOOLS_DIR)/synth.tcl \
	  $(TOOLS_DIR)/tools.mk

$$($(1)_STAMPS)/synth.done: $$($(1)_KEYS)/synth.key
	mkdir -p $$($(1)_SYN) $$(@D)
	printf '%s\n' $$(abspath $$(RTL_$(1))) > $$($(1)_SYN)/files.f
	$$(call synth_run,$(1),$$($(1)_SYN)/files.f,$$(SDC_$(1)),$$(LIBS_$(1)),$$($(1)_SYN),$$(BLACKBOX_$(1))) \
	  2>&1 | tee $$($(1)_SYN)/synth.log
	scripts/content_stamp.sh $$($(1)_SYN)/$(1).next.v $$($(1)_STAMPS)/netlist.sha $$($(1)_SYN)/$(1).v
	touch $$@

$$($(1)_SYN)/$(1).v: $$($(1)_STAMPS)/synth.done ;

synth-$(1): $$($(1)_SYN)/$(1).v
.PHONY: synth-$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call synth_rules,$(level))))

synth: $(foreach level,$(LEVELS),synth-$(level))

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

# Each stage reruns when the stage before it changed its database, or when
# its own section of config.mk or its scripts changed.
# $(call flow_stage,LEVEL,STAGE,PREVIOUS,SECTION,FILES,MORE_TARGETS)
define flow_stage
$$($(1)_KEYS)/$(2).key: FORCE $$(BLOCK_VIEWS_$(1))
	STAGE_WORDS='$$(LAYOUT_DONT_USE)' scripts/stage_key.sh $$@ $$($(1)_CONFIG) 'Design,$(4)' $(5) \
	  $$(BLOCK_VIEWS_$(1))

$$($(1)_STAMPS)/$(2).done: $$($(1)_STAMPS)/$(3).sha $$($(1)_KEYS)/$(2).key \
                           $$(if $$(wildcard $$($(1)_RESULTS)/$(2).odb),,FORCE)
	$$($(1)_FLOW) do-$(2) $(6)
	scripts/content_stamp.sh $$($(1)_RESULTS)/$(2).odb $$($(1)_STAMPS)/$(2).sha
	touch $$@

$$($(1)_STAMPS)/$(2).sha: $$($(1)_STAMPS)/$(2).done ;
endef

# the netlist and constraints enter the flow as its first database
define flow_entry
$$($(1)_KEYS)/1_synth.key: FORCE $(2)
	STAGE_WORDS='$$(LAYOUT_DONT_USE)' scripts/stage_key.sh $$@ $$($(1)_CONFIG) Design $$(SDC_$(1)) $(2)

$$($(1)_STAMPS)/1_synth.done: $$($(1)_SYN)/$(1).v $$($(1)_KEYS)/1_synth.key \
                              $$(if $$(wildcard $$($(1)_RESULTS)/1_synth.odb),,FORCE)
	mkdir -p $$($(1)_RESULTS)
	cp $$($(1)_SYN)/$(1).v $$($(1)_RESULTS)/1_2_yosys.v
	cp $$(SDC_$(1)) $$($(1)_RESULTS)/1_2_yosys.sdc
	$$($(1)_FLOW) do-1_synth
	scripts/content_stamp.sh $$($(1)_RESULTS)/1_synth.odb $$($(1)_STAMPS)/1_synth.sha
	touch $$@

$$($(1)_STAMPS)/1_synth.sha: $$($(1)_STAMPS)/1_synth.done ;
endef

CHAIN_ABSTRACT := $(BUILD)/otx_chain/abstract
$(eval $(call flow_entry,otx_chain,))
# The top's flow reads the chain's abstract and its slow and fast views, so
# every stage of the top reruns when their content changes, and its GDS is
# merged again with each new chain GDS.
BLOCK_VIEWS_otx_chain    :=
BLOCK_VIEWS_flinders_otx := $(CHAIN_ABSTRACT)/otx_chain.lef $(CHAIN_ABSTRACT)/otx_chain_slow.lib \
                            $(CHAIN_ABSTRACT)/otx_chain_fast.lib
BLOCK_GDS_otx_chain      :=
BLOCK_GDS_flinders_otx   := $(BUILD)/otx_chain/6_final.gds
$(eval $(call flow_entry,flinders_otx,$(BLOCK_VIEWS_flinders_otx)))

define flow_stages
$(call flow_stage,$(1),2_1_floorplan,1_synth,Floorplan,flow/common/scan_swap.tcl flow/common/dont_use.tcl)
$(call flow_stage,$(1),2_2_floorplan_macro,2_1_floorplan,Macros,flow/$(1)/macro_place.tcl)
$(call flow_stage,$(1),2_3_floorplan_tapcell,2_2_floorplan_macro,Taps,flow/common/tapcell.tcl)
$(call flow_stage,$(1),2_4_floorplan_pdn,2_3_floorplan_tapcell,Power grid,flow/$(1)/pdn.tcl,do-2_floorplan do-2_floorplan.sdc)
$(call flow_stage,$(1),3_1_place_gp_skip_io,2_4_floorplan_pdn,Scan,flow/$(1)/scan.tcl flow/common/scan_stitch.tcl)
$(call flow_stage,$(1),3_2_place_iop,3_1_place_gp_skip_io,Pins,flow/$(1)/pins.tcl)
$(call flow_stage,$(1),3_3_place_gp,3_2_place_iop,Global placement,)
$(call flow_stage,$(1),3_4_place_resized,3_3_place_gp,Repair,)
$(call flow_stage,$(1),3_5_place_dp,3_4_place_resized,Detailed placement,,do-3_place.sdc)
$(call flow_stage,$(1),3_6_place_repair_timing,3_5_place_dp,Timing repair,flow/common/dont_use.tcl)
endef
$(foreach level,$(LEVELS),$(eval $(call flow_stages,$(level))))

# ----------------------------------------------------------------------------
# Clock tree and routing
# ----------------------------------------------------------------------------

# The tree starts from the repaired placement, which the flow reads as
# 3_place. Repair after the tree and at global route reads both modes; the
# top adds a hold margin at its scan inputs.
MODES_otx_chain       := flow/common/modes.tcl
MODES_flinders_otx    := flow/common/modes.tcl flow/flinders_otx/modes.tcl
define tree_stage
$$($(1)_KEYS)/4_1_cts.key: FORCE $$(BLOCK_VIEWS_$(1))
	STAGE_WORDS='$$(LAYOUT_DONT_USE)' scripts/stage_key.sh $$@ $$($(1)_CONFIG) 'Design,Clock tree' \
	  flow/common/clock_tree.tcl $(2) $$(BLOCK_VIEWS_$(1))

$$($(1)_STAMPS)/4_1_cts.done: $$($(1)_STAMPS)/3_6_place_repair_timing.sha $$($(1)_KEYS)/4_1_cts.key \
                              $$(if $$(wildcard $$($(1)_RESULTS)/4_1_cts.odb),,FORCE)
	cp $$($(1)_RESULTS)/3_6_place_repair_timing.odb $$($(1)_RESULTS)/3_place.odb
	$$($(1)_FLOW) do-4_1_cts do-4_cts
	scripts/content_stamp.sh $$($(1)_RESULTS)/4_1_cts.odb $$($(1)_STAMPS)/4_1_cts.sha
	touch $$@

$$($(1)_STAMPS)/4_1_cts.sha: $$($(1)_STAMPS)/4_1_cts.done ;
endef
$(eval $(call tree_stage,otx_chain,flow/otx_chain/clock_roots.tcl flow/otx_chain/clock_windows.tcl \
  $(MODES_otx_chain) $(SHIFT_SDC_otx_chain)))
$(eval $(call tree_stage,flinders_otx,flow/flinders_otx/clock_roots.tcl flow/flinders_otx/clock_windows.tcl \
  $(MODES_flinders_otx) $(SHIFT_SDC_flinders_otx)))

define route_stages
$(call flow_stage,$(1),5_1_grt,4_1_cts,Global route,$(MODES_$(1)) $(SHIFT_SDC_$(1)))
$(call flow_stage,$(1),5_2_route,5_1_grt,Detailed route,flow/common/routed_repair.tcl flow/common/via_resistance.tcl \
  $(MODES_$(1)) $(SHIFT_SDC_$(1)) $(KIT_DIR)/rcx_patterns.rules $(KIT_DIR)/setRC.tcl)
$(call flow_stage,$(1),5_3_fillcell,5_2_route,Fill,,do-5_route do-5_route.sdc)

# fill, then the final database, DEF, netlist and parasitics
$$($(1)_KEYS)/6_final.key: FORCE $$(BLOCK_VIEWS_$(1))
	STAGE_WORDS='$$(LAYOUT_DONT_USE)' scripts/stage_key.sh $$@ $$($(1)_CONFIG) 'Design,Final' $(2) \
	  $$(BLOCK_VIEWS_$(1))

$$($(1)_STAMPS)/6_final.done: $$($(1)_STAMPS)/5_3_fillcell.sha $$($(1)_KEYS)/6_final.key \
                              $$(if $$(wildcard $$($(1)_RESULTS)/6_final.odb),,FORCE)
	$$($(1)_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	scripts/content_stamp.sh $$($(1)_RESULTS)/6_final.odb $$($(1)_STAMPS)/6_final.sha
	touch $$@

$$($(1)_STAMPS)/6_final.sha: $$($(1)_STAMPS)/6_final.done ;

# DEF and GDS where sign-off reads them
$(BUILD)/$(1)/6_final.def: $$($(1)_STAMPS)/6_final.sha
	cp $$($(1)_RESULTS)/6_final.def $$@

$(BUILD)/$(1)/6_final.gds: $$($(1)_STAMPS)/6_final.sha $$(BLOCK_GDS_$(1))
	$$($(1)_FLOW) do-gds
	cp $$($(1)_RESULTS)/6_final.gds $$@

route-$(1): $$($(1)_STAMPS)/5_2_route.sha
final-$(1): $(BUILD)/$(1)/6_final.def $(BUILD)/$(1)/6_final.gds
.PHONY: route-$(1) final-$(1)
endef
$(eval $(call route_stages,otx_chain))
$(eval $(call route_stages,flinders_otx,flow/flinders_otx/final_rc.tcl))

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Each level's parasitics are extracted from its final DEF by OpenROAD's
# extractor, with the kit's rules and via resistances, as the sign-off
# extracts them. The timing views, clock and skew reports, flat timing and
# the hand-off all read this SPEF. The layout flow's own extraction, which
# timed the top's worst setup path 10.4 ps slower than the sign-off's in
# R12, stays among the flow's results for the flow's own report.
EXTRACT_THREADS ?= 4
EXTRACT_KIT_FILES := $(KIT_DIR)/rcx_patterns.rules $(KIT_DIR)/setRC.tcl

# $(call level_extract,LEVEL)
define level_extract
$(1)_SPEF := $(BUILD)/$(1)/$(1).spef

$$($(1)_KEYS)/extract.key: FORCE $$(LEVEL_LEFS_$(1))
	scripts/stage_key.sh $$@ $$($(1)_CONFIG) - flow/common/extract.tcl flow/common/via_resistance.tcl \
	  $$(EXTRACT_KIT_FILES) $$(LEVEL_LEFS_$(1))

$(BUILD)/$(1)/$(1).spef: $(BUILD)/$(1)/6_final.def $$($(1)_KEYS)/extract.key
	EXTRACT_LEFS='$$(LEVEL_LEFS_$(1))' EXTRACT_DEF=$$< EXTRACT_RULES=$(KIT_DIR)/rcx_patterns.rules \
	  EXTRACT_RC_TCL=$(KIT_DIR)/setRC.tcl EXTRACT_SPEF=$$@.new \
	  openroad -threads $(EXTRACT_THREADS) -no_init -no_splash -exit flow/common/extract.tcl \
	  > $(BUILD)/$(1)/extract.log 2>&1 || { tail -n 20 $(BUILD)/$(1)/extract.log; exit 1; }
	mv $$@.new $$@

extract-$(1): $(BUILD)/$(1)/$(1).spef
.PHONY: extract-$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call level_extract,$(level))))

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# Timing views are written one corner to a session, in each mode, from the
# constraints without their port driver, which write_timing_model would
# count into every arc. Functional views carry the level's plain name, since
# the top is built and signed off on the chain's; shift views add _shift.
# The abstract is written with the slow functional view. The top's views
# read the chain's view of the same mode and corner.
VIEW_CORNERS   := slow typical fast
VIEW_MODES     := func shift
ABSTRACT_otx_chain    := $(CHAIN_ABSTRACT)
ABSTRACT_flinders_otx := $(BUILD)/flinders_otx/abstract
VIEW_SDC_func_otx_chain      := $(SDC_otx_chain)
VIEW_SDC_shift_otx_chain     := $(SHIFT_SDC_otx_chain)
VIEW_SDC_func_flinders_otx   := $(SDC_flinders_otx)
VIEW_SDC_shift_flinders_otx  := $(SHIFT_SDC_flinders_otx)

CELL_LIBS_slow    := $(SLOW_CELL_LIBS)
CELL_LIBS_typical := $(subst _SS_,_TT_,$(SLOW_CELL_LIBS))
CELL_LIBS_fast    := $(subst _SS_,_FF_,$(SLOW_CELL_LIBS))
LIB_VARIABLE_slow    := SLOW_LIB_FILES
LIB_VARIABLE_typical := TYPICAL_LIB_FILES
LIB_VARIABLE_fast    := FAST_LIB_FILES

# $(call view_stem,LEVEL,MODE)
view_stem = $(1)$(if $(filter shift,$(2)),_shift)

# The top's flow names the chain's slow and fast functional views only, so
# its sessions are given the whole library list of the corner.
view_libs_otx_chain    =
view_libs_flinders_otx = $(LIB_VARIABLE_$(2))='$(CELL_LIBS_$(2)) \
  $(foreach macro,$(MACROS_flinders_otx),$(KIT_LIB_DIR)/$(macro).lib) \
  $(abspath $(CHAIN_ABSTRACT))/$(call view_stem,otx_chain,$(1))_$(2).lib'
view_deps_otx_chain    =
view_deps_flinders_otx = $(CHAIN_ABSTRACT)/$(call view_stem,otx_chain,$(1))_$(2).lib

# $(call level_view_sdc,LEVEL,MODE)
define level_view_sdc
$(ABSTRACT_$(1))/$(call view_stem,$(1),$(2)).views.sdc: $(VIEW_SDC_$(2)_$(1))
	mkdir -p $$(@D)
	sed '/set_driving_cell/d' $$< > $$@
endef

# $(call level_view,LEVEL,MODE,CORNER)
define level_view
$(ABSTRACT_$(1))/$(call view_stem,$(1),$(2))_$(3).lib: $$($(1)_STAMPS)/6_final.sha $$($(1)_SPEF) \
    $(ABSTRACT_$(1))/$(call view_stem,$(1),$(2)).views.sdc flow/common/routed_views.tcl \
    $(call view_deps_$(1),$(2),$(3))
	$$($(1)_FLOW) run RUN_SCRIPT=$$(abspath flow/common/routed_views.tcl) \
	  RUN_LOG_NAME_STEM=6_views_$(2)_$(3) CORNERS=$(3) VIEW_NAME=$(call view_stem,$(1),$(2))_$(3) \
	  VIEW_SDC=$$(abspath $(ABSTRACT_$(1))/$(call view_stem,$(1),$(2)).views.sdc) VIEW_SPEF=$$(abspath $$($(1)_SPEF)) \
	  VIEW_DIR=$$(abspath $(ABSTRACT_$(1))) VIEW_LEF=$(if $(filter func-slow,$(2)-$(3)),1,0) \
	  $(call view_libs_$(1),$(2),$(3))
endef

define level_views
$(foreach mode,$(VIEW_MODES),$(eval $(call level_view_sdc,$(1),$(mode))))
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call level_view,$(1),$(mode),$(corner)))))

$(ABSTRACT_$(1))/$(1).lef: $(ABSTRACT_$(1))/$(1)_slow.lib ;

views-$(1): $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(ABSTRACT_$(1))/$(call view_stem,$(1),$(mode))_$(corner).lib))
.PHONY: views-$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call level_views,$(level))))

# The views, netlists, parasitics, layouts and constraints of both levels in
# one folder for chip integration
HANDOFF        := $(BUILD)/handoff

handoff: views-otx_chain views-flinders_otx final-otx_chain final-flinders_otx extract-otx_chain extract-flinders_otx
	rm -rf $(HANDOFF)
	$(foreach level,$(LEVELS), \
	  mkdir -p $(HANDOFF)/$(level)/lib && \
	  cp $(BUILD)/$(level)/6_final.gds $(HANDOFF)/$(level)/$(level).gds && \
	  cp $(ABSTRACT_$(level))/$(level).lef $(HANDOFF)/$(level)/$(level).lef && \
	  cp $($(level)_RESULTS)/6_final.v $(HANDOFF)/$(level)/$(level).v && \
	  cp $($(level)_SPEF) $(HANDOFF)/$(level)/$(level).spef && \
	  cp $(foreach mode,$(VIEW_MODES),constraints/handoff/$(level).$(mode).sdc) $(HANDOFF_EXCEPTIONS_$(level)) $(HANDOFF)/$(level)/ && \
	  cp $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS), \
	       $(ABSTRACT_$(level))/$(call view_stem,$(level),$(mode))_$(corner).lib)) $(HANDOFF)/$(level)/lib/ && ) true
.PHONY: handoff

# ----------------------------------------------------------------------------
# Clock report of the routed chain
# ----------------------------------------------------------------------------

# Insertion delay and skew by domain and cross-ratio group, one corner to a
# session. The windows are the chain's own share of the arrival windows at
# the slow corner: the top's trunk takes 250 ps to the chain's clock pin.
CLOCK_REPORT    := $(BUILD)/otx_chain/clock
CLOCK_LIBS_slow := $(CELL_LIBS_slow) $(foreach macro,$(MACROS_otx_chain),$(KIT_LIB_DIR)/$(macro).lib)
CLOCK_LIBS_fast := $(CELL_LIBS_fast) $(foreach macro,$(MACROS_otx_chain),$(KIT_LIB_DIR)/$(macro).lib)
CLOCK_SKEW_PS   ?= 100
CLOCK_WINDOWS_otx_chain ?= sym 295 340; half 310 380

# $(call clock_report,CORNER,SKEW LIMIT,OUT,RUN_CHECK OPTIONS)
clock_report = CLOCK_CORNER=$(1) CLOCK_LIBS='$(CLOCK_LIBS_$(1))' \
  CLOCK_LEFS='$(LEVEL_LEFS_otx_chain)' \
  CLOCK_DEF=$(BUILD)/otx_chain/6_final.def CLOCK_SPEF='- $(otx_chain_SPEF)' \
  CLOCK_SDC=$(SDC_otx_chain) CLOCK_DOMAINS='sym sym .; half half .' CLOCK_GROUPS='sym_half sym half' \
  CLOCK_DIVIDERS='half u_half_divider/clk_div' CLOCK_WINDOWS='$(CLOCK_WINDOWS_otx_chain)' \
  CLOCK_SKEW_PS=$(2) CLOCK_OUT=$(3).rpt \
  scripts/run_check.sh $(4) clock_report $(3).log 600 $(call pnr_batch,scripts/clock_report.tcl)

clock-report-otx_chain: $(BUILD)/otx_chain/6_final.def $(otx_chain_SPEF)
	mkdir -p $(CLOCK_REPORT)
	$(call clock_report,slow,$(CLOCK_SKEW_PS),$(CLOCK_REPORT)/slow)
	$(call clock_report,fast,$(CLOCK_SKEW_PS),$(CLOCK_REPORT)/fast)

# bad input: a skew limit of 5 ps, which the chain's own tree exceeds
clock-report-demo: $(BUILD)/otx_chain/6_final.def $(otx_chain_SPEF)
	mkdir -p $(CLOCK_REPORT)
	$(call clock_report,slow,5,$(CLOCK_REPORT)/demo,--expect-fail)

.PHONY: clock-report-otx_chain clock-report-demo

# ----------------------------------------------------------------------------
# Bump feed points of the top
# ----------------------------------------------------------------------------

# Sign-off feeds the top's grid at its bumps. The points are taken from the
# M9 straps of the final DEF, so they are written again after each layout.
bumps-flinders_otx: $(BUILD)/flinders_otx/6_final.def scripts/bump_sources.py
	scripts/bump_sources.py $< signoff/flinders_otx.bumps.toml

.PHONY: bumps-flinders_otx

# ----------------------------------------------------------------------------
# Clock report of the routed top
# ----------------------------------------------------------------------------

# The top's windows count through the chains' own insertion: 250 ps of
# trunk to a chain's clock pin and the chain's sym tree behind it.
TOP_CLOCK_REPORT := $(BUILD)/flinders_otx/clock
CLOCK_WINDOWS_flinders_otx ?= sym 545 590; half 560 630; quarter 560 630

# $(call top_clock_report,CORNER,OUT)
top_clock_report = CLOCK_CORNER=$(1) \
  CLOCK_LIBS='$(CLOCK_LIBS_$(1):$(KIT_LIB_DIR)/fakeregfile_64x64.lib=) $(KIT_LIB_DIR)/fakeram7_64x256.lib $(CHAIN_ABSTRACT)/otx_chain_$(1).lib' \
  CLOCK_LEFS='$(LEVEL_LEFS_flinders_otx)' \
  CLOCK_DEF=$(BUILD)/flinders_otx/6_final.def CLOCK_SPEF='- $(flinders_otx_SPEF)' \
  CLOCK_SDC=$(SDC_flinders_otx) CLOCK_DOMAINS='sym sym .; half half .; quarter quarter .' \
  CLOCK_GROUPS='sym_half sym half; sym_quarter sym quarter; half_quarter half quarter' \
  CLOCK_DIVIDERS='half u_half_divider/clk_div; quarter u_quarter_divider/clk_div' \
  CLOCK_WINDOWS='$(CLOCK_WINDOWS_flinders_otx)' CLOCK_SKEW_PS=$(CLOCK_SKEW_PS) CLOCK_OUT=$(2).rpt \
  scripts/run_check.sh clock_report $(2).log 600 $(call pnr_batch,scripts/clock_report.tcl)

clock-report-flinders_otx: $(BUILD)/flinders_otx/6_final.def $(flinders_otx_SPEF)
	mkdir -p $(TOP_CLOCK_REPORT)
	$(call top_clock_report,slow,$(TOP_CLOCK_REPORT)/slow)
	$(call top_clock_report,fast,$(TOP_CLOCK_REPORT)/fast)

.PHONY: clock-report-flinders_otx

# ----------------------------------------------------------------------------
# Placed views, reports and pictures
# ----------------------------------------------------------------------------

# DEF for sign-off and the pictures, netlist for the equivalence check,
# timing and floorplan figures, and for the chain its abstract.
define placed_views
$$($(1)_KEYS)/views.key: FORCE
	scripts/stage_key.sh $$@ $$($(1)_CONFIG) - flow/common/place_views.tcl

$$($(1)_STAMPS)/views.done: $$($(1)_STAMPS)/3_6_place_repair_timing.sha $$($(1)_KEYS)/views.key
	cp $$($(1)_RESULTS)/3_6_place_repair_timing.odb $$($(1)_RESULTS)/3_place.odb
	$$($(1)_FLOW) run RUN_SCRIPT=$$(abspath flow/common/place_views.tcl) RUN_LOG_NAME_STEM=3_7_views \
	  VIEWS_STAGE=3_place VIEWS_DIR=$$(abspath $(BUILD)/$(1)) ABSTRACT_DIR=$(2)
	touch $$@

$(BUILD)/$(1)/$(1).place.png: $$($(1)_STAMPS)/views.done flow/common/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(BUILD)/$(1)/3_place.def IMAGE_FILE=$$@ \
	  IMAGE_LEFS='$$(LEVEL_LEFS_$(1))' \
	  openroad -threads $(IMAGE_THREADS) -no_init -no_splash -exit flow/common/image.tcl 2>&1 | tee $(BUILD)/$(1)/image.log

place-$(1): $$($(1)_STAMPS)/views.done $(BUILD)/$(1)/$(1).place.png
.PHONY: place-$(1)
endef
# The placed chain's abstract is kept apart for early work on the top.
# The top itself is built on the routed chain's views.
$(eval $(call placed_views,otx_chain,$(abspath $(BUILD)/otx_chain/abstract_placed)))
$(eval $(call placed_views,flinders_otx))

place: place-otx_chain place-flinders_otx
images: $(BUILD)/otx_chain/otx_chain.place.png $(BUILD)/flinders_otx/flinders_otx.place.png

# The README's picture of the routed top, supply wires left out. It is
# committed, so it is written only on request: make doc-images.
doc/images/flinders_otx_routed.png: $(BUILD)/flinders_otx/6_final.def flow/common/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE_FILE=$(abspath $@) IMAGE_RESOLUTION=0.8 \
	  IMAGE_LEFS='$(LEVEL_LEFS_flinders_otx)' \
	  openroad -threads $(IMAGE_THREADS) -no_init -no_splash -exit flow/common/image.tcl 2>&1 | tee $(BUILD)/flinders_otx/image_routed.log

doc-images: doc/images/flinders_otx_routed.png
.PHONY: doc-images

# ----------------------------------------------------------------------------
# Flow checks and equivalence
# ----------------------------------------------------------------------------

# A level's database is judged for its constraints, macros and supplies,
# its netlist is proved equal to the RTL, and the placed design is held to
# its floorplan and scan targets. In CI the chain is judged after global
# placement, whose cells are not yet on their rows.
CLOCKS_otx_chain      := clk_sym
CLOCKS_flinders_otx   := clk_sym clk_fabric clk_scan
CHECK_STAGE_otx_chain    ?= 3_3_place_gp
CHECK_STAGE_flinders_otx ?= 3_place
EQUIV_BUDGET_S        ?= 900

define level_checks
$(1)_CHECK_DB  := $(abspath $($(1)_RESULTS))/$$(CHECK_STAGE_$(1)).odb
$(1)_EQUIV     := $(BUILD)/$(1)/equiv
$(1)_UNPLACED  := $$(if $$(filter 3_5_place_dp 3_6_place_repair_timing 3_place,$$(CHECK_STAGE_$(1))),0,1)
$(1)_CHECK_DEP := $$(if $$(filter 3_place,$$(CHECK_STAGE_$(1))),$$($(1)_STAMPS)/views.done,$$($(1)_STAMPS)/$$(CHECK_STAGE_$(1)).sha)

check-flow-$(1): $$($(1)_CHECK_DEP)
	mkdir -p $$($(1)_EQUIV)/in
	$$($(1)_FLOW) run RUN_SCRIPT=$$(abspath scripts/check_flow.tcl) RUN_LOG_NAME_STEM=check_flow \
	  CHECK_DB=$$($(1)_CHECK_DB) CHECK_UNPLACED_CELLS=$$($(1)_UNPLACED) \
	  CHECK_DEF=$$(patsubst %.odb,%.def,$$($(1)_CHECK_DB)) \
	  EQUIV_NETLIST=$$(abspath $$($(1)_EQUIV))/in/$(1).v

equiv-$(1): check-flow-$(1)
	rm -rf $$($(1)_EQUIV)/in/stages $$($(1)_EQUIV)/report.json
	cp -r $$($(1)_SYN)/stages $$($(1)_EQUIV)/in/stages
	$$(call equiv_reference,$(1),$$($(1)_SYN)/files.f,$$(LIBS_$(1)),$$($(1)_EQUIV)/in/$(1).ref.v,scan_out,$$(BLACKBOX_$(1)))
	$$(call equiv_job,$$($(1)_EQUIV),$(1),$$(LIBS_$(1)),$$(CLOCKS_$(1)),scan_en=0,$$(EQUIV_BUDGET_S))
	$$(call equiv_run,$$($(1)_EQUIV))

check-floorplan-$(1): $$($(1)_CHECK_DEP)
	$$($(1)_FLOW) run RUN_SCRIPT=$$(abspath scripts/check_floorplan.tcl) RUN_LOG_NAME_STEM=check_floorplan \
	  CHECK_DB=$$($(1)_CHECK_DB) CHECK_UNPLACED_CELLS=$$($(1)_UNPLACED) \
	  CHECK_SCAN=$$(abspath $$($(1)_RESULTS))/scan_chains.txt

.PHONY: check-flow-$(1) equiv-$(1) check-floorplan-$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call level_checks,$(level))))

# CI: the chain through global placement
ci-flow: check-flow-otx_chain
ci-equiv: equiv-otx_chain
ci-floorplan: check-floorplan-otx_chain
ci-layout: ci-model ci-reset ci-flow ci-equiv ci-floorplan ci-early

# The function checks need no layout, so they run beside it. Their output is
# shown once both have ended.
ci:
	mkdir -p $(CI_DIR)
	$(MAKE) ci-function > $(CI_DIR)/function.log 2>&1 & function_job=$$!; \
	status=0; $(MAKE) ci-layout || status=1; \
	wait $$function_job || status=1; \
	cat $(CI_DIR)/function.log; exit $$status

.PHONY: ci-layout

CI_CHAIN_DEF   = $(patsubst %.odb,%.def,$(otx_chain_CHECK_DB))
-include ci.mk

# both placed levels
check:
	$(MAKE) CHECK_STAGE_otx_chain=3_place \
	  $(foreach level,$(LEVELS),check-flow-$(level) equiv-$(level) check-floorplan-$(level))

FORCE:

-include scripts/checks.mk

include scripts/skew.mk
include scripts/handoff.mk
