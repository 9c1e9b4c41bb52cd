// ============================================================================
// otx_xform_rotate.sv    Block-8 twiddle by eighth turns
// ============================================================================

module otx_xform_rotate #(
  parameter int W = 11
) (
  input  logic                clk,
  input  logic [1:0]          turn,
  input  logic signed [W-1:0] in_re,
  input  logic signed [W-1:0] in_im,
  output logic signed [W-1:0] out_re,
  output logic signed [W-1:0] out_im
);

  import otx_xform_table_pkg::*;

  localparam int TOTAL = 2 * W + 3;

  localparam logic signed [W-1:0]     HIGH     = {1'b0, {(W-1){1'b1}}};
  localparam logic signed [W-1:0]     LOW      = {1'b1, {(W-1){1'b0}}};
  localparam logic signed [TOTAL-1:0] ROUND    = TOTAL'(1) <<< (W - 1);
  localparam logic signed [W:0]       DIAGONAL = (W+1)'(twiddle_cosine(W, 64));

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
  // Cycle 1: turn by 0, 1, 2 or 3 eighths
  // ==========================================================================

  // At 1/8 and 3/8 the cosine and sine have one magnitude, so both parts come
  // from the rounded products of the sum and the difference. The products do
  // not wait for the turn, which selects after them.
  logic signed [W:0]       difference;
  logic signed [W:0]       sum;
  logic signed [TOTAL-1:0] difference_total;
  logic signed [TOTAL-1:0] sum_total;
  logic signed [W+2:0]     difference_rounded;
  logic signed [W+2:0]     sum_rounded;
  logic                    sum_exact;

  assign difference         = in_re - in_im;
  assign sum                = in_re + in_im;
  assign difference_total   = difference * DIAGONAL + ROUND;
  assign sum_total          = sum * DIAGONAL + ROUND;
  assign difference_rounded = difference_total[TOTAL-1:W];
  assign sum_rounded        = sum_total[TOTAL-1:W];
  assign sum_exact          = (sum_total[W-1:0] == '0);

  // At 3/8 the real part is (-sum * c + 2^(W-1)) >>> W, which equals
  // sum_exact - sum_rounded and is finished in cycle 2.
  logic signed [W+2:0] turned_re;
  logic signed [W+2:0] turned_im;
  logic                negate;
  logic                exact;

  always_ff @(posedge clk) begin
    case (turn)
      2'd0: begin
        turned_re <= in_re;
        turned_im <= in_im;
      end
      2'd1: begin
        turned_re <= difference_rounded;
        turned_im <= sum_rounded;
      end
      2'd2: begin
        turned_re <= -in_im;
        turned_im <= in_re;
      end
      default: begin
        turned_re <= sum_rounded;
        turned_im <= difference_rounded;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    negate <= (turn == 2'd3);
    exact  <= sum_exact;
  end

  // ==========================================================================
  // Cycle 2: negation at 3/8 and saturation
  // ==========================================================================

  logic signed [W+2:0] correction;
  logic signed [W+2:0] finished_re;

  assign correction  = {{(W+2){1'b0}}, exact};
  assign finished_re = negate ? correction - turned_re : turned_re;

  always_ff @(posedge clk) begin
    out_re <= saturate(finished_re);
    out_im <= saturate(turned_im);
  end

endmodule
