// ============================================================================
// otx_gear_out.sv    Transform output pairs to buffer words
// ============================================================================

module otx_gear_out #(
  parameter int W           = 11,
  parameter bit INPUT_STAGE = 1'b0
) (
  input  logic            clk_sym,
  input  logic            reset_sym,
  input  logic            scan_en,
  input  logic            half_first,
  input  logic            start,
  input  logic            packet_first,
  input  logic            out_first,
  input  logic            out_valid,
  input  logic [8*W-1:0]  out_data,
  input  logic            xform_enable,
  output logic            word_valid,
  output logic            word_first,
  output logic            word_packet,
  output logic [5:0]      word_index,
  output logic [16*W-1:0] word_data,
  output logic            clock_enable
);

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------

  // The transform's enable already covers the start, which loads the packet
  // flag queue, and its last output. It is held for one more half cycle here
  // so that the last word and its valid leave before the clock stops.
  logic [1:0] enable_delay;
  logic [1:0] reset_delay;
  logic       clk_gear;

  always_ff @(posedge clk_sym) begin
    if (reset_sym) begin
      enable_delay <= 2'b00;
    end else begin
      enable_delay <= {enable_delay[0], xform_enable};
    end
  end

  always_ff @(posedge clk_sym) begin
    reset_delay <= {reset_delay[0], reset_sym};
  end

  assign clock_enable = reset_sym || (|reset_delay) || xform_enable || (|enable_delay);

  otx_clock_gate u_clock_gate (
    .clk         (clk_sym),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_gear)
  );

  enable_in_reset : assert property (@(posedge clk_sym) reset_sym |-> clock_enable);

  // --------------------------------------------------------------------------
  // Transform output, retimed to the half phase
  // --------------------------------------------------------------------------

  // Outputs t = 2k and t = 2k+1 hold x[p] and x[p+64] for the same four
  // words, so a pair must open on a half edge and close on the sym edge
  // after it. When the transform latency is odd, one register stage moves
  // its output into that phase.
  logic           sample_first;
  logic           sample_valid;
  logic [8*W-1:0] sample_data;

  if (INPUT_STAGE) begin : g_input_stage
    always_ff @(posedge clk_gear) begin
      if (reset_sym) begin
        sample_first <= 1'b0;
        sample_valid <= 1'b0;
      end else begin
        sample_first <= out_first;
        sample_valid <= out_valid;
      end
    end

    always_ff @(posedge clk_gear) begin
      sample_data <= out_data;
    end
  end else begin : g_direct
    assign sample_first = out_first;
    assign sample_valid = out_valid;
    assign sample_data  = out_data;
  end

  // --------------------------------------------------------------------------
  // Packet flag queue
  // --------------------------------------------------------------------------

  // Up to two symbols are inside the transform, so the flag read with
  // tone_first waits here from start to first output.
  logic [1:0] packet_queue;
  logic       queue_write;
  logic       queue_read;

  always_ff @(posedge clk_gear) begin
    if (reset_sym) begin
      queue_write <= 1'b0;
    end else if (start) begin
      queue_write <= !queue_write;
    end
  end

  always_ff @(posedge clk_gear) begin
    if (start) begin
      packet_queue[queue_write] <= packet_first;
    end
  end

  always_ff @(posedge clk_gear) begin
    if (reset_sym) begin
      queue_read <= 1'b0;
    end else if (sample_first) begin
      queue_read <= !queue_read;
    end
  end

  // --------------------------------------------------------------------------
  // Pairing
  // --------------------------------------------------------------------------

  logic           hold_first;
  logic           hold_packet;
  logic [8*W-1:0] hold_data;

  // even output, taken on the half edge
  always_ff @(posedge clk_gear) begin
    if (reset_sym) begin
      hold_first <= 1'b0;
    end else if (!half_first) begin
      hold_first <= sample_first;
    end
  end

  always_ff @(posedge clk_gear) begin
    if (!half_first) begin
      hold_data   <= sample_data;
      hold_packet <= packet_queue[queue_read];
    end
  end

  // odd output completes the four words, between half edges
  always_ff @(posedge clk_gear) begin
    if (reset_sym) begin
      word_valid <= 1'b0;
      word_first <= 1'b0;
    end else if (half_first) begin
      word_valid <= sample_valid;
      word_first <= hold_first;
    end
  end

  always_ff @(posedge clk_gear) begin
    if (half_first && sample_valid) begin
      word_index <= hold_first ? 6'd0 : word_index + 6'd1;
    end
  end

  always_ff @(posedge clk_gear) begin
    if (half_first) begin
      word_packet <= hold_packet;
    end
  end

  for (genvar q = 0; q < 4; q++) begin : g_word
    always_ff @(posedge clk_gear) begin
      if (half_first) begin
        word_data[4*W*q +: 2*W]       <= hold_data[2*W*q +: 2*W];
        word_data[4*W*q + 2*W +: 2*W] <= sample_data[2*W*q +: 2*W];
      end
    end
  end

  // the first output must fall on a half edge
`ifndef SYNTHESIS
  // Judged once a reset has acted: from a random start the transform's
  // strobe and the half phase hold any value until then.
  bit reset_seen = 1'b0;
  always @(posedge clk_sym) if (reset_sym) reset_seen <= 1'b1;
  first_on_half_edge : assert property (
    @(posedge clk_sym) disable iff (reset_sym || !reset_seen) sample_first |-> !half_first
  );
`endif

endmodule
