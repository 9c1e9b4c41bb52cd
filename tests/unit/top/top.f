rtl/common/otx_bit_sync.sv
rtl/common/otx_clock_divider.sv
rtl/common/otx_clock_mux.sv
rtl/common/otx_clock_gate.sv
rtl/common/otx_reset_sync.sv
rtl/common/otx_ram_64x256.sv
rtl/common/otx_regfile_128x64.sv
sim/macros/fakeregfile_128x64.sv
sim/macros/fakeram7_64x256.sv
rtl/top/otx_clock_phase.sv
rtl/top/otx_clocks.sv
rtl/top/otx_cb_rx.sv
rtl/top/otx_seq.sv
rtl/top/otx_mapper.sv
rtl/top/otx_grid.sv
rtl/top/otx_coef.sv
rtl/top/otx_reader.sv
rtl/top/otx_event_counter.sv
rtl/top/otx_core_registers.sv
rtl/top/otx_ahb.sv
rtl/top/flinders_otx.sv
tests/unit/top/otx_chain_stub.sv
tests/unit/top/top_tb.sv
