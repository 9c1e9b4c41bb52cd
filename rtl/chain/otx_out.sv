// ============================================================================
// otx_out.sv    Output buffer, prefix, window and port registers
// ============================================================================

module otx_out #(
  parameter int W = 11
) (
  input  logic            clk_sym,
  input  logic            clk_half,
  input  logic            reset_half,
  input  logic            half_first,
  input  logic [1:0]      cfg_prefix,
  input  logic [1:0]      cfg_window,
  input  logic            word_valid,
  input  logic            word_first,
  input  logic            word_packet,
  input  logic [5:0]      word_index,
  input  logic [16*W-1:0] word_data,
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

  // sequencing
  logic [6:0] write_address;
  logic [1:0] write_rotate;
  logic       beat_valid;
  logic [5:0] beat_base;
  logic       beat_slot;
  logic [1:0] beat_lead;
  logic       beat_packet;

  otx_out_control u_control (
    .clk_half      (clk_half),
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
    .beat_packet   (beat_packet)
  );

  // buffer
  logic [16*W-1:0] beat_data;

  otx_out_buffer #(
    .W (W)
  ) u_buffer (
    .clk_sym       (clk_sym),
    .clk_half      (clk_half),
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
    .reset_half  (reset_half),
    .window      (window),
    .beat_valid  (beat_valid),
    .beat_base   (beat_base),
    .beat_lead   (beat_lead),
    .beat_packet (beat_packet),
    .beat_data   (beat_data),
    .tx_iq       (tx_iq),
    .tx_valid    (tx_valid)
  );

endmodule
