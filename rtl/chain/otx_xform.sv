// ============================================================================
// otx_xform.sv    512-point inverse transform, four lanes and combine
// ============================================================================

module otx_xform #(
  parameter int W = 11
) (
  input  logic           clk,
  input  logic           reset,
  input  logic           scan_en,
  input  logic           start,
  input  logic [8*W-1:0] in_data,
  output logic           out_first,
  output logic           out_valid,
  output logic [8*W-1:0] out_data,
  output logic           clock_enable
);

  // ==========================================================================
  // Pipeline latencies, start to out_first
  // ==========================================================================

  localparam int STAGE1   = 65;
  localparam int STAGE2   = 33;
  localparam int STAGE3   = 17;
  localparam int STAGE4   = 9;
  localparam int STAGE5   = 5;
  localparam int STAGE6   = 3;
  localparam int STAGE7   = 2;
  localparam int TWIDDLE  = 2;
  localparam int COMBINE  = 2;

  localparam int LATENCY  = STAGE1 + STAGE2 + TWIDDLE + STAGE3 + STAGE4 + TWIDDLE
                          + STAGE5 + STAGE6 + TWIDDLE + STAGE7 + TWIDDLE + COMBINE;

  // ==========================================================================
  // Clock gate
  // ==========================================================================

  // Open from the start until the last output has left, plus a few cycles so
  // that out_valid and out_first are seen low before the clock stops.
  localparam int BUSY_CYCLES = LATENCY + 128 + 8;

  logic [8:0] busy_count;
  logic [1:0] reset_delay;
  logic       clk_xform;

  always_ff @(posedge clk) begin
    if (reset) begin
      busy_count <= 9'd0;
    end else if (start) begin
      busy_count <= 9'(BUSY_CYCLES);
    end else if (busy_count != 9'd0) begin
      busy_count <= busy_count - 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    reset_delay <= {reset_delay[0], reset};
  end

  assign clock_enable = reset || (|reset_delay) || start || (busy_count != 9'd0);

  otx_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_xform)
  );

  enable_in_reset : assert property (@(posedge clk) reset |-> clock_enable);

  // ==========================================================================
  // Sample index at each pipeline point
  // ==========================================================================

  // A coefficient point runs one cycle ahead of its multiplier's input, so
  // its index addresses the table for the registered coefficient. Its start
  // comes two cycles early, and its own latency is one longer.
  logic [6:0] stage1_index;
  logic [6:0] stage2_index_next;
  logic [6:0] twiddle2_index;
  logic [6:0] stage3_index_next;
  logic [6:0] stage4_index_next;
  logic [6:0] twiddle4_index;
  logic [6:0] stage5_index_next;
  logic [6:0] stage6_index_next;
  logic [6:0] twiddle6_index;
  logic [6:0] stage7_index_next;
  logic [6:0] lane_index;
  logic [6:0] output_index_next;
  logic [6:0] stage2_index_ahead;
  logic [6:0] stage4_index_ahead;
  logic [6:0] stage6_index_ahead;
  logic       stage2_start;
  logic       stage2_start_early;
  logic       stage4_start_early;
  logic       stage6_start_early;
  logic       twiddle2_start;
  logic       stage3_start;
  logic       stage4_start;
  logic       twiddle4_start;
  logic       stage5_start;
  logic       stage6_start;
  logic       twiddle6_start;
  logic       stage7_start;
  logic       lane_start;
  logic       combine_start;
  logic       output_start;

  otx_xform_control #(.LATENCY(STAGE1), .EARLY(1'b0)) u_control_stage1 (
    .clk         (clk_xform),
    .reset       (reset),
    .start       (start),
    .start_early (1'b0),
    .index       (stage1_index),
    .index_next  (),
    .index_ahead (),
    .active      (),
    .start_out   (stage2_start),
    .start_ahead (stage2_start_early)
  );

  otx_xform_control #(.LATENCY(STAGE2)) u_control_stage2 (
    .clk         (clk_xform),
    .reset       (reset),
    .start       (stage2_start),
    .start_early (stage2_start_early),
    .index       (),
    .index_next  (stage2_index_next),
    .index_ahead (stage2_index_ahead),
    .active      (),
    .start_out   (),
    .start_ahead (twiddle2_start)
  );

  otx_xform_control #(.LATENCY(TWIDDLE + 1)) u_control_twiddle2 (
    .clk         (clk_xform),
    .reset       (reset),
    .start       (twiddle2_start),
    .start_early (1'b0),
    .index       (twiddle2_index),
    .index_next  (),
    .index_ahead (),
    .active      (),
    .start_out   (stage3_start),
    .start_ahead ()
  );

  otx_xform_control #(.LATENCY(STAGE3)) u_control_stage3 (
    .clk         (clk_xform),
    .reset       (reset),
    .start       (stage3_start),
    .start_early (1'b0),
    .index       (),
    .index_next  (stage3_index_next),
    .index_ahead (),
    .active      (),
    .start_out   (stage4_start),
    .start_ahead (stage4_start_early)
  );

  otx_xform_control #(.LATENCY(STAGE4)) u_control_stage4 (
    .clk         (clk_xform),
    .reset       (reset),
    .start       (stage4_start),
    .start_early (stage4_start_early),
    .index       (),
    .index_next  (stage4_index_next),
    .index_ahead (stage4_index_ahead),
    .active      (),
    .start_out   (),
    .start_ahead (twiddle4_start)
  );

  otx_xform_control #(.LATENCY(TWIDDLE + 1)) u_control_twiddle4 (
    .clk         (clk_xform),
    .reset       (reset),
    .start       (twiddle4_start),
    .start_early (1'b0),
    .index       (twiddle4_index),
    .index_next  (),
    .index_ahead (),
    .active      (),
    .start_out   (stage5_start),
    .start_ahead ()
  );

  otx_xform_control #(.LATENCY(STAGE5)) u_control_stage5 (
    .clk         (clk_xform),
    .reset       (reset),
    .start       (stage5_start),
    .start_early (1'b0),
    .index       (),
    .index_next  (stage5_index_next),
    .index_ahead (),
    .active      (),
    .start_out   (stage6_start),
    .start_ahead (stage6_start_early)
  );

  otx_xform_control #(.LATENCY(STAGE6)) u_control_stage6 (
    .clk         (clk_xform),
    .reset       (reset),
    .start       (stage6_start),
    .start_early (stage6_start_early),
    .index       (),
    .index_next  (stage6_index_next),
    .index_ahead (stage6_index_ahead),
    .active      (),
    .start_out   (),
    .start_ahead (twiddle6_start)
  );

  otx_xform_control #(.LATENCY(TWIDDLE + 1)) u_control_twiddle6 (
    .clk         (clk_xform),
    .reset       (reset),
    .start       (twiddle6_start),
    .start_early (1'b0),
    .index       (twiddle6_index),
    .index_next  (),
    .index_ahead (),
    .active      (),
    .start_out   (stage7_start),
    .start_ahead ()
  );

  otx_xform_control #(.LATENCY(STAGE7)) u_control_stage7 (
    .clk         (clk_xform),
    .reset       (reset),
    .start       (stage7_start),
    .start_early (1'b0),
    .index       (),
    .index_next  (stage7_index_next),
    .index_ahead (),
    .active      (),
    .start_out   (),
    .start_ahead (lane_start)
  );

  otx_xform_control #(.LATENCY(TWIDDLE + 1)) u_control_lane (
    .clk         (clk_xform),
    .reset       (reset),
    .start       (lane_start),
    .start_early (1'b0),
    .index       (lane_index),
    .index_next  (),
    .index_ahead (),
    .active      (),
    .start_out   (combine_start),
    .start_ahead ()
  );

  otx_xform_control #(.LATENCY(COMBINE)) u_control_combine (
    .clk         (clk_xform),
    .reset       (reset),
    .start       (combine_start),
    .start_early (1'b0),
    .index       (),
    .index_next  (),
    .index_ahead (),
    .active      (),
    .start_out   (output_start),
    .start_ahead ()
  );

  otx_xform_control #(.LATENCY(1)) u_control_output (
    .clk         (clk_xform),
    .reset       (reset),
    .start       (output_start),
    .start_early (1'b0),
    .index       (),
    .index_next  (output_index_next),
    .index_ahead (),
    .active      (out_valid),
    .start_out   (),
    .start_ahead ()
  );

  always_ff @(posedge clk_xform) begin
    if (reset) begin
      out_first <= 1'b0;
    end else begin
      out_first <= output_start;
    end
  end

  // ==========================================================================
  // Butterfly phase and +j selects
  // ==========================================================================

  // Each lane registers its own selects from the index of the next cycle, so
  // no select register drives more than one lane. Stage 1 takes its phase
  // from the start port, which arrives with sample 0.
  // A stage I output is rotated by the index it will have at the next stage,
  // so the samples of a draining symbol keep their own phase.
  logic [7:2] second_next;
  logic [5:1] rotate_next;

  assign second_next[2] = stage2_index_next[5];
  assign second_next[3] = stage3_index_next[4];
  assign second_next[4] = stage4_index_next[3];
  assign second_next[5] = stage5_index_next[2];
  assign second_next[6] = stage6_index_next[1];
  assign second_next[7] = stage7_index_next[0];

  assign rotate_next[1] = stage2_index_ahead[6] & stage2_index_ahead[5];
  assign rotate_next[2] = 1'b0;
  assign rotate_next[3] = stage4_index_ahead[4] & stage4_index_ahead[3];
  assign rotate_next[4] = 1'b0;
  assign rotate_next[5] = stage6_index_ahead[2] & stage6_index_ahead[1];

  // ==========================================================================
  // Twiddle coefficients
  // ==========================================================================

  logic [3:0][W+1:0]   cosine2;
  logic [3:0][W+1:0]   sine2;
  logic [3:0][W+1:0]   cosine4;
  logic [3:0][W+1:0]   sine4;
  logic [1:0]          turn6;
  logic signed [W+1:0] lane_cosine [1:3];
  logic signed [W+1:0] lane_sine   [1:3];

  otx_xform_coefficient #(.W(W), .BLOCK(128), .COPIES(4)) u_coefficient2 (
    .clk    (clk_xform),
    .index  (twiddle2_index),
    .cosine (cosine2),
    .sine   (sine2)
  );

  otx_xform_coefficient #(.W(W), .BLOCK(32), .COPIES(4)) u_coefficient4 (
    .clk    (clk_xform),
    .index  (twiddle4_index),
    .cosine (cosine4),
    .sine   (sine4)
  );

  // block 8 turns by eighths: t mod 8 = 5, 3, 7 give 1, 2, 3 eighths
  always_ff @(posedge clk_xform) begin
    case (twiddle6_index[2:0])
      3'd3:    turn6 <= 2'd2;
      3'd5:    turn6 <= 2'd1;
      3'd7:    turn6 <= 2'd3;
      default: turn6 <= 2'd0;
    endcase
  end

  generate
    for (genvar lane = 1; lane < 4; lane++) begin : g_lane_coefficient
      otx_xform_coefficient #(.W(W), .BLOCK(0), .LANE(lane)) u_coefficient (
        .clk    (clk_xform),
        .index  (lane_index),
        .cosine (lane_cosine[lane]),
        .sine   (lane_sine[lane])
      );
    end
  endgenerate

  // ==========================================================================
  // First-stage delay lines, two lanes per register file
  // ==========================================================================

  // Written every cycle and read 62 addresses behind, so a word comes back 63
  // cycles after it was written. The feedback register makes up the span of 64.
  // Both addresses are registers, so no adder stands before the macro pins.
  // The macro clock pins stay on the ungated clock, where the layout places
  // them beside a sym leaf. Their enables follow the clock gate instead, so
  // the delay lines stop together with the address counters.
  logic [5:0]  write_address;
  logic [5:0]  read_address;
  logic [63:0] delay_write [2];
  logic [63:0] delay_read  [2];

  always_ff @(posedge clk_xform) begin
    if (reset) begin
      write_address <= 6'd0;
      read_address  <= 6'd2;
    end else begin
      write_address <= write_address + 6'd1;
      read_address  <= read_address + 6'd1;
    end
  end

  otx_regfile_64x64 u_delay01 (
    .write_clk     (clk),
    .write_enable  (clock_enable),
    .write_address (write_address),
    .write_data    (delay_write[0]),
    .write_mask    ({64{1'b1}}),
    .read_clk      (clk),
    .read_enable   (clock_enable),
    .read_address  (read_address),
    .read_data     (delay_read[0])
  );

  otx_regfile_64x64 u_delay23 (
    .write_clk     (clk),
    .write_enable  (clock_enable),
    .write_address (write_address),
    .write_data    (delay_write[1]),
    .write_mask    ({64{1'b1}}),
    .read_clk      (clk),
    .read_enable   (clock_enable),
    .read_address  (read_address),
    .read_data     (delay_read[1])
  );

  // ==========================================================================
  // Lanes
  // ==========================================================================

  logic signed [W-1:0] feed_re [4];
  logic signed [W-1:0] feed_im [4];
  logic signed [W-1:0] lane_re [4];
  logic signed [W-1:0] lane_im [4];
  logic signed [W-1:0] turned_re [4];
  logic signed [W-1:0] turned_im [4];

  generate
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane

      localparam int MEMORY = lane / 2;
      localparam int SLOT   = 32 * (lane % 2);

      logic [7:2] second;
      logic [5:1] rotate;

      always_ff @(posedge clk_xform) begin
        second <= second_next;
        rotate <= rotate_next;
      end

      otx_xform_lane #(.W(W)) u_lane (
        .clk        (clk_xform),
        .second     ({second, stage1_index[6]}),
        .rotate     (rotate),
        .cosine2    (cosine2[lane]),
        .sine2      (sine2[lane]),
        .cosine4    (cosine4[lane]),
        .sine4      (sine4[lane]),
        .turn6      (turn6),
        .in_re      (in_data[2*lane*W +: W]),
        .in_im      (in_data[(2*lane+1)*W +: W]),
        .feed_re    (feed_re[lane]),
        .feed_im    (feed_im[lane]),
        .delayed_re (delay_read[MEMORY][SLOT +: W]),
        .delayed_im (delay_read[MEMORY][SLOT+16 +: W]),
        .out_re     (lane_re[lane]),
        .out_im     (lane_im[lane])
      );

      // lane twiddle, an exact pass for lane 0
      if (lane == 0) begin : g_pass
        otx_xform_delay #(.WIDTH(2 * W), .DEPTH(TWIDDLE)) u_pass (
          .clk      (clk_xform),
          .in_data  ({lane_im[lane], lane_re[lane]}),
          .out_data ({turned_im[lane], turned_re[lane]})
        );
      end else begin : g_turn
        otx_xform_twiddle #(.W(W)) u_twiddle (
          .clk    (clk_xform),
          .in_re  (lane_re[lane]),
          .in_im  (lane_im[lane]),
          .cosine (lane_cosine[lane]),
          .sine   (lane_sine[lane]),
          .out_re (turned_re[lane]),
          .out_im (turned_im[lane])
        );
      end

    end
  endgenerate

  // each lane takes a 32-bit half word, re at the bottom, im at bit 16
  localparam int PAD = 16 - W;

  assign delay_write[0] = {{PAD{1'b0}}, feed_im[1], {PAD{1'b0}}, feed_re[1], {PAD{1'b0}}, feed_im[0], {PAD{1'b0}}, feed_re[0]};
  assign delay_write[1] = {{PAD{1'b0}}, feed_im[3], {PAD{1'b0}}, feed_re[3], {PAD{1'b0}}, feed_im[2], {PAD{1'b0}}, feed_re[2]};

  // ==========================================================================
  // Combine and odd-sample negation
  // ==========================================================================

  // the sample entering the output register has p = bitrev7(t), odd when t[6]
  otx_xform_combine #(.W(W)) u_combine (
    .clk      (clk_xform),
    .odd      (output_index_next[6]),
    .lane0_re (turned_re[0]),
    .lane0_im (turned_im[0]),
    .lane1_re (turned_re[1]),
    .lane1_im (turned_im[1]),
    .lane2_re (turned_re[2]),
    .lane2_im (turned_im[2]),
    .lane3_re (turned_re[3]),
    .lane3_im (turned_im[3]),
    .out_data (out_data)
  );

endmodule
