// ============================================================================
// otx_xform_combine.sv    Four-point combine and odd-sample negation
// ============================================================================

module otx_xform_combine #(
  parameter int W = 11
) (
  input  logic                clk,
  input  logic                odd,
  input  logic signed [W-1:0] lane0_re,
  input  logic signed [W-1:0] lane0_im,
  input  logic signed [W-1:0] lane1_re,
  input  logic signed [W-1:0] lane1_im,
  input  logic signed [W-1:0] lane2_re,
  input  logic signed [W-1:0] lane2_im,
  input  logic signed [W-1:0] lane3_re,
  input  logic signed [W-1:0] lane3_im,
  output logic [8*W-1:0]      out_data
);

  localparam logic signed [W-1:0] HIGH = {1'b0, {(W-1){1'b1}}};
  localparam logic signed [W-1:0] LOW  = {1'b1, {(W-1){1'b0}}};

  function automatic logic signed [W-1:0] saturate(input logic signed [W:0] value);
    if (value[W] != value[W-1]) begin
      saturate = value[W] ? LOW : HIGH;
    end else begin
      saturate = value[W-1:0];
    end
  endfunction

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

  // saturate(v), or saturate(-saturate(v)) for an odd sample
  function automatic logic signed [W-1:0] finish(input logic signed [W:0] value, input logic negate);
    logic signed [W+1:0] negated;
    negated = -value;
    if (!negate) begin
      finish = saturate(value);
    end else if (negated > HIGH) begin
      finish = HIGH;
    end else if (negated < -HIGH) begin
      finish = -HIGH;
    end else begin
      finish = negated[W-1:0];
    end
  endfunction

  // ==========================================================================
  // First level, scaled: lanes 0 and 2, lanes 1 and 3
  // ==========================================================================

  logic signed [W-1:0] even_sum_re;
  logic signed [W-1:0] even_sum_im;
  logic signed [W-1:0] even_difference_re;
  logic signed [W-1:0] even_difference_im;
  logic signed [W-1:0] odd_sum_re;
  logic signed [W-1:0] odd_sum_im;
  logic signed [W-1:0] odd_difference_re;
  logic signed [W-1:0] odd_difference_im;
  logic signed [W-1:0] odd_rotated_re;
  logic signed [W-1:0] odd_rotated_im;

  assign odd_rotated_re = (odd_difference_im == LOW) ? HIGH : -odd_difference_im;
  assign odd_rotated_im = odd_difference_re;

  always_ff @(posedge clk) begin
    even_sum_re        <= scale_sum(lane0_re + lane2_re);
    even_sum_im        <= scale_sum(lane0_im + lane2_im);
    even_difference_re <= scale_difference(lane0_re, lane2_re);
    even_difference_im <= scale_difference(lane0_im, lane2_im);
    odd_sum_re         <= scale_sum(lane1_re + lane3_re);
    odd_sum_im         <= scale_sum(lane1_im + lane3_im);
    odd_difference_re  <= scale_difference(lane1_re, lane3_re);
    odd_difference_im  <= scale_difference(lane1_im, lane3_im);
  end

  // ==========================================================================
  // Second level, saturated, with the odd-sample negation
  // ==========================================================================

  logic signed [W:0] output0_re;
  logic signed [W:0] output0_im;
  logic signed [W:0] output1_re;
  logic signed [W:0] output1_im;
  logic signed [W:0] output2_re;
  logic signed [W:0] output2_im;
  logic signed [W:0] output3_re;
  logic signed [W:0] output3_im;

  assign output0_re = even_sum_re + odd_sum_re;
  assign output0_im = even_sum_im + odd_sum_im;
  assign output1_re = even_difference_re + odd_rotated_re;
  assign output1_im = even_difference_im + odd_rotated_im;
  assign output2_re = even_sum_re - odd_sum_re;
  assign output2_im = even_sum_im - odd_sum_im;
  assign output3_re = even_difference_re - odd_rotated_re;
  assign output3_im = even_difference_im - odd_rotated_im;

  always_ff @(posedge clk) begin
    out_data[0*W +: W] <= finish(output0_re, odd);
    out_data[1*W +: W] <= finish(output0_im, odd);
    out_data[2*W +: W] <= finish(output1_re, odd);
    out_data[3*W +: W] <= finish(output1_im, odd);
    out_data[4*W +: W] <= finish(output2_re, odd);
    out_data[5*W +: W] <= finish(output2_im, odd);
    out_data[6*W +: W] <= finish(output3_re, odd);
    out_data[7*W +: W] <= finish(output3_im, odd);
  end

endmodule
