# ============================================================================
# checks.mk    Project checks beside the sign-off command
# ============================================================================

# Included by the Makefile, or run alone with make -f scripts/checks.mk.
# Every check prints one PASS or FAIL line through scripts/run_check.sh and
# fails when it cannot run. checks-demo runs each check once on a bad input,
# where it must fail.

ifndef SIM
TOOLS_DIR      ?= tools
include $(TOOLS_DIR)/tools.mk
endif

ifeq ($(FLOW_HOME),)
$(error FLOW_HOME must name the OpenROAD-flow-scripts flow folder)
endif

# The simulator and layout tool are called through these entries of the tool
# layer: $(call sim_run,TOP,ARGUMENTS), SIM_NETLIST for netlists with the
# kit's cell models, and $(call pnr_batch,SCRIPT). Without them every check
# fails at its start, and the rest of the build is left alone.
CHECK_TOOLS_READY := $(and $(value sim_run),$(value pnr_batch),$(SIM_NETLIST))

.PHONY: check-tools
check-tools:
ifeq ($(CHECK_TOOLS_READY),)
	@echo "FAIL checks: tools/tools.mk lacks sim_run, SIM_NETLIST or pnr_batch"
	@exit 1
endif

CHECK_BUILD    ?= build/checks
ifeq ($(strip $(CHECK_BUILD)),)
$(error CHECK_BUILD must name the checks' build folder)
endif
RUN_CHECK      := scripts/run_check.sh
PYTHON         ?= python3

.PHONY: checks checks-demo check-scan check-reset check-slvt check-utilization check-flat

checks: check-scan check-reset check-slvt check-utilization check-flat check-gates-open check-gate-stuck check-sync-rtl \
        check-bus-paths

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# Routed views of both levels, as the layout flow leaves them. Flow outputs
# are never prerequisites here, so that a check cannot start a layout stage.
CHECK_CHAIN_RESULTS ?= build/otx_chain/orfs/results/asap7/otx_chain/base
CHECK_TOP_RESULTS   ?= build/flinders_otx/orfs/results/asap7/flinders_otx/base
CHECK_CHAIN_NETLIST ?= $(CHECK_CHAIN_RESULTS)/6_final.v
CHECK_CHAIN_DEF     ?= $(CHECK_CHAIN_RESULTS)/6_final.def
CHECK_CHAIN_SCAN    ?= $(CHECK_CHAIN_RESULTS)/scan_chains.txt
CHECK_TOP_NETLIST   ?= $(CHECK_TOP_RESULTS)/6_final.v
CHECK_TOP_DEF       ?= $(CHECK_TOP_RESULTS)/6_final.def
CHECK_TOP_SCAN      ?= $(CHECK_TOP_RESULTS)/scan_chains.txt
CHECK_CHAIN_SPEF    ?= build/otx_chain/otx_chain.spef
CHECK_TOP_SPEF      ?= build/flinders_otx/flinders_otx.spef
CHECK_CHAIN_VIEWS   ?= build/otx_chain/abstract
CHECK_CHAIN_SYNTH   ?= build/otx_chain/synth

CHECK_RTL_FILES     ?= $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------

CHECK_KIT      := $(FLOW_HOME)/platforms/asap7
CHECK_KIT_LEF  := $(CHECK_KIT)/lef
CHECK_KIT_LIB  := $(CHECK_KIT)/lib/NLDM
CHECK_KIT_SIM  := $(CHECK_KIT)/verilog/stdcell
CHECK_RC       := $(CHECK_KIT)/setRC.tcl

CHECK_CELL_LEFS := $(CHECK_KIT_LEF)/asap7_tech_1x_201209.lef \
                   $(foreach vt,L R SL,$(CHECK_KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CHECK_LEFS_otx_chain    := $(CHECK_CELL_LEFS) \
                           $(CHECK_KIT_LEF)/fakeregfile_128x64.lef $(CHECK_KIT_LEF)/fakeregfile_64x64.lef
CHECK_LEFS_flinders_otx := $(CHECK_CELL_LEFS) \
                           $(CHECK_KIT_LEF)/fakeregfile_128x64.lef $(CHECK_KIT_LEF)/fakeram7_64x256.lef \
                           $(CHECK_CHAIN_VIEWS)/otx_chain.lef

# $(call corner_libs,SS or FF)
corner_libs = $(foreach vt,LVT RVT SLVT, \
                $(CHECK_KIT_LIB)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                $(CHECK_KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                $(CHECK_KIT_LIB)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                $(CHECK_KIT_LIB)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
                $(CHECK_KIT_LIB)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)

# the memories have a typical view only, which serves every corner
CHECK_MACRO_LIBS := $(foreach macro,fakeregfile_128x64 fakeregfile_64x64 fakeram7_64x256, \
                      $(CHECK_KIT_LIB)/$(macro).lib)
CHECK_LIBS_slow  := $(call corner_libs,SS) $(CHECK_MACRO_LIBS)
CHECK_LIBS_fast  := $(call corner_libs,FF) $(CHECK_MACRO_LIBS)

# The kit's simulation models name only the RVT cells. The LVT and SLVT
# cells share their function, so run-time copies are made under their names.
# Every copy gives the register outputs 10 ps: with zero-delay clock buffers
# a deeper branch of a built clock tree would otherwise clock its flop after
# the flop before it on the chain had already changed. Shift timing itself
# is judged by flat timing in shift mode.
CHECK_CELLS      := $(CHECK_BUILD)/cells
CHECK_CELL_KIT   := $(sort $(wildcard $(CHECK_KIT_SIM)/asap7sc7p5t_*_RVT_TT_*.v))
CHECK_CELL_SIM   := $(foreach vt,R L SL,$(CHECK_CELLS)/asap7sc7p5t_$(vt).v)

$(CHECK_CELLS)/asap7sc7p5t_%.v: $(CHECK_CELL_KIT)
	mkdir -p $(@D)
	cat $^ | sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' \
	  -e 's/^\(\s*\)buf (\(QN\?\), int_fwire_IQN\?);/\1buf #(0.01) (\2, int_fwire_I\2);/' > $@
	grep -q 'buf #(0.01) (QN, int_fwire_IQN);' $@

# ============================================================================
# Scan shift
# ============================================================================

# Every chain of both levels is shifted in the netlists, with the chain
# partition's netlist linked into the top's. Twelve chains per chain
# partition, on the top's scan ports 12n to 12n + 11, and eight of the top.
CHECK_SCAN     := $(CHECK_BUILD)/scan
SCAN_SECONDS   ?= 600

.PHONY: check-scan-otx_chain check-scan-flinders_otx
check-scan: check-scan-otx_chain check-scan-flinders_otx

check-scan-otx_chain: $(CHECK_CELL_SIM) | check-tools
	@mkdir -p $(CHECK_SCAN)
	@$(RUN_CHECK) scan_shift $(CHECK_SCAN)/otx_chain.log $(SCAN_SECONDS) bash -c ' \
	  $(PYTHON) scripts/scan_lengths.py --ports 12 --own-chains 12 --record $(CHECK_CHAIN_SCAN) \
	    --netlist $(CHECK_CHAIN_NETLIST) -o $(CHECK_SCAN)/otx_chain.lengths && \
	  $(call sim_run,chain_scan_tb,$(SIM_NETLIST) $(CHECK_CELL_SIM) sim/macros/fakeregfile_128x64.sv \
	    sim/macros/fakeregfile_64x64.sv $(CHECK_CHAIN_NETLIST) tests/scan/scan_shift_checker.sv \
	    tests/scan/chain_scan_tb.sv +lengths=$(CHECK_SCAN)/otx_chain.lengths)'

check-scan-flinders_otx: $(CHECK_CELL_SIM) | check-tools
	@mkdir -p $(CHECK_SCAN)
	@$(RUN_CHECK) scan_shift $(CHECK_SCAN)/flinders_otx.log $(SCAN_SECONDS) bash -c ' \
	  $(PYTHON) scripts/scan_lengths.py --ports 56 --own-chains 8 --record $(CHECK_TOP_SCAN) \
	    --netlist $(CHECK_TOP_NETLIST) --block-record $(CHECK_CHAIN_SCAN) --block-ports 12 --blocks 4 \
	    -o $(CHECK_SCAN)/flinders_otx.lengths && \
	  $(call sim_run,top_scan_tb,$(SIM_NETLIST) $(CHECK_CELL_SIM) sim/macros/fakeregfile_128x64.sv \
	    sim/macros/fakeregfile_64x64.sv sim/macros/fakeram7_64x256.sv $(CHECK_CHAIN_NETLIST) \
	    $(CHECK_TOP_NETLIST) tests/scan/scan_shift_checker.sv tests/scan/top_scan_tb.sv \
	    +lengths=$(CHECK_SCAN)/flinders_otx.lengths)'

# ============================================================================
# Eight-reset record on the routed netlists
# ============================================================================

# The bench's sync_offsets run on the routed top netlist with the routed
# chain netlist in its four places, scan held off. The netlists run without
# delays, so the record shows each divider's phase and the first samples as
# the RTL gives them; flat timing covers the divider insertion across the
# height. The dividers are never reset, so the netlist starts from a random
# two-state value. The run takes about 40 minutes, and is not one of make
# checks. Its SYNC lines are kept beside its log.
CHECK_SYNC     := $(CHECK_BUILD)/sync
SYNC_SECONDS   ?= 3600

# $(call sync_run,NAME,PREFIX,FILES,WHAT,RUN_CHECK OPTIONS): the bench's
# sync_offsets run on FILES, its log and SYNC lines beside PREFIX
sync_run = $(RUN_CHECK) $(5) $(1) $(2).log $(SYNC_SECONDS) bash -c ' \
  $(call sim_run,flinders_otx_tb,$(3) model/otx_model_pkg.sv tb/flinders_otx_tb.sv +test=sync_offsets) \
    > $(2).sim.log 2>&1; \
  grep "^SYNC" $(2).sim.log > $(2).sync.txt; \
  if tail -n 1 $(2).sim.log | grep -q "^BENCH PASS"; then \
    echo "PASS $(1): the eight-reset run passes on $(4), record in $(2).sync.txt"; \
  else echo "FAIL $(1): see $(2).sim.log"; exit 1; fi'

SYNC_NETLIST_FILES = $(SIM_NETLIST) $(call sim_random_start,1,flinders_otx_tb.dut) \
  $(CHECK_CELL_SIM) sim/macros/fakeregfile_128x64.sv sim/macros/fakeregfile_64x64.sv \
  sim/macros/fakeram7_64x256.sv $(CHECK_CHAIN_NETLIST) $(CHECK_TOP_NETLIST)

check-sync-netlist: $(CHECK_CELL_SIM) | check-tools
	@mkdir -p $(CHECK_SYNC)
	@$(call sync_run,sync_netlist,$(CHECK_SYNC)/netlist,$(SYNC_NETLIST_FILES),the routed netlists)

# The same run on the RTL, whose SYNC table the netlist run must repeat
# (a few seconds).
check-sync-rtl: | check-tools
	@mkdir -p $(CHECK_SYNC)
	@$(call sync_run,sync_rtl,$(CHECK_SYNC)/rtl,$(RESET_CELLS) $(RESET_MACROS) $(CHECK_RTL_FILES),the RTL)

# Its bad input: an RTL copy whose dividers load the sync's phase one sym
# cycle off, so that every divider's phase is wrong.
DEMO_SYNC_FILE := rtl/common/otx_clock_divider.sv
demo-sync: | check-tools
	@mkdir -p $(CHECK_DEMO)/sync
	@$(call patched_rtl,$(DEMO_SYNC_FILE),s/sync_pulse ? WIDTH'(TARGET)/sync_pulse ? WIDTH'(TARGET + 1)/,$(CHECK_DEMO)/sync,sync_rtl,the sync load)
	@$(call sync_run,sync_rtl,$(CHECK_DEMO)/sync/rtl,$(RESET_CELLS) $(RESET_MACROS) \
	  $(call rtl_with,$(DEMO_SYNC_FILE),$(CHECK_DEMO)/sync),the RTL copy,--expect-fail)

.PHONY: check-sync-netlist check-sync-rtl demo-sync

# ============================================================================
# Reset from unknown
# ============================================================================

# The top's RTL in four states from an unknown start. The clock muxes are kit
# cells, taken from the kit's models.
CHECK_RESET    := $(CHECK_BUILD)/reset
RESET_SECONDS  ?= 300
RESET_CELLS    := $(CHECK_KIT_SIM)/asap7sc7p5t_INVBUF_RVT_TT_201020.v $(CHECK_KIT_SIM)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(CHECK_KIT_SIM)/asap7sc7p5t_AO_RVT_TT_201020.v
RESET_MACROS   := sim/macros/fakeregfile_128x64.sv sim/macros/fakeregfile_64x64.sv sim/macros/fakeram7_64x256.sv

# $(call reset_run,LOG,RTL FILES,RUN_CHECK OPTIONS)
reset_run = $(RUN_CHECK) $(3) reset_x $(1) $(RESET_SECONDS) \
              $(call sim_run,reset_x_tb,$(RESET_CELLS) $(RESET_MACROS) $(2) tests/reset/reset_x_tb.sv)

check-reset: | check-tools
	@mkdir -p $(CHECK_RESET)
	@$(call reset_run,$(CHECK_RESET)/reset_x.log,$(CHECK_RTL_FILES))

# ============================================================================
# Clock gates
# ============================================================================

# Every bench run on the RTL twice, as built and with +gates_open, which holds
# scan_en high so that every gate's test enable opens it. Both must pass with
# equal output digests. Then each otx_clock_gate instance in turn has its
# enable tied low, where some run must fail, and tied high, where every run
# must pass, since a gate held open costs only power. The clock gate and the
# clock multiplexers are kit cells, taken from the kit's models.
CHECK_GATES    := $(CHECK_BUILD)/gates
GATES_SECONDS  ?= 3600
GATES_JOBS     ?= 4
GATES_SIM       = $(call sim_run,flinders_otx_tb,$(RESET_CELLS) $(RESET_MACROS))
GATES_FIRST    ?= test=wake test=registers

# one simulator thread for each of the parallel runs
check-gates-open check-gate-stuck demo-gates-open demo-gate-stuck: SIM_THREADS = 1

.PHONY: checks-gates check-gates-open check-gate-stuck demo-gates-open demo-gate-stuck
checks-gates: check-gates-open check-gate-stuck demo-gates-open demo-gate-stuck

check-gates-open: | check-tools
	@$(RUN_CHECK) gates_open $(CHECK_GATES)/open.log $(GATES_SECONDS) \
	  $(PYTHON) scripts/gate_runs.py open --sim '$(GATES_SIM)' --jobs $(GATES_JOBS) --out $(CHECK_GATES)/open

check-gate-stuck: | check-tools
	@$(RUN_CHECK) gate_stuck $(CHECK_GATES)/stuck.log $(GATES_SECONDS) \
	  $(PYTHON) scripts/gate_runs.py stuck --sim '$(GATES_SIM)' --jobs $(GATES_JOBS) --first $(GATES_FIRST) \
	    --out $(CHECK_GATES)/stuck

# The open copy of the wake run gets another seed, so its digest must differ.
# The stuck check gets one more gate whose clock drives nothing, which no
# run can catch.
demo-gates-open: | check-tools
	@$(RUN_CHECK) --expect-fail gates_open $(CHECK_DEMO)/gates_open.log $(GATES_SECONDS) \
	  $(PYTHON) scripts/gate_runs.py open --sim '$(GATES_SIM)' --jobs 2 --only test=wake --open-extra +seed=2 \
	    --out $(CHECK_DEMO)/gates_open

demo-gate-stuck: | check-tools
	@$(RUN_CHECK) --expect-fail gate_stuck $(CHECK_DEMO)/gate_stuck.log $(GATES_SECONDS) \
	  $(PYTHON) scripts/gate_runs.py stuck --sim '$(GATES_SIM)' --jobs 2 --first $(GATES_FIRST) \
	    --decoy rtl/top/flinders_otx.sv:clk_sym --only u_decoy_gate --out $(CHECK_DEMO)/gate_stuck

# ============================================================================
# SLVT share and chain utilization
# ============================================================================

CHECK_PLACED   := $(CHECK_BUILD)/placed
SLVT_LIMIT     ?= 0.25
PLAN_UTILIZATION ?= 0.54
PLAN_TOLERANCE ?= 0.01
PNR_SECONDS    ?= 300

# $(call slvt_run,LEVEL,DEF,LIMIT,LOG,RUN_CHECK OPTIONS)
slvt_run = CHECK_LEFS='$(CHECK_LEFS_$(1))' CHECK_DEF=$(2) CHECK_LIMIT=$(3) \
             $(RUN_CHECK) $(5) slvt_share $(4) $(PNR_SECONDS) $(call pnr_batch,scripts/slvt_share.tcl)

.PHONY: check-slvt-otx_chain check-slvt-flinders_otx
check-slvt: check-slvt-otx_chain check-slvt-flinders_otx

check-slvt-otx_chain: | check-tools
	@mkdir -p $(CHECK_PLACED)
	@$(call slvt_run,otx_chain,$(CHECK_CHAIN_DEF),$(SLVT_LIMIT),$(CHECK_PLACED)/slvt_otx_chain.log)

check-slvt-flinders_otx: | check-tools
	@mkdir -p $(CHECK_PLACED)
	@$(call slvt_run,flinders_otx,$(CHECK_TOP_DEF),$(SLVT_LIMIT),$(CHECK_PLACED)/slvt_flinders_otx.log)

# $(call utilization_run,PLAN,LOG,RUN_CHECK OPTIONS)
utilization_run = CHECK_LEFS='$(CHECK_LEFS_otx_chain)' CHECK_DEF=$(CHECK_CHAIN_DEF) SYNTH_DIR=$(CHECK_CHAIN_SYNTH) \
                    PLAN_UTILIZATION=$(1) PLAN_TOLERANCE=$(PLAN_TOLERANCE) \
                    $(RUN_CHECK) $(3) chain_utilization $(2) $(PNR_SECONDS) \
                    $(call pnr_batch,scripts/chain_utilization.tcl)

check-utilization: | check-tools
	@mkdir -p $(CHECK_PLACED)
	@$(call utilization_run,$(PLAN_UTILIZATION),$(CHECK_PLACED)/utilization.log)

# ============================================================================
# Flat timing
# ============================================================================

# The top's netlist with the chain's netlist in each of the four places, in
# each mode at the slow and fast corners, on the parasitics that the flow
# extracted from each routed level and the built clock trees. FLAT_ROUTED = 0
# estimates parasitics from placement instead, with ideal clocks, for
# placed views named in CHECK_CHAIN_DEF and CHECK_TOP_DEF.
CHECK_FLAT       := $(CHECK_BUILD)/flat
FLAT_SECONDS     ?= 900
FLAT_ROUTED      ?= 1
ifeq ($(FLAT_ROUTED),1)
FLAT_SPEF_CHAIN  ?= $(CHECK_CHAIN_SPEF)
FLAT_SPEF_TOP    ?= $(CHECK_TOP_SPEF)
else
FLAT_SPEF_CHAIN  ?= $(CHECK_FLAT)/otx_chain.place.spef
FLAT_SPEF_TOP    ?= $(CHECK_FLAT)/flinders_otx.place.spef
endif
FLAT_SDC_func    ?= constraints/flinders_otx.flat.sdc
FLAT_SDC_shift   ?= constraints/flinders_otx.flat_shift.sdc
FLAT_SPEF         = - $(FLAT_SPEF_TOP) $(foreach chain,0 1 2 3,u_chain$(chain) $(FLAT_SPEF_CHAIN))

# Placement estimates of each level, remade on every run without FLAT_ROUTED.
# $(call flat_estimate,LEVEL,DEF,MORE LIBS,SPEF)
flat_estimate = CHECK_LEFS='$(CHECK_LEFS_$(1))' CHECK_LIBS='$(CHECK_LIBS_slow) $(3)' CHECK_DEF=$(2) \
                  CHECK_RC=$(CHECK_RC) CHECK_SPEF=$(4) $(call pnr_batch,scripts/placed_parasitics.tcl) \
                  > $(4:.spef=.log) 2>&1 || \
                  { echo "FAIL flat_timing: no placement estimate of $(1), see $(4:.spef=.log)"; exit 1; }

FLAT_ESTIMATE_CHAIN_LIBS :=
FLAT_ESTIMATE_TOP_LIBS   := $(CHECK_CHAIN_VIEWS)/otx_chain_slow.lib
FLAT_ESTIMATES = \
  $(call flat_estimate,otx_chain,$(CHECK_CHAIN_DEF),$(FLAT_ESTIMATE_CHAIN_LIBS),$(CHECK_FLAT)/otx_chain.place.spef) && \
  $(call flat_estimate,flinders_otx,$(CHECK_TOP_DEF),$(FLAT_ESTIMATE_TOP_LIBS),$(CHECK_FLAT)/flinders_otx.place.spef)

# $(call flat_run,MODE,CORNER,SDC,OUT,RUN_CHECK OPTIONS)
flat_run = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_LIBS='$(CHECK_LIBS_$(2))' FLAT_SDC='$(3)' \
             FLAT_NETLISTS='$(CHECK_CHAIN_NETLIST) $(CHECK_TOP_NETLIST)' FLAT_SPEF='$(FLAT_SPEF)' \
             FLAT_ROUTED=$(FLAT_ROUTED) FLAT_OUT=$(4) \
             $(RUN_CHECK) $(5) flat_timing $(4)/$(1)_$(2).log $(FLAT_SECONDS) $(call pnr_batch,scripts/flat_timing.tcl)

# The four runs take a few threads each, so they go one after another, and
# every run reports even when an earlier one failed.
check-flat: | check-tools
	@mkdir -p $(CHECK_FLAT)
	@$(if $(filter 1,$(FLAT_ROUTED)),true,$(FLAT_ESTIMATES))
	@for file in $(FLAT_SPEF_CHAIN) $(FLAT_SPEF_TOP) $(CHECK_CHAIN_NETLIST) $(CHECK_TOP_NETLIST); do \
	  test -s $$file || { echo "FAIL flat_timing: $$file is missing"; exit 1; }; \
	done
	@failed=0; \
	$(call flat_run,func,slow,$(FLAT_SDC_func),$(CHECK_FLAT)) || failed=$$((failed + 1)); \
	$(call flat_run,func,fast,$(FLAT_SDC_func),$(CHECK_FLAT)) || failed=$$((failed + 1)); \
	$(call flat_run,shift,slow,$(FLAT_SDC_shift),$(CHECK_FLAT)) || failed=$$((failed + 1)); \
	$(call flat_run,shift,fast,$(FLAT_SDC_shift),$(CHECK_FLAT)) || failed=$$((failed + 1)); \
	if [ $$failed -eq 0 ]; then echo "PASS flat_timing: 4 mode and corner runs"; \
	else echo "FAIL flat_timing: $$failed of 4 mode and corner runs"; exit 1; fi

# ============================================================================
# AHB outputs
# ============================================================================

# Every path, constrained or not, from rst_fabric_n and from the fabric reset
# synchronizer's flops to hreadyout, hresp and hrdata, on the routed top
# netlist. There must be none, so that the bus outputs change only at fabric
# edges.
CHECK_BUS_PATHS := $(CHECK_BUILD)/bus_paths
BUS_PATHS_SECONDS ?= 300

# $(call bus_paths_run,NETLIST,OUT,RUN_CHECK OPTIONS)
bus_paths_run = PATHS_LIBS='$(CHECK_LIBS_slow) $(CHECK_CHAIN_VIEWS)/otx_chain_slow.lib' PATHS_NETLIST=$(1) \
                  PATHS_SDC=constraints/flinders_otx.func.sdc PATHS_REPORT=$(2)/bus_paths.rpt \
                  $(RUN_CHECK) $(3) bus_output_paths $(2)/bus_paths.log $(BUS_PATHS_SECONDS) \
                  $(call pnr_batch,scripts/bus_output_paths.tcl)

check-bus-paths: | check-tools
	@mkdir -p $(CHECK_BUS_PATHS)
	@$(call bus_paths_run,$(CHECK_TOP_NETLIST),$(CHECK_BUS_PATHS))

.PHONY: check-bus-paths

# ============================================================================
# Bad inputs
# ============================================================================

# Each check once on an input that must fail it: a chain netlist with one
# scan stage bypassed, an RTL copy whose cb_ready register lost its reset,
# a lowered SLVT limit, a planned utilization the outline does not have, and
# flat timing with the top's own constraints, which leave the chains' half
# clocks undefined, and the eight-reset run on dividers whose sync phase is
# one sym cycle off.
CHECK_DEMO     := $(CHECK_BUILD)/demo

# $(call patched_rtl,FILE,SED EDIT,FOLDER,CHECK,WHAT): a copy of FILE in
# FOLDER with the edit made, which must change it; WHAT names the edited code
patched_rtl = sed "$(2)" $(1) > $(3)/$(notdir $(1)) && \
  { ! cmp -s $(1) $(3)/$(notdir $(1)) || { echo "FAIL demo $(4): $(5) was not found in $(1)"; exit 1; }; }

# $(call rtl_with,FILE,FOLDER): the RTL files with FILE taken from FOLDER
rtl_with = $(patsubst $(1),$(2)/$(notdir $(1)),$(CHECK_RTL_FILES))

.PHONY: demo-scan demo-reset demo-slvt demo-utilization demo-flat
checks-demo: demo-scan demo-reset demo-slvt demo-utilization demo-flat demo-gates-open demo-gate-stuck demo-sync \
             demo-bus-paths

demo-scan: $(CHECK_CELL_SIM) | check-tools
	@mkdir -p $(CHECK_DEMO)/scan
	@$(PYTHON) tests/scan/break_chain.py $(CHECK_CHAIN_NETLIST) $(CHECK_CHAIN_SCAN) 5 100 \
	  $(CHECK_DEMO)/scan/otx_chain.v > $(CHECK_DEMO)/scan/break.log
	@$(RUN_CHECK) --expect-fail scan_shift $(CHECK_DEMO)/scan/otx_chain.log $(SCAN_SECONDS) bash -c ' \
	  $(PYTHON) scripts/scan_lengths.py --ports 12 --own-chains 12 --record $(CHECK_CHAIN_SCAN) \
	    -o $(CHECK_DEMO)/scan/otx_chain.lengths && \
	  $(call sim_run,chain_scan_tb,$(SIM_NETLIST) $(CHECK_CELL_SIM) sim/macros/fakeregfile_128x64.sv \
	    sim/macros/fakeregfile_64x64.sv $(CHECK_DEMO)/scan/otx_chain.v tests/scan/scan_shift_checker.sv \
	    tests/scan/chain_scan_tb.sv +lengths=$(CHECK_DEMO)/scan/otx_chain.lengths)'

DEMO_RESET_FILE := rtl/top/otx_cb_rx.sv
demo-reset: | check-tools
	@mkdir -p $(CHECK_DEMO)/reset
	@$(call patched_rtl,$(DEMO_RESET_FILE),s/cb_ready <= 1'b0;/cb_ready <= cb_ready;/,$(CHECK_DEMO)/reset,reset_x,the cb_ready reset)
	@$(call reset_run,$(CHECK_DEMO)/reset/reset_x.log,$(call rtl_with,$(DEMO_RESET_FILE),$(CHECK_DEMO)/reset),--expect-fail)

# A top synthesized from an RTL copy whose hreadyout is also gated by the
# fabric reset synchronizer's output.
DEMO_BUS_FILE := rtl/top/otx_ahb.sv
demo-bus-paths: | check-tools
	@mkdir -p $(CHECK_DEMO)/bus_paths
	@$(call patched_rtl,$(DEMO_BUS_FILE),s/assign hreadyout = hreadyout_register;/assign hreadyout = hreadyout_register \&\& !reset_fabric;/,$(CHECK_DEMO)/bus_paths,bus_output_paths,the hreadyout assignment)
	@printf '%s\n' $(abspath $(call rtl_with,$(DEMO_BUS_FILE),$(CHECK_DEMO)/bus_paths)) > $(CHECK_DEMO)/bus_paths/files.f
	@$(call synth_run,flinders_otx,$(CHECK_DEMO)/bus_paths/files.f,constraints/flinders_otx.func.sdc,$(CHECK_LIBS_slow),$(CHECK_DEMO)/bus_paths,otx_chain) \
	  > $(CHECK_DEMO)/bus_paths/synth.log 2>&1 || { echo "FAIL demo bus_output_paths: synthesis, see $(CHECK_DEMO)/bus_paths/synth.log"; exit 1; }
	@$(call bus_paths_run,$(CHECK_DEMO)/bus_paths/flinders_otx.next.v,$(CHECK_DEMO)/bus_paths,--expect-fail)

.PHONY: demo-bus-paths

demo-slvt: | check-tools
	@mkdir -p $(CHECK_DEMO)
	@$(call slvt_run,otx_chain,$(CHECK_CHAIN_DEF),0.02,$(CHECK_DEMO)/slvt.log,--expect-fail)

demo-utilization: | check-tools
	@mkdir -p $(CHECK_DEMO)
	@$(call utilization_run,0.60,$(CHECK_DEMO)/utilization.log,--expect-fail)

demo-flat: | check-tools
	@mkdir -p $(CHECK_FLAT) $(CHECK_DEMO)/flat
	@$(if $(filter 1,$(FLAT_ROUTED)),true,$(FLAT_ESTIMATES))
	@$(call flat_run,func,slow,constraints/flinders_otx.func.sdc,$(CHECK_DEMO)/flat,--expect-fail)
