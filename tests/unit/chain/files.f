../../../sim/macros/fakeregfile_128x64.sv
../../../sim/macros/fakeregfile_64x64.sv
../../../rtl/common/otx_clock_divider.sv
../../../rtl/common/otx_clock_mux.sv
../../../rtl/common/otx_clock_gate.sv
../../../rtl/common/otx_regfile_128x64.sv
../../../rtl/common/otx_regfile_64x64.sv
../../../rtl/chain/otx_chain_clocks.sv
../../../rtl/chain/otx_front_tone.sv
../../../rtl/chain/otx_front.sv
../../../rtl/chain/otx_gear_in.sv
../../../rtl/chain/otx_gear_out.sv
../../../rtl/chain/otx_out_control.sv
../../../rtl/chain/otx_out_buffer.sv
../../../rtl/chain/otx_out_window.sv
../../../rtl/chain/otx_out.sv
../../../rtl/chain/otx_xform_table_pkg.sv
../../../rtl/chain/otx_xform_butterfly.sv
../../../rtl/chain/otx_xform_coefficient.sv
../../../rtl/chain/otx_xform_combine.sv
../../../rtl/chain/otx_xform_control.sv
../../../rtl/chain/otx_xform_delay.sv
../../../rtl/chain/otx_xform_lane.sv
../../../rtl/chain/otx_xform_rotate.sv
../../../rtl/chain/otx_xform_stage.sv
../../../rtl/chain/otx_xform_twiddle.sv
../../../rtl/chain/otx_xform.sv
../../../rtl/chain/otx_chain.sv
otx_chain_model.sv
tb_otx_chain.sv
