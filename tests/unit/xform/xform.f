// ============================================================================
// xform.f    Transform unit testbench sources
// ============================================================================
rtl/chain/otx_xform_table_pkg.sv
rtl/chain/otx_xform_control.sv
rtl/chain/otx_xform_delay.sv
rtl/chain/otx_xform_butterfly.sv
rtl/chain/otx_xform_stage.sv
rtl/chain/otx_xform_twiddle.sv
rtl/chain/otx_xform_rotate.sv
rtl/chain/otx_xform_coefficient.sv
rtl/chain/otx_xform_lane.sv
rtl/chain/otx_xform_combine.sv
rtl/chain/otx_xform.sv
rtl/common/otx_regfile_64x64.sv
sim/macros/fakeregfile_64x64.sv
tests/unit/xform/xform_tb.sv
