// ============================================================================
// otx_xform_lane.sv    128-point radix-2^2 delay-feedback lane
// ============================================================================

module otx_xform_lane #(
  parameter int W = 11
) (
  input  logic                clk,
  input  logic [7:1]          second,
  input  logic [5:1]          rotate,
  input  logic signed [W+1:0] cosine2,
  input  logic signed [W+1:0] sine2,
  input  logic signed [W+1:0] cosine4,
  input  logic signed [W+1:0] sine4,
  input  logic [1:0]          turn6,
  input  logic signed [W-1:0] in_re,
  input  logic signed [W-1:0] in_im,
  output logic signed [W-1:0] feed_re,
  output logic signed [W-1:0] feed_im,
  input  logic signed [W-1:0] delayed_re,
  input  logic signed [W-1:0] delayed_im,
  output logic signed [W-1:0] out_re,
  output logic signed [W-1:0] out_im
);

  // Every stage registers its feedback word, so its delay line is one
  // sample shorter than its span.

  // ==========================================================================
  // Stage 1, span 64, delay line in the register file outside the lane
  // ==========================================================================

  logic signed [W-1:0] stage1_re;
  logic signed [W-1:0] stage1_im;

  otx_xform_butterfly #(.W(W), .SCALE(1'b1)) u_stage1 (
    .clk        (clk),
    .second     (second[1]),
    .rotate     (rotate[1]),
    .delayed_re (delayed_re),
    .delayed_im (delayed_im),
    .in_re      (in_re),
    .in_im      (in_im),
    .feed_re    (feed_re),
    .feed_im    (feed_im),
    .out_re     (stage1_re),
    .out_im     (stage1_im)
  );

  // ==========================================================================
  // Stage 2, span 32, then the block-128 twiddle
  // ==========================================================================

  logic signed [W-1:0] stage2_re;
  logic signed [W-1:0] stage2_im;
  logic signed [W-1:0] twiddle2_re;
  logic signed [W-1:0] twiddle2_im;

  otx_xform_stage #(.W(W), .SPAN(32), .SCALE(1'b0)) u_stage2 (
    .clk    (clk),
    .second (second[2]),
    .rotate (1'b0),
    .in_re  (stage1_re),
    .in_im  (stage1_im),
    .out_re (stage2_re),
    .out_im (stage2_im)
  );

  otx_xform_twiddle #(.W(W)) u_twiddle2 (
    .clk    (clk),
    .in_re  (stage2_re),
    .in_im  (stage2_im),
    .cosine (cosine2),
    .sine   (sine2),
    .out_re (twiddle2_re),
    .out_im (twiddle2_im)
  );

  // ==========================================================================
  // Stages 3 and 4, spans 16 and 8, then the block-32 twiddle
  // ==========================================================================

  logic signed [W-1:0] stage3_re;
  logic signed [W-1:0] stage3_im;
  logic signed [W-1:0] stage4_re;
  logic signed [W-1:0] stage4_im;
  logic signed [W-1:0] twiddle4_re;
  logic signed [W-1:0] twiddle4_im;

  otx_xform_stage #(.W(W), .SPAN(16), .SCALE(1'b1)) u_stage3 (
    .clk    (clk),
    .second (second[3]),
    .rotate (rotate[3]),
    .in_re  (twiddle2_re),
    .in_im  (twiddle2_im),
    .out_re (stage3_re),
    .out_im (stage3_im)
  );

  otx_xform_stage #(.W(W), .SPAN(8), .SCALE(1'b0)) u_stage4 (
    .clk    (clk),
    .second (second[4]),
    .rotate (1'b0),
    .in_re  (stage3_re),
    .in_im  (stage3_im),
    .out_re (stage4_re),
    .out_im (stage4_im)
  );

  otx_xform_twiddle #(.W(W)) u_twiddle4 (
    .clk    (clk),
    .in_re  (stage4_re),
    .in_im  (stage4_im),
    .cosine (cosine4),
    .sine   (sine4),
    .out_re (twiddle4_re),
    .out_im (twiddle4_im)
  );

  // ==========================================================================
  // Stages 5 and 6, spans 4 and 2, then the block-8 twiddle
  // ==========================================================================

  logic signed [W-1:0] stage5_re;
  logic signed [W-1:0] stage5_im;
  logic signed [W-1:0] stage6_re;
  logic signed [W-1:0] stage6_im;
  logic signed [W-1:0] twiddle6_re;
  logic signed [W-1:0] twiddle6_im;

  otx_xform_stage #(.W(W), .SPAN(4), .SCALE(1'b1)) u_stage5 (
    .clk    (clk),
    .second (second[5]),
    .rotate (rotate[5]),
    .in_re  (twiddle4_re),
    .in_im  (twiddle4_im),
    .out_re (stage5_re),
    .out_im (stage5_im)
  );

  otx_xform_stage #(.W(W), .SPAN(2), .SCALE(1'b0)) u_stage6 (
    .clk    (clk),
    .second (second[6]),
    .rotate (1'b0),
    .in_re  (stage5_re),
    .in_im  (stage5_im),
    .out_re (stage6_re),
    .out_im (stage6_im)
  );

  otx_xform_rotate #(.W(W)) u_twiddle6 (
    .clk    (clk),
    .turn   (turn6),
    .in_re  (stage6_re),
    .in_im  (stage6_im),
    .out_re (twiddle6_re),
    .out_im (twiddle6_im)
  );

  // ==========================================================================
  // Stage 7, span 1
  // ==========================================================================

  otx_xform_stage #(.W(W), .SPAN(1), .SCALE(1'b1)) u_stage7 (
    .clk    (clk),
    .second (second[7]),
    .rotate (1'b0),
    .in_re  (twiddle6_re),
    .in_im  (twiddle6_im),
    .out_re (out_re),
    .out_im (out_im)
  );

endmodule
