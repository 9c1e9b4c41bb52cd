# ============================================================================
# xform.mk    Transform unit testbench runs
# ============================================================================

# Run from the repository root, alone or included by the Makefile:
#   make -f tests/unit/xform/xform.mk xform
#   make -f tests/unit/xform/xform.mk xform-broken

ifndef SIM
include tools/tools.mk
endif

PYTHON        ?= python3
XFORM_DIR     := tests/unit/xform
XFORM_BUILD   := build/xform
XFORM_WIDTHS  ?= 12 13
XFORM_SYMBOLS ?= 24
XFORM_SEED    ?= 1
XFORM_FLAGS   := --timescale 1ns/1ps -f $(XFORM_DIR)/xform.f --top xform_tb

XFORM_RTL := $(shell sed -n 's/^\(rtl\/.*\)/\1/p' $(XFORM_DIR)/xform.f)

.PHONY: xform xform-broken
.PRECIOUS: $(XFORM_BUILD)/vectors_w%/expected.hex

xform: $(foreach width,$(XFORM_WIDTHS),xform-sim-$(width) xform-verilate-$(width))

# ----------------------------------------------------------------------------
# Reference vectors
# ----------------------------------------------------------------------------

$(XFORM_BUILD)/vectors_w%/expected.hex: $(XFORM_DIR)/xform_vectors.py
	$(PYTHON) $< --width $* --symbols $(XFORM_SYMBOLS) --seed $(XFORM_SEED)$* --out $(@D)

# ----------------------------------------------------------------------------
# Four-state simulation
# ----------------------------------------------------------------------------

xform-sim-%: $(XFORM_BUILD)/vectors_w%/expected.hex
	$(SIM) $(XFORM_FLAGS) -G W=$* --seed $(XFORM_SEED) +vectors=$(XFORM_BUILD)/vectors_w$* \
	  > $(XFORM_BUILD)/sim_w$*.log 2>&1 || (tail -20 $(XFORM_BUILD)/sim_w$*.log; exit 1)
	tail -1 $(XFORM_BUILD)/sim_w$*.log | grep -qx "BENCH PASS"
	tail -3 $(XFORM_BUILD)/sim_w$*.log

# ----------------------------------------------------------------------------
# Two-state simulation through Verilator
# ----------------------------------------------------------------------------

xform-verilate-%: $(XFORM_BUILD)/vectors_w%/expected.hex
	$(SIM_VERILATE) --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 $(XFORM_FLAGS) \
	  -GW=$* --Mdir $(XFORM_BUILD)/verilate_w$* > $(XFORM_BUILD)/verilate_w$*_build.log 2>&1 \
	  || (tail -20 $(XFORM_BUILD)/verilate_w$*_build.log; exit 1)
	$(XFORM_BUILD)/verilate_w$*/Vxform_tb +vectors=$(XFORM_BUILD)/vectors_w$* \
	  > $(XFORM_BUILD)/verilate_w$*.log 2>&1 || (tail -20 $(XFORM_BUILD)/verilate_w$*.log; exit 1)
	grep -qx "BENCH PASS" $(XFORM_BUILD)/verilate_w$*.log
	grep -B2 -x "BENCH PASS" $(XFORM_BUILD)/verilate_w$*.log

# ----------------------------------------------------------------------------
# The bench must fail on a copy with the sign of every sine flipped
# ----------------------------------------------------------------------------

XFORM_BROKEN := $(XFORM_BUILD)/broken

xform-broken: $(XFORM_BUILD)/vectors_w12/expected.hex
	rm -rf $(XFORM_BROKEN)
	mkdir -p $(XFORM_BROKEN)/rtl/chain $(XFORM_BROKEN)/rtl/common
	for file in $(XFORM_RTL); do cp $$file $(XFORM_BROKEN)/$$file; done
	sed -i 's/twiddle_sine = twiddle_cosine(width, angle + 384);/twiddle_sine = -twiddle_cosine(width, angle + 384);/' \
	  $(XFORM_BROKEN)/rtl/chain/otx_xform_table_pkg.sv
	! cmp -s rtl/chain/otx_xform_table_pkg.sv $(XFORM_BROKEN)/rtl/chain/otx_xform_table_pkg.sv
	sed 's#^rtl/#$(XFORM_BROKEN)/rtl/#' $(XFORM_DIR)/xform.f > $(XFORM_BROKEN)/xform.f
	! $(SIM) --timescale 1ns/1ps -f $(XFORM_BROKEN)/xform.f --top xform_tb -G W=12 --seed $(XFORM_SEED) \
	  +vectors=$(XFORM_BUILD)/vectors_w12 > $(XFORM_BROKEN)/sim.log 2>&1
	grep -x "BENCH FAIL" $(XFORM_BROKEN)/sim.log
	grep -c "expected" $(XFORM_BROKEN)/sim.log
