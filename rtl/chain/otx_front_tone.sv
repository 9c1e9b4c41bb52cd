// ============================================================================
// otx_front_tone.sv    One tone: point levels, precoding, rounding
// ============================================================================

module otx_front_tone #(
  parameter int W    = 11,
  parameter int LANE = 0
) (
  input  logic                clk_half,
  input  logic [1:0]          modulation,
  input  logic [5:0]          word,
  input  logic                polarity,
  input  logic [7:0]          label0,
  input  logic [7:0]          label1,
  input  logic [303:0]        multiples,
  output logic signed [W-1:0] tone_re,
  output logic signed [W-1:0] tone_im
);

  localparam int SHIFT = 21 - W;

  localparam logic [1:0] KIND_DATA          = 2'd0;
  localparam logic [1:0] KIND_ZERO          = 2'd1;
  localparam logic [1:0] KIND_PILOT         = 2'd2;
  localparam logic [1:0] KIND_PILOT_NEGATED = 2'd3;

  localparam logic signed [W-1:0] PILOT_LEVEL = W'(1) <<< (W - 3);

  // --------------------------------------------------------------------------
  // Helpers
  // --------------------------------------------------------------------------

  // Gray label field to {negative, g}, where the level is +/-(2g+1)
  function automatic logic [2:0] level_code(input logic [2:0] bits, input logic [1:0] mode);
    case (mode)
      2'd0:    level_code = {!bits[0], 2'b00};
      2'd1:    level_code = {!bits[1], 1'b0, !bits[0]};
      default: level_code = {!bits[2], !bits[1], !(bits[1] ^ bits[0])};
    endcase
  endfunction

  // Q bits of a label, aligned to the low end
  function automatic logic [2:0] q_field(input logic [7:0] label, input logic [1:0] mode);
    case (mode)
      2'd0:    q_field = {2'b00, label[1]};
      2'd1:    q_field = {1'b0, label[3:2]};
      default: q_field = label[5:3];
    endcase
  endfunction

  // (2g+1) * h taken from the group's multiples, negated by inverting it
  // and adding one in the sum, so the signs fold into the adder tree
  function automatic logic signed [20:0] product(input logic [75:0] scaled,
                                                 input logic [1:0] g,
                                                 input logic negate);
    logic signed [18:0] magnitude;
    magnitude = scaled[19*g +: 19];
    product   = 21'(magnitude) ^ {21{negate}};
  endfunction

  // tone kind at frequency index m
  function automatic logic [1:0] tone_kind(input logic [8:0] m, input logic negate_pilots);
    case (m)
      9'd106, 9'd146, 9'd186, 9'd226, 9'd266, 9'd306, 9'd346, 9'd386:
        tone_kind = negate_pilots ? KIND_PILOT_NEGATED : KIND_PILOT;
      9'd126, 9'd166, 9'd206, 9'd246, 9'd286, 9'd326, 9'd366, 9'd406:
        tone_kind = negate_pilots ? KIND_PILOT : KIND_PILOT_NEGATED;
      9'd255, 9'd256, 9'd257:
        tone_kind = KIND_ZERO;
      default:
        tone_kind = (m < 9'd79 || m > 9'd433) ? KIND_ZERO : KIND_DATA;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Precoding
  // --------------------------------------------------------------------------

  logic [2:0]         level_i0;
  logic [2:0]         level_q0;
  logic [2:0]         level_i1;
  logic [2:0]         level_q1;
  logic signed [20:0] sum_re;
  logic signed [20:0] sum_im;
  logic               null_flag;
  logic [1:0]         kind_next;

  // multiples of hI0, hQ0, hI1 and hQ1, in that order
  logic [75:0] scaled_i0;
  logic [75:0] scaled_q0;
  logic [75:0] scaled_i1;
  logic [75:0] scaled_q1;

  assign scaled_i0 = multiples[0 +: 76];
  assign scaled_q0 = multiples[76 +: 76];
  assign scaled_i1 = multiples[152 +: 76];
  assign scaled_q1 = multiples[228 +: 76];

  assign level_i0 = level_code(label0[2:0], modulation);
  assign level_q0 = level_code(q_field(label0, modulation), modulation);
  assign level_i1 = level_code(label1[2:0], modulation);
  assign level_q1 = level_code(q_field(label1, modulation), modulation);

  // Zre = hI*LI - hQ*LQ and Zim = hI*LQ + hQ*LI, summed over both streams
  assign sum_re = product(scaled_i0, level_i0[1:0], level_i0[2])
                + product(scaled_q0, level_q0[1:0], !level_q0[2])
                + product(scaled_i1, level_i1[1:0], level_i1[2])
                + product(scaled_q1, level_q1[1:0], !level_q1[2])
                + 21'(level_i0[2]) + 21'(!level_q0[2]) + 21'(level_i1[2]) + 21'(!level_q1[2]);
  assign sum_im = product(scaled_i0, level_q0[1:0], level_q0[2])
                + product(scaled_q0, level_i0[1:0], level_i0[2])
                + product(scaled_i1, level_q1[1:0], level_q1[2])
                + product(scaled_q1, level_i1[1:0], level_i1[2])
                + 21'(level_q0[2]) + 21'(level_i0[2]) + 21'(level_q1[2]) + 21'(level_i1[2]);

  assign null_flag = label0[7] || label1[7];
  assign kind_next = (tone_kind({word, 3'(LANE)}, polarity) == KIND_DATA && null_flag)
                   ? KIND_ZERO
                   : tone_kind({word, 3'(LANE)}, polarity);

  logic signed [20:0] z_re;
  logic signed [20:0] z_im;
  logic [1:0]         kind;

  always_ff @(posedge clk_half) begin
    z_re <= sum_re;
    z_im <= sum_im;
    kind <= kind_next;
  end

  // --------------------------------------------------------------------------
  // Rounding to W bits and tone select
  // --------------------------------------------------------------------------

  // The saturation of the rounding step is left out because it can never
  // act: |Z| is at most 4 * 7 * 2^15, which is 7/8 of the 21-bit range.
  logic signed [20:0] rounded_re;
  logic signed [20:0] rounded_im;
  logic signed [W-1:0] value_re;
  logic signed [W-1:0] value_im;

  assign rounded_re = (z_re + (21'sd1 <<< (SHIFT - 1))) >>> SHIFT;
  assign rounded_im = (z_im + (21'sd1 <<< (SHIFT - 1))) >>> SHIFT;

  assign value_re = rounded_re[W-1:0];
  assign value_im = rounded_im[W-1:0];

  always_ff @(posedge clk_half) begin
    case (kind)
      KIND_DATA: begin
        tone_re <= value_re;
        tone_im <= value_im;
      end
      KIND_PILOT: begin
        tone_re <= PILOT_LEVEL;
        tone_im <= '0;
      end
      KIND_PILOT_NEGATED: begin
        tone_re <= -PILOT_LEVEL;
        tone_im <= '0;
      end
      default: begin
        tone_re <= '0;
        tone_im <= '0;
      end
    endcase
  end

endmodule
