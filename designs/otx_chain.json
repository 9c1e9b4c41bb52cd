{
  "top": "otx_chain",
  "files": [
    "rtl/common/otx_bit_sync.sv",
    "rtl/common/otx_clock_divider.sv",
    "rtl/common/otx_clock_mux.sv",
    "rtl/common/otx_clock_gate.sv",
    "rtl/common/otx_reset_sync.sv",
    "rtl/common/otx_regfile_128x64.sv",
    "rtl/common/otx_regfile_64x64.sv",
    "rtl/chain/otx_xform_table_pkg.sv",
    "rtl/chain/otx_chain_clocks.sv",
    "rtl/chain/otx_front_tone.sv",
    "rtl/chain/otx_front.sv",
    "rtl/chain/otx_gear_in.sv",
    "rtl/chain/otx_xform_control.sv",
    "rtl/chain/otx_xform_coefficient.sv",
    "rtl/chain/otx_xform_delay.sv",
    "rtl/chain/otx_xform_butterfly.sv",
    "rtl/chain/otx_xform_stage.sv",
    "rtl/chain/otx_xform_rotate.sv",
    "rtl/chain/otx_xform_lane.sv",
    "rtl/chain/otx_xform_twiddle.sv",
    "rtl/chain/otx_xform_combine.sv",
    "rtl/chain/otx_xform.sv",
    "rtl/chain/otx_gear_out.sv",
    "rtl/chain/otx_out_control.sv",
    "rtl/chain/otx_out_buffer.sv",
    "rtl/chain/otx_out_window.sv",
    "rtl/chain/otx_out.sv",
    "rtl/chain/otx_chain.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_sym",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_sync",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "flinders_otx_tb",
    "files": [
      "rtl/common/otx_ram_64x256.sv",
      "rtl/top/otx_clock_phase.sv",
      "rtl/top/otx_clocks.sv",
      "rtl/top/otx_event_counter.sv",
      "rtl/top/otx_ahb.sv",
      "rtl/top/otx_core_registers.sv",
      "rtl/top/otx_cb_rx.sv",
      "rtl/top/otx_mapper.sv",
      "rtl/top/otx_grid.sv",
      "rtl/top/otx_coef.sv",
      "rtl/top/otx_reader.sv",
      "rtl/top/otx_seq.sv",
      "rtl/top/flinders_otx.sv",
      "model/otx_model_pkg.sv",
      "tb/flinders_otx_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_chain0",
    "plusargs": [
      "+test=workload",
      "+test=qpsk",
      "+test=qam16",
      "+test=qam64",
      "+test=prefixes",
      "+test=registers",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=sync_offsets",
      "+test=link_gaps",
      "+test=framing",
      "+test=wake"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/otx_model_pkg.sv",
  "macros": [
    {
      "name": "fakeregfile_128x64",
      "model": "sim/macros/fakeregfile_128x64.sv"
    },
    {
      "name": "fakeregfile_64x64",
      "model": "sim/macros/fakeregfile_64x64.sv"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/otx_chain/config.mk",
    "sdc": [
      "constraints/otx_chain.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
