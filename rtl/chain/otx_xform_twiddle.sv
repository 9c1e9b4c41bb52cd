// ============================================================================
// otx_xform_twiddle.sv    Two-cycle complex twiddle multiplier
// ============================================================================

module otx_xform_twiddle #(
  parameter int W = 11
) (
  input  logic                clk,
  input  logic signed [W-1:0] in_re,
  input  logic signed [W-1:0] in_im,
  input  logic signed [W+1:0] cosine,
  input  logic signed [W+1:0] sine,
  output logic signed [W-1:0] out_re,
  output logic signed [W-1:0] out_im
);

  // The coefficients are split at bit SPLIT into a signed upper and an
  // unsigned lower part. Each cycle-1 tree then holds half the partial
  // products, and cycle 2 adds the two sums.
  localparam int SPLIT = (W + 2) / 2;
  localparam int UPPER = 2 * W - SPLIT + 3;
  localparam int LOWER = W + SPLIT + 2;
  localparam int TOTAL = UPPER;

  localparam logic signed [W-1:0]     HIGH  = {1'b0, {(W-1){1'b1}}};
  localparam logic signed [W-1:0]     LOW   = {1'b1, {(W-1){1'b0}}};
  localparam logic signed [LOWER-1:0] ROUND = LOWER'(1) <<< (W - 1);

  function automatic logic signed [W-1:0] saturate(input logic signed [W+2:0] value);
    if (value > HIGH) begin
      saturate = HIGH;
    end else if (value < LOW) begin
      saturate = LOW;
    end else begin
      saturate = value[W-1:0];
    end
  endfunction

  // ==========================================================================
  // Cycle 1: upper and lower sums of products
  // ==========================================================================

  logic signed [W+1-SPLIT:0] cosine_upper;
  logic signed [W+1-SPLIT:0] sine_upper;
  logic signed [SPLIT:0]     cosine_lower;
  logic signed [SPLIT:0]     sine_lower;

  assign cosine_upper = cosine[W+1:SPLIT];
  assign sine_upper   = sine[W+1:SPLIT];
  assign cosine_lower = {1'b0, cosine[SPLIT-1:0]};
  assign sine_lower   = {1'b0, sine[SPLIT-1:0]};

  logic signed [UPPER-1:0] upper_re;
  logic signed [UPPER-1:0] upper_im;
  logic signed [LOWER-1:0] lower_re;
  logic signed [LOWER-1:0] lower_im;

  assign upper_re = in_re * cosine_upper - in_im * sine_upper;
  assign upper_im = in_re * sine_upper + in_im * cosine_upper;
  assign lower_re = in_re * cosine_lower - in_im * sine_lower + ROUND;
  assign lower_im = in_re * sine_lower + in_im * cosine_lower + ROUND;

  // The bits of a lower sum below SPLIT meet only zeros of the upper sum,
  // so they carry nothing into the result and are not kept.
  logic signed [UPPER-1:0] upper_re_q;
  logic signed [UPPER-1:0] upper_im_q;
  logic signed [W+1:0]     lower_re_q;
  logic signed [W+1:0]     lower_im_q;

  always_ff @(posedge clk) begin
    upper_re_q <= upper_re;
    upper_im_q <= upper_im;
    lower_re_q <= lower_re[LOWER-1:SPLIT];
    lower_im_q <= lower_im[LOWER-1:SPLIT];
  end

  // ==========================================================================
  // Cycle 2: sum, scaling by 2^-W and saturation
  // ==========================================================================

  logic signed [TOTAL-1:0] total_re;
  logic signed [TOTAL-1:0] total_im;

  assign total_re = upper_re_q + lower_re_q;
  assign total_im = upper_im_q + lower_im_q;

  always_ff @(posedge clk) begin
    out_re <= saturate(total_re[TOTAL-1:W-SPLIT]);
    out_im <= saturate(total_im[TOTAL-1:W-SPLIT]);
  end

endmodule
