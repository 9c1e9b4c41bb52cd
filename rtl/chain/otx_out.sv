// ============================================================================
// otx_out.sv    Output buffer, prefix, window and port registers
// ============================================================================

module otx_out #(
  parameter int W = 11
) (
  input  logic            clk_sym,
  input  logic            clk_half,
  input  logic            reset_sym,
  input  logic            reset_half,
  input  logic            scan_en,
  input  logic            half_first,
  input  logic [1:0]      cfg_prefix,
  input  logic [1:0]      cfg_window,
  input  logic            word_valid,
  input  logic            word_first,
  input  logic            word_packet,
  input  logic [5:0]      word_index,
  input  logic [16*W-1:0] word_data,
  input  logic            gear_enable,
  output logic [159:0]    tx_iq,
  output logic            tx_valid
);

  // settings
  logic [1:0] prefix;
  logic [1:0] window;

  always_ff @(posedge clk_half) begin
    prefix <= cfg_prefix;
    window <= cfg_window;
  end

  // --------------------------------------------------------------------------
  // Clock gates
  // --------------------------------------------------------------------------

  // Open while the output gearbox is, while a word arrives, and while a
  // symbol waits in the buffer or is being sent.
  logic control_busy;
  logic window_busy;
  logic busy;

  assign busy = gear_enable || word_valid || control_busy || window_busy;

  logic [1:0] reset_delay_half;
  logic       enable_half;
  logic       clk_out_half;

  always_ff @(posedge clk_half) begin
    reset_delay_half <= {reset_delay_half[0], reset_half};
  end

  assign enable_half = reset_half || (|reset_delay_half) || busy;

  otx_clock_gate u_clock_gate_half (
    .clk         (clk_half),
    .enable      (enable_half),
    .test_enable (scan_en),
    .gated_clk   (clk_out_half)
  );

  enable_half_in_reset : assert property (@(posedge clk_half) reset_half |-> enable_half);

  logic [1:0] reset_delay_sym;
  logic       enable_sym;
  logic       clk_out_sym;

  always_ff @(posedge clk_sym) begin
    reset_delay_sym <= {reset_delay_sym[0], reset_sym};
  end

  assign enable_sym = reset_sym || (|reset_delay_sym) || busy;

  otx_clock_gate u_clock_gate_sym (
    .clk         (clk_sym),
    .enable      (enable_sym),
    .test_enable (scan_en),
    .gated_clk   (clk_out_sym)
  );

  enable_sym_in_reset : assert property (@(posedge clk_sym) reset_sym |-> enable_sym);

  // --------------------------------------------------------------------------
  // Datapath
  // --------------------------------------------------------------------------

  // sequencing
  logic [6:0] write_address;
  logic [1:0] write_rotate;
  logic       beat_valid;
  logic [5:0] beat_base;
  logic       beat_slot;
  logic [1:0] beat_lead;
  logic       beat_packet;

  otx_out_control u_control (
    .clk_half      (clk_out_half),
    .reset_half    (reset_half),
    .prefix        (prefix),
    .word_valid    (word_valid),
    .word_first    (word_first),
    .word_packet   (word_packet),
    .word_index    (word_index),
    .write_address (write_address),
    .write_rotate  (write_rotate),
    .beat_valid    (beat_valid),
    .beat_base     (beat_base),
    .beat_slot     (beat_slot),
    .beat_lead     (beat_lead),
    .beat_packet   (beat_packet),
    .busy          (control_busy)
  );

  // buffer
  logic [16*W-1:0] beat_data;

  otx_out_buffer #(
    .W (W)
  ) u_buffer (
    .clk_sym       (clk_sym),
    .clk_half      (clk_half),
    .clk_beat      (clk_out_sym),
    .half_first    (half_first),
    .write_enable  (word_valid),
    .write_address (write_address),
    .write_rotate  (write_rotate),
    .word_data     (word_data),
    .read_enable   (beat_valid),
    .read_slot     (beat_slot),
    .read_base     (beat_base),
    .beat_data     (beat_data)
  );

  // window and port
  otx_out_window #(
    .W (W)
  ) u_window (
    .clk_half    (clk_half),
    .clk_window  (clk_out_half),
    .reset_half  (reset_half),
    .window      (window),
    .beat_valid  (beat_valid),
    .beat_base   (beat_base),
    .beat_lead   (beat_lead),
    .beat_packet (beat_packet),
    .beat_data   (beat_data),
    .tx_iq       (tx_iq),
    .tx_valid    (tx_valid),
    .busy        (window_busy)
  );

endmodule
