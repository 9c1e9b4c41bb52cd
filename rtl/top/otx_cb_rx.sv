// ============================================================================
// otx_cb_rx.sv    Coded-bit link port, framing and ready control
// ============================================================================

module otx_cb_rx #(
  parameter int DEPTH_QPSK          = 2,
  parameter int DEPTH_QPSK_PAIRED   = 2,
  parameter int DEPTH_16QAM         = 3,
  parameter int DEPTH_16QAM_PAIRED  = 2,
  parameter int DEPTH_64QAM         = 3,
  parameter int DEPTH_64QAM_PAIRED  = 3
) (
  input  logic         clk_quarter,
  input  logic         reset_quarter,
  input  logic [255:0] cb_data,
  input  logic         cb_valid,
  input  logic         cb_last,
  input  logic         cb_end,
  output logic         cb_ready,
  input  logic [1:0]   settings_modulation,
  input  logic         settings_pairing,
  input  logic [1:0]   settings_prefix,
  input  logic [1:0]   settings_window,
  output logic [1:0]   packet_modulation,
  output logic         packet_pairing,
  output logic [1:0]   packet_prefix,
  output logic [1:0]   packet_window,
  input  logic         advance_request,
  output logic [255:0] slot0,
  output logic [255:0] slot1,
  output logic [1:0]   queue_count,
  output logic         accept_symbol_first,
  output logic         accept_packet_first,
  output logic         accept_end,
  output logic [1:0]   started_count,
  input  logic         symbol_admit,
  input  logic         packet_active_next,
  input  logic         coef_claim,
  output logic         framing_toggle
);

  logic [5:0]   beat_index;
  logic [5:0]   beat_index_next;
  logic [5:0]   beats_per_symbol;
  logic         beat_last_count;
  logic         packet_open;
  logic         packet_open_next;
  logic [1:0]   count_after_advance;
  logic [1:0]   queue_count_next;
  logic [255:0] slot2;
  logic         symbol_bad;
  logic         framing_mismatch;
  logic         ready_next;
  logic [1:0]   queue_depth;
  logic         accept;

  // ==========================================================================
  // Transfer
  // ==========================================================================

  assign accept              = cb_valid && cb_ready;
  assign accept_symbol_first = accept && (beat_index == 6'd0);
  assign accept_packet_first = accept && !packet_open;
  assign beat_last_count     = (beat_index == beats_per_symbol - 1'b1);
  assign accept_end          = accept && beat_last_count && cb_end;

  // ==========================================================================
  // Beat queue
  // ==========================================================================

  // The three slots are the port registers. A beat goes straight into the
  // first free slot, so the mapper can use it one sym cycle after the edge.
  // The mapper asks for slot0 to be dropped through advance_request, which
  // it changes only between quarter edges.
  assign count_after_advance = queue_count - {1'b0, advance_request};
  assign queue_count_next    = count_after_advance + {1'b0, accept};

  always_ff @(posedge clk_quarter) begin
    if (reset_quarter) begin
      queue_count <= 2'd0;
    end else begin
      queue_count <= queue_count_next;
    end
  end

  always_ff @(posedge clk_quarter) begin
    if (accept && count_after_advance == 2'd0) begin
      slot0 <= cb_data;
    end else if (advance_request) begin
      slot0 <= slot1;
    end
    if (accept && count_after_advance == 2'd1) begin
      slot1 <= cb_data;
    end else if (advance_request) begin
      slot1 <= slot2;
    end
    if (accept && count_after_advance == 2'd2) begin
      slot2 <= cb_data;
    end
  end

  // ==========================================================================
  // Packet settings, sampled by the first beat
  // ==========================================================================

  always_ff @(posedge clk_quarter) begin
    if (reset_quarter) begin
      packet_modulation <= 2'd0;
      packet_pairing    <= 1'b0;
      packet_prefix     <= 2'd0;
      packet_window     <= 2'd0;
    end else if (accept_packet_first) begin
      packet_modulation <= settings_modulation;
      packet_pairing    <= settings_pairing;
      packet_prefix     <= settings_prefix;
      packet_window     <= settings_window;
    end
  end

  // ==========================================================================
  // Beat and symbol framing
  // ==========================================================================

  always_comb begin
    case ({packet_modulation, packet_pairing})
      3'b00_0: beats_per_symbol = 6'd11;
      3'b00_1: beats_per_symbol = 6'd6;
      3'b01_0: beats_per_symbol = 6'd21;
      3'b01_1: beats_per_symbol = 6'd11;
      3'b10_0: beats_per_symbol = 6'd32;
      default: beats_per_symbol = 6'd16;
    endcase
  end

  // The first beat of a packet can never be its symbol's last, so the old
  // settings seen here on that beat do no harm.
  always_comb begin
    if (!accept) begin
      beat_index_next = beat_index;
    end else if (beat_last_count) begin
      beat_index_next = 6'd0;
    end else begin
      beat_index_next = beat_index + 1'b1;
    end
  end

  assign packet_open_next = (packet_open || accept) && !accept_end;

  always_ff @(posedge clk_quarter) begin
    if (reset_quarter) begin
      beat_index  <= 6'd0;
      packet_open <= 1'b0;
    end else begin
      beat_index  <= beat_index_next;
      packet_open <= packet_open_next;
    end
  end

  // symbols started, for the mapper's pacing
  always_ff @(posedge clk_quarter) begin
    if (reset_quarter) begin
      started_count <= 2'd0;
    end else if (accept_symbol_first) begin
      started_count <= started_count + 1'b1;
    end
  end

  // one framing error per symbol whose cb_last flags disagree with the count
  assign framing_mismatch = accept && (cb_last != beat_last_count);

  always_ff @(posedge clk_quarter) begin
    if (reset_quarter) begin
      symbol_bad     <= 1'b0;
      framing_toggle <= 1'b0;
    end else if (accept && beat_last_count) begin
      symbol_bad     <= 1'b0;
      framing_toggle <= framing_toggle ^ (symbol_bad || framing_mismatch);
    end else if (framing_mismatch) begin
      symbol_bad <= 1'b1;
    end
  end

  // ==========================================================================
  // Ready
  // ==========================================================================

  // Queue depth per modulation and pairing. Where a beat lasts many sym
  // cycles, two slots keep the mapper fed and the last beat of a symbol is
  // taken later, which shortens the latency from it.
  always_comb begin
    case ({packet_modulation, packet_pairing})
      3'b00_0: queue_depth = 2'(DEPTH_QPSK);
      3'b00_1: queue_depth = 2'(DEPTH_QPSK_PAIRED);
      3'b01_0: queue_depth = 2'(DEPTH_16QAM);
      3'b01_1: queue_depth = 2'(DEPTH_16QAM_PAIRED);
      3'b10_0: queue_depth = 2'(DEPTH_64QAM);
      default: queue_depth = 2'(DEPTH_64QAM_PAIRED);
    endcase
  end

  always_comb begin
    ready_next = (queue_count_next < queue_depth);
    if (!packet_open_next) begin
      ready_next = ready_next && !packet_active_next && !coef_claim;
    end else if (beat_index_next == 6'd0) begin
      ready_next = ready_next && symbol_admit;
    end
  end

  always_ff @(posedge clk_quarter) begin
    if (reset_quarter) begin
      cb_ready <= 1'b0;
    end else begin
      cb_ready <= ready_next;
    end
  end

endmodule
