// ============================================================================
// otx_xform_stage.sv    Butterfly with its register delay line
// ============================================================================

module otx_xform_stage #(
  parameter int W     = 11,
  parameter int SPAN  = 32,
  parameter bit SCALE = 1
) (
  input  logic                clk,
  input  logic                second,
  input  logic                rotate,
  input  logic signed [W-1:0] in_re,
  input  logic signed [W-1:0] in_im,
  output logic signed [W-1:0] out_re,
  output logic signed [W-1:0] out_im
);

  logic signed [W-1:0] feed_re;
  logic signed [W-1:0] feed_im;
  logic signed [W-1:0] delayed_re;
  logic signed [W-1:0] delayed_im;

  otx_xform_butterfly #(.W(W), .SCALE(SCALE)) u_butterfly (
    .clk        (clk),
    .second     (second),
    .rotate     (rotate),
    .delayed_re (delayed_re),
    .delayed_im (delayed_im),
    .in_re      (in_re),
    .in_im      (in_im),
    .feed_re    (feed_re),
    .feed_im    (feed_im),
    .out_re     (out_re),
    .out_im     (out_im)
  );

  // the feedback register is the first sample of the span
  otx_xform_delay #(.WIDTH(2 * W), .DEPTH(SPAN - 1)) u_delay (
    .clk      (clk),
    .in_data  ({feed_im, feed_re}),
    .out_data ({delayed_im, delayed_re})
  );

endmodule
