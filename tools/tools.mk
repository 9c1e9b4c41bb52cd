# ============================================================================
# tools.mk    Tool commands used by the Makefile
# ============================================================================

# simulation, four-state, compile and run in one step
SIM            ?= poppy sim
# simulation, Verilator front end of the same simulator
SIM_VERILATE   ?= poppy verilate
# synthesis
SYNTH          ?= gatesyn
# placement and routing (OpenROAD command set)
PNR            ?= laypnr
# equivalence checking
EQUIV          ?= eqcheck

SIM_THREADS    ?= 4
PNR_THREADS    ?= 4

# $(call sim_run,TOP,ARGUMENTS): a testbench top with its files and plusargs
sim_run        = $(SIM) --top $(1) --threads $(SIM_THREADS) $(2)
# netlists run with the kit's cell models, their timing paths and checks off
SIM_NETLIST    := -nospecify

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# $(call synth_run,TOP,FILELIST,SDC,LIBS,OUT,BLACKBOXES)
synth_run = $(SYNTH) $(TOOLS_DIR)/synth.tcl top=$(1) files=$(2) sdc=$(3) libs='$(4)' \
            out=$(5) blackbox='$(6)' threads=$(SYNTH_THREADS)

# reference of the RTL for the equivalence check, scan outputs removed
# $(call equiv_reference,TOP,FILELIST,LIBS,OUT,PORTS,BLACKBOXES)
equiv_reference = $(SYNTH) ref --top $(1) $(foreach lib,$(3),--lib $(lib)) \
                  $(foreach port,$(5),--remove-port $(port)) $(foreach box,$(6),--blackbox $(box)) \
                  --ignore-assertions --threads $(SYNTH_THREADS) -o $(4) -f $(2)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# the layout flow runs the OpenROAD command set through this program
PNR_EXE        := $(shell command -v $(PNR))

# $(call pnr_batch,SCRIPT): one layout script, settings in the environment
pnr_batch      = $(PNR) -threads $(PNR_THREADS) -no_init -no_splash -exit $(1)

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# The checker refuses paths through a symbolic link and inputs in its own
# folder, so it runs in the real folder with its inputs in in/.
# $(call equiv_job,FOLDER,TOP,LIBS,CLOCKS,CONSTANTS,BUDGET_S)
equiv_job = $(TOOLS_DIR)/equiv_job.sh $(1) $(2) '$(3)' '$(4)' '$(5)' $(6) $(EQUIV_THREADS)
# $(call equiv_run,FOLDER): only exit 0 is a proof
equiv_run = cd $$(realpath $(1)) && $(EQUIV) --config job.yaml

# $(call sim_random_start,SEED,SCOPE): the instance under SCOPE started from
# a random two-state value, as a netlist needs for registers never reset
sim_random_start = --two-state=random:$(1) --two-state-scope $(2)
