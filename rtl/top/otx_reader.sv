// ============================================================================
// otx_reader.sv    Grid and precoding reads for one channel
// ============================================================================

module otx_reader (
  input  logic         clk_half,
  input  logic         reset_half,
  input  logic         scan_en,
  input  logic         strobe_request,
  input  logic [1:0]   symbol_index,
  input  logic         symbol_first,
  input  logic         symbol_pilot,
  input  logic [1:0]   packet_modulation,
  input  logic [1:0]   packet_prefix,
  input  logic [1:0]   packet_window,
  input  logic [1:0]   progress_symbol,
  input  logic [6:0]   progress_group,
  output logic         grid_read_enable,
  output logic [6:0]   grid_read_address,
  input  logic [63:0]  grid_read_data0,
  input  logic [63:0]  grid_read_data1,
  output logic         coef_read_enable,
  output logic [5:0]   coef_read_address,
  input  logic [255:0] coef_read_data,
  output logic [1:0]   cfg_modulation,
  output logic [1:0]   cfg_prefix,
  output logic [1:0]   cfg_window,
  output logic [63:0]  tone_lab0,
  output logic [63:0]  tone_lab1,
  output logic [127:0] tone_coef0,
  output logic [127:0] tone_coef1,
  output logic         tone_valid,
  output logic         tone_first,
  output logic         tone_packet,
  output logic         tone_pilot,
  output logic         underrun_event
);

  localparam logic [6:0] GROUP_FIRST = 7'd19;
  localparam logic [6:0] GROUP_LAST  = 7'd108;

  logic       request_seen;
  logic       read_active;
  logic       lookup_valid;

  // ==========================================================================
  // Clock gate
  // ==========================================================================

  logic [1:0] reset_after;
  logic       clock_enable;
  logic       clk_read;

  // Resets are synchronous, so the gate is held open through reset and for
  // two cycles after it. These two flops stay on the free-running clock.
  always_ff @(posedge clk_half) begin
    reset_after <= {reset_after[0], reset_half};
  end

  // The strobe request is the wake-up term, because read_active is set only
  // on a gated edge.
  assign clock_enable = reset_half || (|reset_after)
                     || strobe_request || request_seen || read_active
                     || lookup_valid || tone_valid;

  otx_clock_gate u_clock_gate (
    .clk         (clk_half),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_read)
  );

  reset_open: assert property (@(posedge clk_half) reset_half |-> clock_enable);

  // ==========================================================================
  // Packet settings towards the chains
  // ==========================================================================

  // Free-running, because the settings change with a packet's first beat,
  // well before the strobe request opens the gate.
  always_ff @(posedge clk_half) begin
    if (reset_half) begin
      cfg_modulation <= 2'd0;
      cfg_prefix     <= 2'd0;
      cfg_window     <= 2'd0;
    end else begin
      cfg_modulation <= packet_modulation;
      cfg_prefix     <= packet_prefix;
      cfg_window     <= packet_window;
    end
  end

  // ==========================================================================
  // Word addresses
  // ==========================================================================

  // The request is high for one quarter cycle before the strobe edge Es, so
  // its first half edge here is Es - 2. Word w is addressed at Es - 2 + 2w,
  // read at Es + 2w and launched to the chains at Es + 2 + 2w.
  logic       start;
  logic [5:0] read_word;
  logic [1:0] read_symbol;

  assign start = strobe_request && !request_seen;

  always_ff @(posedge clk_read) begin
    if (reset_half) begin
      request_seen <= 1'b0;
      read_active  <= 1'b0;
      read_word    <= 6'd0;
      read_symbol  <= 2'd0;
      tone_packet  <= 1'b0;
      tone_pilot   <= 1'b0;
    end else begin
      request_seen <= strobe_request;
      if (start) begin
        read_active <= 1'b1;
        read_word   <= 6'd0;
        read_symbol <= symbol_index;
        tone_packet <= symbol_first;
        tone_pilot  <= symbol_pilot;
      end else if (read_active) begin
        read_word <= read_word + 1'b1;
        if (read_word == 6'd63) begin
          read_active <= 1'b0;
        end
      end
    end
  end

  assign grid_read_enable  = read_active;
  assign grid_read_address = {read_symbol[0], read_word};
  assign coef_read_enable  = read_active;
  assign coef_read_address = read_word;

  // ==========================================================================
  // Underrun check at the read edge
  // ==========================================================================

  logic [1:0] mapper_ahead;
  logic [6:0] group_even;
  logic [6:0] group_odd;
  logic [1:0] group_data;
  logic [1:0] group_written;
  logic       lookup_first;
  logic [1:0] lookup_null;
  logic [1:0] lookup_guard;
  logic       symbol_underrun;

  assign mapper_ahead = progress_symbol - read_symbol;
  assign group_even  = {read_word, 1'b0};
  assign group_odd   = {read_word, 1'b1};

  assign group_data[0] = (group_even >= GROUP_FIRST) && (group_even <= GROUP_LAST);
  assign group_data[1] = (group_odd >= GROUP_FIRST) && (group_odd <= GROUP_LAST);

  // the mapper may be on this symbol, past it, or still on the one before
  always_comb begin
    case (mapper_ahead)
      2'd0: begin
        group_written[0] = (group_even < progress_group);
        group_written[1] = (group_odd < progress_group);
      end
      2'd1, 2'd2: begin
        group_written = 2'b11;
      end
      default: begin
        group_written = 2'b00;
      end
    endcase
  end

  // The null flags follow the mapper's progress on every edge, idle or not,
  // so they stay on the free-running clock.
  always_ff @(posedge clk_half) begin
    if (reset_half) begin
      lookup_null <= 2'b00;
    end else begin
      lookup_null <= group_data & ~group_written;
    end
  end

  always_ff @(posedge clk_read) begin
    if (reset_half) begin
      lookup_valid    <= 1'b0;
      lookup_first    <= 1'b0;
      lookup_guard    <= 2'b11;
      symbol_underrun <= 1'b0;
      underrun_event  <= 1'b0;
    end else begin
      lookup_valid   <= read_active;
      lookup_first   <= read_active && (read_word == 6'd0);
      lookup_guard   <= ~group_data;
      underrun_event <= 1'b0;
      if (start) begin
        symbol_underrun <= 1'b0;
      end else if (read_active && |(group_data & ~group_written) && !symbol_underrun) begin
        symbol_underrun <= 1'b1;
        underrun_event  <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Chain port registers
  // ==========================================================================

  // Guard groups go out as zero labels, so stale or unwritten grid words
  // never reach a chain. Late groups carry the null flag alone.
  function automatic logic [63:0] word_labels(logic [63:0] data, logic [1:0] null_flag,
                                              logic [1:0] guard);
    logic [63:0] labels;
    for (int half = 0; half < 2; half++) begin
      if (guard[half]) begin
        labels[32 * half +: 32] = 32'h0;
      end else if (null_flag[half]) begin
        labels[32 * half +: 32] = 32'h8080_8080;
      end else begin
        labels[32 * half +: 32] = data[32 * half +: 32];
      end
    end
    return labels;
  endfunction

  always_ff @(posedge clk_read) begin
    if (reset_half) begin
      tone_valid <= 1'b0;
      tone_first <= 1'b0;
    end else begin
      tone_valid <= lookup_valid;
      tone_first <= lookup_first;
    end
  end

  // antenna a takes H[a][0..1] of each group: bits 64a of each 128-bit group
  always_ff @(posedge clk_read) begin
    if (lookup_valid) begin
      tone_lab0  <= word_labels(grid_read_data0, lookup_null, lookup_guard);
      tone_lab1  <= word_labels(grid_read_data1, lookup_null, lookup_guard);
      tone_coef0 <= {coef_read_data[191:128], coef_read_data[63:0]};
      tone_coef1 <= {coef_read_data[255:192], coef_read_data[127:64]};
    end
  end

endmodule
