// ============================================================================
// otx_chain.sv    Transmit chain partition, one antenna and channel
// ============================================================================

module otx_chain #(
  parameter int W = 11
) (
  input  logic         clk_sym,
  input  logic         sync,
  input  logic         rst_sync,
  input  logic         strobe,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out,
  input  logic [1:0]   cfg_modulation,
  input  logic [1:0]   cfg_prefix,
  input  logic [1:0]   cfg_window,
  input  logic [63:0]  tone_lab0,
  input  logic [63:0]  tone_lab1,
  input  logic [127:0] tone_coef,
  input  logic         tone_valid,
  input  logic         tone_first,
  input  logic         tone_packet,
  input  logic         tone_pilot,
  output logic [159:0] tx_iq,
  output logic         tx_valid
);

  // Cycles from start to out_first of u_xform. Its parity sets the phase of
  // the output gearbox, which u_gear_out checks with an assertion.
  localparam int XFORM_LATENCY = 144;

  // scan chains are stitched in layout
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  logic clk_half;
  logic reset_sym;
  logic reset_half;
  logic half_first;

  otx_chain_clocks u_clocks (
    .clk_sym    (clk_sym),
    .sync       (sync),
    .rst_sync   (rst_sync),
    .scan_mode  (scan_mode),
    .clk_half   (clk_half),
    .reset_sym  (reset_sym),
    .reset_half (reset_half),
    .half_first (half_first)
  );

  // --------------------------------------------------------------------------
  // Front end and input gearbox
  // --------------------------------------------------------------------------

  logic [16*W-1:0] tone_data;
  logic            packet_first;
  logic            tone_busy;

  otx_front #(
    .W (W)
  ) u_front (
    .clk_half       (clk_half),
    .reset_half     (reset_half),
    .scan_en        (scan_en),
    .cfg_modulation (cfg_modulation),
    .tone_lab0      (tone_lab0),
    .tone_lab1      (tone_lab1),
    .tone_coef      (tone_coef),
    .tone_valid     (tone_valid),
    .tone_first     (tone_first),
    .tone_packet    (tone_packet),
    .tone_pilot     (tone_pilot),
    .tone_data      (tone_data),
    .packet_first   (packet_first),
    .tone_busy      (tone_busy)
  );

  logic           start;
  logic [8*W-1:0] group_data;

  otx_gear_in #(
    .W (W)
  ) u_gear_in (
    .clk_sym    (clk_sym),
    .reset_sym  (reset_sym),
    .scan_en    (scan_en),
    .half_first (half_first),
    .strobe     (strobe),
    .tone_data  (tone_data),
    .tone_busy  (tone_busy),
    .start      (start),
    .group_data (group_data)
  );

  // --------------------------------------------------------------------------
  // Transform
  // --------------------------------------------------------------------------

  logic           out_first;
  logic           out_valid;
  logic [8*W-1:0] out_data;
  logic           xform_enable;

  otx_xform #(
    .W (W)
  ) u_xform (
    .clk          (clk_sym),
    .reset        (reset_sym),
    .scan_en      (scan_en),
    .start        (start),
    .in_data      (group_data),
    .out_first    (out_first),
    .out_valid    (out_valid),
    .out_data     (out_data),
    .clock_enable (xform_enable)
  );

  // --------------------------------------------------------------------------
  // Output gearbox, buffer and port
  // --------------------------------------------------------------------------

  logic            word_valid;
  logic            word_first;
  logic            word_packet;
  logic [5:0]      word_index;
  logic [16*W-1:0] word_data;
  logic            gear_enable;

  otx_gear_out #(
    .W           (W),
    .INPUT_STAGE (XFORM_LATENCY % 2 == 1)
  ) u_gear_out (
    .clk_sym      (clk_sym),
    .reset_sym    (reset_sym),
    .scan_en      (scan_en),
    .half_first   (half_first),
    .start        (start),
    .packet_first (packet_first),
    .out_first    (out_first),
    .out_valid    (out_valid),
    .out_data     (out_data),
    .xform_enable (xform_enable),
    .word_valid   (word_valid),
    .word_first   (word_first),
    .word_packet  (word_packet),
    .word_index   (word_index),
    .word_data    (word_data),
    .clock_enable (gear_enable)
  );

  otx_out #(
    .W (W)
  ) u_out (
    .clk_sym     (clk_sym),
    .clk_half    (clk_half),
    .reset_sym   (reset_sym),
    .reset_half  (reset_half),
    .scan_en     (scan_en),
    .half_first  (half_first),
    .cfg_prefix  (cfg_prefix),
    .cfg_window  (cfg_window),
    .word_valid  (word_valid),
    .word_first  (word_first),
    .word_packet (word_packet),
    .word_index  (word_index),
    .word_data   (word_data),
    .gear_enable (gear_enable),
    .tx_iq       (tx_iq),
    .tx_valid    (tx_valid)
  );

endmodule
