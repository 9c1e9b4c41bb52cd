// ============================================================================
// otx_seq.sv    Symbol scheduling, strobe timing and packet state
// ============================================================================

module otx_seq #(
  parameter int LAG_QPSK          = 16,
  parameter int LAG_QPSK_PAIRED   = 16,
  parameter int LAG_16QAM         = 16,
  parameter int LAG_16QAM_PAIRED  = 16,
  parameter int LAG_64QAM         = 24,
  parameter int LAG_64QAM_PAIRED  = 16,
  parameter int AHEAD_QPSK         = 4,
  parameter int AHEAD_QPSK_PAIRED  = 4,
  parameter int AHEAD_16QAM        = 4,
  parameter int AHEAD_16QAM_PAIRED = 4,
  parameter int AHEAD_64QAM        = 64,
  parameter int AHEAD_64QAM_PAIRED = 4,
  parameter int CHAIN_LATENCY_48  = 143,
  parameter int CHAIN_LATENCY_96  = 141,
  parameter int CHAIN_LATENCY_192 = 141
) (
  input  logic       clk_quarter,
  input  logic       reset_quarter,
  input  logic       accept_symbol_first,
  input  logic       accept_packet_first,
  input  logic       accept_end,
  input  logic [1:0] packet_modulation,
  input  logic       packet_pairing,
  input  logic [1:0] packet_prefix,
  output logic       strobe_request,
  output logic [1:0] symbol_index,
  output logic       symbol_first,
  output logic       symbol_pilot,
  output logic       symbol_admit,
  output logic [7:0] pace_offset,
  output logic       packet_active,
  output logic       packet_active_next,
  output logic       packet_toggle
);

  // Lags are in sym cycles from the quarter edge that accepts a symbol's
  // first beat to the strobe edge, so they are multiples of 4. Only 64-QAM
  // without pairing needs a lag for the transform's reads at full link rate
  // (24). The others take 16, so that cfg_* settle 8 half cycles before the
  // first tone word, because the settings change with the first beat.
  localparam int LAG_QUARTERS [6] = '{
    LAG_QPSK / 4,  LAG_QPSK_PAIRED / 4,
    LAG_16QAM / 4, LAG_16QAM_PAIRED / 4,
    LAG_64QAM / 4, LAG_64QAM_PAIRED / 4
  };

  // Symbol spacing P/8 + 64 half cycles, in quarter cycles
  localparam int SPACING_48  = (48 / 8 + 64) / 2;
  localparam int SPACING_96  = (96 / 8 + 64) / 2;
  localparam int SPACING_192 = (192 / 8 + 64) / 2;

  // From the request edge to the edge after the symbol's last sample has
  // left the chains' port registers, in quarter cycles. CHAIN_LATENCY_* is
  // the chain's time from the strobe edge to its first prefix beat, in half
  // cycles, which depends on the prefix.
  localparam int DRAIN_48  = 1 + (CHAIN_LATENCY_48 + 48 / 8 + 64 + 1) / 2;
  localparam int DRAIN_96  = 1 + (CHAIN_LATENCY_96 + 96 / 8 + 64 + 1) / 2;
  localparam int DRAIN_192 = 1 + (CHAIN_LATENCY_192 + 192 / 8 + 64 + 1) / 2;

  // The mapper writes a group at most AHEAD sym cycles before the transform
  // reads it. 64-QAM without pairing brings fewer bits per sym cycle than the
  // transform reads, so its margin is large enough never to hold the mapper.
  localparam int PACE_OFFSETS [6] = '{
    LAG_QPSK - AHEAD_QPSK,   LAG_QPSK_PAIRED - AHEAD_QPSK_PAIRED,
    LAG_16QAM - AHEAD_16QAM, LAG_16QAM_PAIRED - AHEAD_16QAM_PAIRED,
    LAG_64QAM - AHEAD_64QAM, LAG_64QAM_PAIRED - AHEAD_64QAM_PAIRED
  };

  logic [5:0] lag_quarters;
  logic [5:0] spacing_quarters;
  logic [6:0] drain_quarters;

  always_comb begin
    case (packet_modulation)
      2'd0:    lag_quarters = packet_pairing ? 6'(LAG_QUARTERS[1]) : 6'(LAG_QUARTERS[0]);
      2'd1:    lag_quarters = packet_pairing ? 6'(LAG_QUARTERS[3]) : 6'(LAG_QUARTERS[2]);
      default: lag_quarters = packet_pairing ? 6'(LAG_QUARTERS[5]) : 6'(LAG_QUARTERS[4]);
    endcase
  end

  // lag minus margin ahead in sym cycles, two's complement
  always_comb begin
    case (packet_modulation)
      2'd0:    pace_offset = packet_pairing ? 8'(PACE_OFFSETS[1]) : 8'(PACE_OFFSETS[0]);
      2'd1:    pace_offset = packet_pairing ? 8'(PACE_OFFSETS[3]) : 8'(PACE_OFFSETS[2]);
      default: pace_offset = packet_pairing ? 8'(PACE_OFFSETS[5]) : 8'(PACE_OFFSETS[4]);
    endcase
  end

  always_comb begin
    case (packet_prefix)
      2'd0:    spacing_quarters = 6'(SPACING_48);
      2'd1:    spacing_quarters = 6'(SPACING_96);
      default: spacing_quarters = 6'(SPACING_192);
    endcase
  end

  always_comb begin
    case (packet_prefix)
      2'd0:    drain_quarters = 7'(DRAIN_48);
      2'd1:    drain_quarters = 7'(DRAIN_96);
      default: drain_quarters = 7'(DRAIN_192);
    endcase
  end

  // ==========================================================================
  // Strobe request, lag after the first beat
  // ==========================================================================

  logic       strobe_pending;
  logic [5:0] lag_count;
  logic       request_next;

  assign request_next = strobe_pending && !accept_symbol_first
                     && (lag_count + 1'b1 == lag_quarters - 1'b1);

  always_ff @(posedge clk_quarter) begin
    if (reset_quarter) begin
      strobe_pending <= 1'b0;
      lag_count      <= 6'd0;
      strobe_request <= 1'b0;
    end else begin
      strobe_request <= request_next;
      if (accept_symbol_first) begin
        strobe_pending <= 1'b1;
        lag_count      <= 6'd0;
      end else if (request_next) begin
        strobe_pending <= 1'b0;
      end else if (strobe_pending) begin
        lag_count <= lag_count + 1'b1;
      end
    end
  end

  // ==========================================================================
  // Admission of the next symbol's first beat
  // ==========================================================================

  logic [5:0] first_age;
  logic [5:0] first_age_next;

  always_comb begin
    if (accept_symbol_first) begin
      first_age_next = 6'd0;
    end else if (first_age != 6'h3F) begin
      first_age_next = first_age + 1'b1;
    end else begin
      first_age_next = first_age;
    end
  end

  always_ff @(posedge clk_quarter) begin
    if (reset_quarter) begin
      first_age <= 6'h3F;
    end else begin
      first_age <= first_age_next;
    end
  end

  // a first beat at the next edge keeps its strobe a full spacing after the last
  assign symbol_admit = (7'(first_age_next) + 7'd1 >= 7'(spacing_quarters));

  // ==========================================================================
  // Symbol information for the reader and mapper
  // ==========================================================================

  logic [1:0] index_next;
  logic       packet_first_pending;
  logic [6:0] pilot_state;
  logic [6:0] pilot_use;
  logic       pilot_bit;

  assign pilot_use = packet_first_pending ? 7'h7F : pilot_state;
  assign pilot_bit = pilot_use[6] ^ pilot_use[3];

  always_ff @(posedge clk_quarter) begin
    if (reset_quarter) begin
      index_next           <= 2'd0;
      symbol_index         <= 2'd3;
      symbol_first         <= 1'b0;
      symbol_pilot         <= 1'b0;
      pilot_state          <= 7'h7F;
      packet_first_pending <= 1'b0;
    end else begin
      if (request_next) begin
        symbol_index <= index_next;
        index_next   <= index_next + 1'b1;
        symbol_first <= packet_first_pending;
        symbol_pilot <= pilot_bit;
        pilot_state  <= {pilot_use[5:0], pilot_bit};
      end
      if (accept_packet_first) begin
        packet_first_pending <= 1'b1;
      end else if (request_next) begin
        packet_first_pending <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Packet active until its last sample has left every chain
  // ==========================================================================

  logic       end_seen;
  logic [6:0] drain_count;
  logic [6:0] drain_count_next;
  logic       packet_done;

  always_comb begin
    if (request_next) begin
      drain_count_next = drain_quarters;
    end else if (drain_count != 7'd0) begin
      drain_count_next = drain_count - 1'b1;
    end else begin
      drain_count_next = drain_count;
    end
  end

  assign packet_done = packet_active && (end_seen || accept_end) && !strobe_pending
                    && !request_next && !strobe_request && (drain_count_next == 7'd0);

  assign packet_active_next = (packet_active || accept_packet_first) && !packet_done;

  always_ff @(posedge clk_quarter) begin
    if (reset_quarter) begin
      end_seen      <= 1'b0;
      drain_count   <= 7'd0;
      packet_active <= 1'b0;
      packet_toggle <= 1'b0;
    end else begin
      drain_count   <= drain_count_next;
      packet_active <= packet_active_next;
      if (packet_done) begin
        end_seen      <= 1'b0;
        packet_toggle <= !packet_toggle;
      end else if (accept_end) begin
        end_seen <= 1'b1;
      end
    end
  end

endmodule
