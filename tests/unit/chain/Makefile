# ============================================================================
# Makefile    Chain unit testbench, four-state and Verilator runs
# ============================================================================

ROOT  := $(abspath ../../..)
include $(ROOT)/tools/tools.mk

BUILD := $(ROOT)/build/chain
TOP   := tb_otx_chain
TESTS := basic gaps reset
SEEDS := 1 2 3

# kit cells inside the clock multiplexer and the clock gates
CELLS       := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS := -v $(CELLS)/asap7sc7p5t_AO_RVT_TT_201020.v \
               -v $(CELLS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
               -v $(CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v

# XFORM=standin runs the behavioural transform in place of u_xform
XFORM   ?= rtl
LIST    := $(if $(filter standin,$(XFORM)),files_standin.f,files.f)
SOURCES := -F $(LIST) $(CELL_MODELS)
RUNS    := $(foreach test,$(TESTS),$(foreach seed,$(SEEDS),$(test).$(seed)))

.PHONY: all sim verilate break clean
all: sim verilate

# ----------------------------------------------------------------------------
# Four-state simulation
# ----------------------------------------------------------------------------

sim: $(addprefix $(BUILD)/$(XFORM)/sim/,$(addsuffix .log,$(RUNS)))
	@echo "four-state, $(XFORM) transform: $(words $^) runs passed"

$(BUILD)/$(XFORM)/sim/%.log: FORCE
	@mkdir -p $(dir $@)
	$(SIM) $(SOURCES) --top-module $(TOP) +test=$(basename $*) +seed=$(subst .,,$(suffix $*)) > $@ 2>&1
	@tail -n 1 $@ | grep -q '^BENCH PASS' || { tail -n 5 $@; exit 1; }

# ----------------------------------------------------------------------------
# Verilator
# ----------------------------------------------------------------------------

verilate: $(addprefix $(BUILD)/$(XFORM)/verilate/,$(addsuffix .log,$(RUNS)))
	@echo "verilator, $(XFORM) transform: $(words $^) runs passed"

$(BUILD)/$(XFORM)/verilate/V$(TOP): FORCE
	@mkdir -p $(dir $@)
	$(SIM_VERILATE) --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
	  $(SOURCES) --top-module $(TOP) -Mdir $(BUILD)/$(XFORM)/verilate > $(BUILD)/$(XFORM)/verilate/build.log 2>&1

$(BUILD)/$(XFORM)/verilate/%.log: $(BUILD)/$(XFORM)/verilate/V$(TOP)
	$< +test=$(basename $*) +seed=$(subst .,,$(suffix $*)) > $@ 2>&1
	@grep -v '^- ' $@ | tail -n 1 | grep -q '^BENCH PASS' || { tail -n 5 $@; exit 1; }

# ----------------------------------------------------------------------------
# Deliberate break: the emission wait one half cycle late must fail
# ----------------------------------------------------------------------------

break:
	@mkdir -p $(BUILD)/break
	sed "s/6'd61;/6'd62;/" $(ROOT)/rtl/chain/otx_out_control.sv > $(BUILD)/break/otx_out_control.sv
	sed "s#^\.\./\.\./\.\./rtl/chain/otx_out_control.sv#$(BUILD)/break/otx_out_control.sv#" $(LIST) \
	  | sed "s#^\.\./\.\./\.\./#$(ROOT)/#; s#^\([a-z_]*\.sv\)#$(CURDIR)/\1#" > $(BUILD)/break/files.f
	$(SIM) -f $(BUILD)/break/files.f $(CELL_MODELS) --top-module $(TOP) +test=basic > $(BUILD)/break/sim.log 2>&1 || true
	@tail -n 1 $(BUILD)/break/sim.log | grep -q '^BENCH FAIL' \
	  && echo "break detected: $$(tail -n 1 $(BUILD)/break/sim.log)" \
	  || { echo "break not detected"; exit 1; }

clean:
	rm -rf $(BUILD)/rtl $(BUILD)/standin $(BUILD)/break

FORCE:
