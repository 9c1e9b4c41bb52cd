// ============================================================================
// otx_xform_butterfly.sv    Delay-feedback radix-2 butterfly
// ============================================================================

module otx_xform_butterfly #(
  parameter int W     = 11,
  parameter bit SCALE = 1
) (
  input  logic                clk,
  input  logic                second,
  input  logic                rotate,
  input  logic signed [W-1:0] delayed_re,
  input  logic signed [W-1:0] delayed_im,
  input  logic signed [W-1:0] in_re,
  input  logic signed [W-1:0] in_im,
  output logic signed [W-1:0] feed_re,
  output logic signed [W-1:0] feed_im,
  output logic signed [W-1:0] out_re,
  output logic signed [W-1:0] out_im
);

  localparam logic signed [W-1:0] HIGH = {1'b0, {(W-1){1'b1}}};
  localparam logic signed [W-1:0] LOW  = {1'b1, {(W-1){1'b0}}};

  // ==========================================================================
  // Word arithmetic
  // ==========================================================================

  function automatic logic signed [W-1:0] saturate(input logic signed [W:0] value);
    if (value[W] != value[W-1]) begin
      saturate = value[W] ? LOW : HIGH;
    end else begin
      saturate = value[W-1:0];
    end
  endfunction

  // (v + 1) >>> 1 of a sum always fits W bits
  function automatic logic signed [W-1:0] scale_sum(input logic signed [W:0] value);
    logic signed [W:0] rounded;
    rounded   = value + 1;
    scale_sum = rounded[W:1];
  endfunction

  // (a - b + 1) >>> 1 reaches 2^(W-1) only for a = HIGH and b = LOW, and is
  // held at HIGH. The case is found from the operands, beside the adder.
  function automatic logic signed [W-1:0] scale_difference(input logic signed [W-1:0] a,
                                                           input logic signed [W-1:0] b);
    logic signed [W:0] rounded;
    rounded = a - b + 1;
    if (a == HIGH && b == LOW) begin
      scale_difference = HIGH;
    end else begin
      scale_difference = rounded[W:1];
    end
  endfunction

  // ==========================================================================
  // Sum and difference
  // ==========================================================================

  logic signed [W-1:0] top_re;
  logic signed [W-1:0] top_im;
  logic signed [W-1:0] bottom_re;
  logic signed [W-1:0] bottom_im;

  generate
    if (SCALE) begin : g_scale
      assign top_re    = scale_sum(delayed_re + in_re);
      assign top_im    = scale_sum(delayed_im + in_im);
      assign bottom_re = scale_difference(delayed_re, in_re);
      assign bottom_im = scale_difference(delayed_im, in_im);
    end else begin : g_saturate
      assign top_re    = saturate(delayed_re + in_re);
      assign top_im    = saturate(delayed_im + in_im);
      assign bottom_re = saturate(delayed_re - in_re);
      assign bottom_im = saturate(delayed_im - in_im);
    end
  endgenerate

  // ==========================================================================
  // Delayed sample, times +j where asked
  // ==========================================================================

  logic signed [W-1:0] passed_re;
  logic signed [W-1:0] passed_im;

  always_comb begin
    if (rotate) begin
      passed_re = (delayed_im == LOW) ? HIGH : -delayed_im;
      passed_im = delayed_re;
    end else begin
      passed_re = delayed_re;
      passed_im = delayed_im;
    end
  end

  // ==========================================================================
  // Feedback and output registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (second) begin
      feed_re <= bottom_re;
      feed_im <= bottom_im;
      out_re  <= top_re;
      out_im  <= top_im;
    end else begin
      feed_re <= in_re;
      feed_im <= in_im;
      out_re  <= passed_re;
      out_im  <= passed_im;
    end
  end

endmodule
