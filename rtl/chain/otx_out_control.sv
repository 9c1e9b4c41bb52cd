// ============================================================================
// otx_out_control.sv    Output buffer slots, emission wait and beats
// ============================================================================

module otx_out_control (
  input  logic       clk_half,
  input  logic       reset_half,
  input  logic [1:0] prefix,
  input  logic       word_valid,
  input  logic       word_first,
  input  logic       word_packet,
  input  logic [5:0] word_index,
  output logic [6:0] write_address,
  output logic [1:0] write_rotate,
  output logic       beat_valid,
  output logic [5:0] beat_base,
  output logic       beat_slot,
  output logic [1:0] beat_lead,
  output logic       beat_packet,
  output logic       busy
);

  // --------------------------------------------------------------------------
  // Write side
  // --------------------------------------------------------------------------

  // Pair k carries samples p' + 128q and p' + 64 + 128q, with p' = bitrev6(k).
  logic [5:0] write_position;
  logic       write_slot;

  assign write_position = {word_index[0], word_index[1], word_index[2],
                           word_index[3], word_index[4], word_index[5]};
  assign write_address  = {write_slot, write_position};
  assign write_rotate   = write_position[1:0];

  always_ff @(posedge clk_half) begin
    if (reset_half) begin
      write_slot <= 1'b0;
    end else if (word_valid && word_index == 6'd63) begin
      write_slot <= !write_slot;
    end
  end

  // --------------------------------------------------------------------------
  // Emission wait
  // --------------------------------------------------------------------------

  // Half cycles from the write of pair 0 to the first beat, the earliest at
  // which no later beat of the symbol reads a word before it is written.
  logic [5:0] wait_cycles;
  logic [5:0] first_base;

  always_comb begin
    case (prefix)
      2'd0: begin
        wait_cycles = 6'd61;
        first_base  = 6'd58;
      end
      2'd1: begin
        wait_cycles = 6'd60;
        first_base  = 6'd52;
      end
      default: begin
        wait_cycles = 6'd59;
        first_base  = 6'd40;
      end
    endcase
  end

  logic       pending;
  logic [5:0] pending_count;
  logic       pending_slot;
  logic       pending_packet;
  logic       fire;

  assign fire = pending && pending_count == 6'd0;

  always_ff @(posedge clk_half) begin
    if (reset_half) begin
      pending <= 1'b0;
    end else if (word_valid && word_first) begin
      pending <= 1'b1;
    end else if (fire) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge clk_half) begin
    if (word_valid && word_first) begin
      pending_count  <= wait_cycles - 6'd1;
      pending_slot   <= write_slot;
      pending_packet <= word_packet;
    end else if (pending) begin
      pending_count <= pending_count - 6'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Beat sequence
  // --------------------------------------------------------------------------

  // beat_base is the first sample of the beat divided by 8. The prefix
  // beats never reach base 0, so the body starts where the base wraps.
  logic beat_body;

  always_ff @(posedge clk_half) begin
    if (reset_half) begin
      beat_valid <= 1'b0;
    end else if (fire) begin
      beat_valid <= 1'b1;
    end else if (beat_valid && beat_body && beat_base == 6'd63) begin
      beat_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_half) begin
    if (fire) begin
      beat_base   <= first_base;
      beat_body   <= 1'b0;
      beat_lead   <= 2'b01;
      beat_slot   <= pending_slot;
      beat_packet <= pending_packet;
    end else if (beat_valid) begin
      beat_base <= beat_base + 6'd1;
      beat_lead <= {beat_lead[0], 1'b0};
      if (beat_base == 6'd63) begin
        beat_body <= 1'b1;
      end
    end
  end

  assign busy = pending || beat_valid;

  // symbols never overlap at the port
`ifndef SYNTHESIS
  // Judged once a reset has acted: from a random start the beat state holds
  // any value until then.
  bit reset_seen = 1'b0;
  always @(posedge clk_half) if (reset_half) reset_seen <= 1'b1;
  no_overlap : assert property (
    @(posedge clk_half) disable iff (reset_half || !reset_seen)
      fire |-> !beat_valid || (beat_body && beat_base == 6'd63)
  );
`endif

endmodule
