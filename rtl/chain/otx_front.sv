// ============================================================================
// otx_front.sv    Tone port registers, precoding, pilots and zeroing
// ============================================================================

module otx_front #(
  parameter int W = 11
) (
  input  logic           clk_half,
  input  logic           reset_half,
  input  logic           scan_en,
  input  logic [1:0]     cfg_modulation,
  input  logic [63:0]    tone_lab0,
  input  logic [63:0]    tone_lab1,
  input  logic [127:0]   tone_coef,
  input  logic           tone_valid,
  input  logic           tone_first,
  input  logic           tone_packet,
  input  logic           tone_pilot,
  output logic [16*W-1:0] tone_data,
  output logic           packet_first,
  output logic           tone_busy
);

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------

  logic [1:0]   modulation;
  logic [63:0]  label0;
  logic [63:0]  label1;
  logic [127:0] coef;
  logic [5:0]   word;
  logic         polarity;

  always_ff @(posedge clk_half) begin
    modulation <= cfg_modulation;
    label0     <= tone_lab0;
    label1     <= tone_lab1;
    coef       <= tone_coef;
  end

  // word index and per-symbol flags
  always_ff @(posedge clk_half) begin
    if (tone_valid) begin
      if (tone_first) begin
        word         <= 6'd0;
        polarity     <= tone_pilot;
        packet_first <= tone_packet;
      end else begin
        word <= word + 6'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------

  // valid capture and its delay through the two tone stages
  logic       valid_capture;
  logic [2:0] valid_delay;
  logic [1:0] reset_delay;
  logic       clock_enable;
  logic       clk_tone;

  always_ff @(posedge clk_half) begin
    if (reset_half) begin
      valid_capture <= 1'b0;
      valid_delay   <= '0;
    end else begin
      valid_capture <= tone_valid;
      valid_delay   <= {valid_delay[1:0], valid_capture};
    end
  end

  always_ff @(posedge clk_half) begin
    reset_delay <= {reset_delay[0], reset_half};
  end

  // The tone stages have no reset of their own, but they are held open
  // through reset so that they load defined values before the first symbol.
  assign clock_enable = reset_half || (|reset_delay) || valid_capture || (|valid_delay[1:0]);

  // word w leaves the front two half edges after its capture
  assign tone_busy = |valid_delay;

  otx_clock_gate u_clock_gate (
    .clk         (clk_half),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_tone)
  );

  enable_in_reset : assert property (@(posedge clk_half) reset_half |-> clock_enable);

  // --------------------------------------------------------------------------
  // Coefficient multiples
  // --------------------------------------------------------------------------

  // h, 3h, 5h and 7h of each of the eight coefficients, 19 bits each, shared
  // by the four tones of a group
  logic [607:0] multiples;

  for (genvar entry = 0; entry < 8; entry++) begin : g_coefficient
    logic signed [15:0] h;
    logic signed [18:0] single;

    assign h      = coef[16*entry +: 16];
    assign single = 19'(h);

    assign multiples[76*entry +: 19]      = single;
    assign multiples[76*entry + 19 +: 19] = (single <<< 1) + single;
    assign multiples[76*entry + 38 +: 19] = (single <<< 2) + single;
    assign multiples[76*entry + 57 +: 19] = (single <<< 3) - single;
  end

  // --------------------------------------------------------------------------
  // Eight tones
  // --------------------------------------------------------------------------

  for (genvar lane = 0; lane < 8; lane++) begin : g_tone
    localparam int GROUP = lane / 4;

    otx_front_tone #(
      .W    (W),
      .LANE (lane)
    ) u_tone (
      .clk_half   (clk_tone),
      .modulation (modulation),
      .word       (word),
      .polarity   (polarity),
      .label0     (label0[8*lane +: 8]),
      .label1     (label1[8*lane +: 8]),
      .multiples  (multiples[304*GROUP +: 304]),
      .tone_re    (tone_data[2*lane*W +: W]),
      .tone_im    (tone_data[(2*lane+1)*W +: W])
    );
  end

endmodule
