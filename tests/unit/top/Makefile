# ============================================================================
# Makefile    Top-level unit testbench with chain stubs
# ============================================================================

ROOT    := $(abspath ../../..)
include $(ROOT)/tools/tools.mk

BUILD   := $(ROOT)/build/top/unit
CELLS   := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
LIBRARY := -v $(CELLS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v -v $(CELLS)/asap7sc7p5t_AO_RVT_TT_201020.v \
           -v $(CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v
TESTS   := link registers errors sync resets
SEEDS   := 1 2 3

.PHONY: all four-state verilator chain clean

all: four-state verilator

# Every test in the four-state simulator. A run passes on its last line.
four-state:
	@mkdir -p $(BUILD)
	@cd $(ROOT) && for test in $(TESTS); do \
	  $(SIM) --timescale 1ps/1ps --threads 4 --seed 1 $(LIBRARY) -f tests/unit/top/top.f \
	    --top top_tb +test=$$test > $(BUILD)/$$test.four-state.log 2>&1; \
	  grep -q "^BENCH PASS" $(BUILD)/$$test.four-state.log \
	    && ! grep -q "^BENCH FAIL" $(BUILD)/$$test.four-state.log \
	    || { echo "FAIL $$test (four-state)"; exit 1; }; \
	  echo "pass $$test (four-state)"; \
	done

# Every test in Verilator, from random register contents
verilator:
	@mkdir -p $(BUILD)
	@cd $(ROOT) && $(SIM_VERILATE) --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
	  --timescale 1ps/1ps --top-module top_tb -Mdir $(BUILD)/obj $(LIBRARY) \
	  -f tests/unit/top/top.f > $(BUILD)/verilate.log 2>&1 \
	  || { echo "FAIL build (verilator)"; exit 1; }
	@for test in $(TESTS); do for seed in $(SEEDS); do \
	  $(BUILD)/obj/Vtop_tb +test=$$test +verilator+seed+$$seed +verilator+rand+reset+2 \
	    > $(BUILD)/$$test.$$seed.verilator.log 2>&1; \
	  grep -q "^BENCH PASS" $(BUILD)/$$test.$$seed.verilator.log \
	    && ! grep -q "^BENCH FAIL" $(BUILD)/$$test.$$seed.verilator.log \
	    || { echo "FAIL $$test seed $$seed (verilator)"; exit 1; }; \
	  echo "pass $$test seed $$seed (verilator)"; \
	done; done

# Every test in the four-state simulator with the chain RTL in place of the
# stub. Packages of the chain are read first.
CHAIN_FILES := rtl/common/otx_regfile_64x64.sv sim/macros/fakeregfile_64x64.sv \
               $(patsubst $(ROOT)/%,%,$(wildcard $(ROOT)/rtl/chain/*_pkg.sv)) \
               $(patsubst $(ROOT)/%,%,$(filter-out %_pkg.sv,$(wildcard $(ROOT)/rtl/chain/*.sv)))

chain:
	@mkdir -p $(BUILD)
	@grep -v otx_chain_stub top.f > $(BUILD)/top_chain.f
	@cd $(ROOT) && for test in $(TESTS); do \
	  $(SIM) --timescale 1ps/1ps --threads 4 --seed 1 $(LIBRARY) $(CHAIN_FILES) \
	    -f $(BUILD)/top_chain.f --top top_tb +test=$$test > $(BUILD)/$$test.chain.log 2>&1; \
	  grep -q "^BENCH PASS" $(BUILD)/$$test.chain.log \
	    && ! grep -q "^BENCH FAIL" $(BUILD)/$$test.chain.log \
	    || { echo "FAIL $$test (chain)"; exit 1; }; \
	  echo "pass $$test (chain)"; \
	done

clean:
	rm -rf $(BUILD)
