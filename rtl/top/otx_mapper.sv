// ============================================================================
// otx_mapper.sv    Label extraction, pacing and grid writes
// ============================================================================

module otx_mapper (
  input  logic         clk_sym,
  input  logic         reset_sym,
  input  logic         scan_en,
  input  logic         quarter_rise_now,
  input  logic         half_rise_now,
  input  logic [1:0]   packet_modulation,
  input  logic         packet_pairing,
  input  logic [255:0] slot0,
  input  logic [255:0] slot1,
  input  logic [1:0]   queue_count,
  input  logic         packet_active,
  output logic         advance_request,
  input  logic [1:0]   started_count,
  input  logic [7:0]   pace_offset,
  output logic         grid_write_enable,
  output logic [6:0]   grid_write_address,
  output logic         grid_write_upper,
  output logic [95:0]  grid_write_labels,
  output logic [1:0]   progress_symbol,
  output logic [6:0]   progress_group
);

  localparam logic [6:0] GROUP_FIRST = 7'd19;
  localparam logic [6:0] GROUP_LAST  = 7'd108;

  // data tones in frequency order m = k + 256
  function automatic logic [511:0] data_tones();
    logic [511:0] tones;
    int           k;
    int           magnitude;
    for (int m = 0; m < 512; m++) begin
      k         = m - 256;
      magnitude = (k < 0) ? -k : k;
      tones[m]  = (magnitude <= 177) && (magnitude > 1)
               && !((magnitude % 20 == 10) && (magnitude <= 150));
    end
    return tones;
  endfunction

  localparam logic [511:0] DATA_TONES = data_tones();

  logic [1:0] started_seen;
  logic [7:0] since_first;
  logic [7:0] position;
  logic       finishing;
  logic       extract_valid;
  logic [1:0] written_symbol;
  logic [6:0] written_group;

  // ==========================================================================
  // Clock gate
  // ==========================================================================

  logic [1:0] reset_after;
  logic       mapper_busy;
  logic       clock_enable;
  logic       clk_map;

  // Resets are synchronous, so the gate is held open through reset and for
  // two cycles after it. These two flops stay on the free-running clock.
  always_ff @(posedge clk_sym) begin
    reset_after <= {reset_after[0], reset_sym};
  end

  // pending work of the mapper
  assign mapper_busy = (position != 8'd0) || finishing || advance_request
                    || extract_valid || grid_write_enable
                    || (started_count != started_seen) || (since_first != 8'hFF)
                    || (progress_symbol != written_symbol) || (progress_group != written_group);

  // The queue count and packet state are ungated link and sequencer
  // registers, so the gate is already open on the first edge that sees a beat.
  assign clock_enable = reset_sym || (|reset_after)
                     || (queue_count != 2'd0) || packet_active || mapper_busy;

  otx_clock_gate u_clock_gate (
    .clk         (clk_sym),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_map)
  );

  reset_open: assert property (@(posedge clk_sym) reset_sym |-> clock_enable);

  // ==========================================================================
  // Group size
  // ==========================================================================

  logic        modulation_64;
  logic [6:0]  beat_nibbles;
  logic [6:0]  group;
  logic [6:0]  group_next;
  logic [6:0]  group_after_next;
  logic [2:0]  group_tones;
  logic [2:0]  following_tones;
  logic [2:0]  tone_nibbles;
  logic [4:0]  group_nibbles;

  function automatic logic [6:0] group_after(logic [6:0] current);
    return (current == GROUP_LAST) ? GROUP_FIRST : current + 1'b1;
  endfunction

  function automatic logic [2:0] data_count(logic [6:0] index);
    logic [3:0] mask;
    mask = DATA_TONES[{index, 2'b00} +: 4];
    return 3'(mask[0]) + 3'(mask[1]) + 3'(mask[2]) + 3'(mask[3]);
  endfunction

  // Sizes count 4-bit nibbles, since every group takes a multiple of 4 bits.
  // 64-QAM uses 42 labels, bits [251:0] of a beat.
  assign modulation_64 = (packet_modulation == 2'd2);
  assign beat_nibbles  = modulation_64 ? 7'd63 : 7'd64;

  // The data tone counts of this group and the next are held in registers,
  // which keeps the tone table off the path from the extract decision to the position.
  assign group_next       = group_after(group);
  assign group_after_next = group_after(group_next);

  // nibbles per data tone: labels per tone (4, or 2 paired) times label bits
  always_comb begin
    case (packet_modulation)
      2'd0:    tone_nibbles = packet_pairing ? 3'd1 : 3'd2;
      2'd1:    tone_nibbles = packet_pairing ? 3'd2 : 3'd4;
      default: tone_nibbles = packet_pairing ? 3'd3 : 3'd6;
    endcase
  end

  assign group_nibbles = 5'(group_tones) * 5'(tone_nibbles);

  // ==========================================================================
  // Pacing against the transform's read of the grid
  // ==========================================================================

  logic [1:0] extract_symbol;
  logic [1:0] started_ahead;
  logic [8:0] pace_threshold;
  logic       pace_ok;

  // since_first is e - A after sym edge e, where A is the quarter edge that
  // accepted the first beat of the latest symbol
  always_ff @(posedge clk_map) begin
    if (reset_sym) begin
      started_seen <= 2'd0;
      since_first  <= 8'hFF;
    end else if (started_count != started_seen) begin
      started_seen <= started_count;
      since_first  <= 8'd1;
    end else if (since_first != 8'hFF) begin
      since_first <= since_first + 1'b1;
    end
  end

  // The strobe edge is Es = A + lag and word w is read at Es + 2w. A group
  // extracted at edge e is written at e + 2, no earlier than AHEAD sym cycles
  // before its read. The threshold is signed.
  assign pace_threshold = 9'({group[6:1], 1'b0}) + {pace_offset[7], pace_offset} - 9'd3;
  assign started_ahead  = started_seen - extract_symbol;

  always_comb begin
    case (started_ahead)
      2'd1:    pace_ok = pace_threshold[8] || ({1'b0, since_first} >= pace_threshold);
      2'd2:    pace_ok = 1'b1;
      2'd3:    pace_ok = 1'b1;
      default: pace_ok = 1'b0;
    endcase
  end

  // ==========================================================================
  // Extraction, one group per sym cycle
  // ==========================================================================

  logic [7:0]  position_consumed;
  logic [7:0]  position_adjusted;
  logic [7:0]  available;
  logic        advance_now;
  logic        fits;
  logic        extract;

  always_comb begin
    case (queue_count)
      2'd0:    available = 8'd0;
      2'd1:    available = {1'b0, beat_nibbles};
      default: available = {beat_nibbles, 1'b0};
    endcase
  end

  assign fits    = ({1'b0, position} + 9'(group_nibbles) <= {1'b0, available});
  assign extract = !reset_sym && !finishing && fits && pace_ok;

  // the link port drops slot0 at this edge
  assign advance_now = quarter_rise_now && advance_request;

  assign position_consumed = extract ? position + 8'(group_nibbles) : position;
  assign position_adjusted = advance_now ? position_consumed - 8'(beat_nibbles) : position_consumed;

  // After the last group the rest of the beat is padding. The next symbol
  // starts at the next beat boundary, so a position inside the second beat
  // waits for the advance before it is rounded up.
  always_ff @(posedge clk_map) begin
    if (reset_sym) begin
      group           <= GROUP_FIRST;
      group_tones     <= data_count(GROUP_FIRST);
      following_tones <= data_count(GROUP_FIRST + 1'b1);
    end else if (extract) begin
      group           <= group_next;
      group_tones     <= following_tones;
      following_tones <= data_count(group_after_next);
    end
  end

  always_ff @(posedge clk_map) begin
    if (reset_sym) begin
      position       <= 8'd0;
      finishing      <= 1'b0;
      extract_symbol <= 2'd0;
    end else if (finishing) begin
      if (position_adjusted == 8'd0 || position_adjusted == {1'b0, beat_nibbles}) begin
        position       <= position_adjusted;
        finishing      <= 1'b0;
        extract_symbol <= extract_symbol + 1'b1;
      end else if (position_adjusted < {1'b0, beat_nibbles}) begin
        position       <= {1'b0, beat_nibbles};
        finishing      <= 1'b0;
        extract_symbol <= extract_symbol + 1'b1;
      end else begin
        position <= position_adjusted;
      end
    end else begin
      position <= position_adjusted;
      if (extract && group == GROUP_LAST) begin
        finishing <= 1'b1;
      end
    end
  end

  // request to drop slot0, changed only between quarter edges
  always_ff @(posedge clk_map) begin
    if (reset_sym) begin
      advance_request <= 1'b0;
    end else if (!quarter_rise_now) begin
      advance_request <= (position_adjusted >= {1'b0, beat_nibbles});
    end
  end

  // ==========================================================================
  // Window slice at the position
  // ==========================================================================

  logic [511:0] window;
  logic [511:0] shift_stage [7];
  logic [95:0]  slice;

  assign window = modulation_64 ? {4'b0, slot1, slot0[251:0]} : {slot1, slot0};

  // logarithmic shifter, largest step first
  always_comb begin
    shift_stage[0] = position[6] ? (window >> 256) : window;
    for (int stage = 1; stage < 7; stage++) begin
      shift_stage[stage] = position[6 - stage] ? (shift_stage[stage - 1] >> (256 >> stage))
                                               : shift_stage[stage - 1];
    end
  end

  assign slice = shift_stage[6][95:0];

  logic [6:0]  extract_group;
  logic        extract_buffer;
  logic [95:0] extract_bits;

  always_ff @(posedge clk_map) begin
    if (reset_sym) begin
      extract_valid <= 1'b0;
    end else begin
      extract_valid <= extract;
    end
  end

  always_ff @(posedge clk_map) begin
    if (extract) begin
      extract_group  <= group;
      extract_buffer <= extract_symbol[0];
      extract_bits   <= slice;
    end
  end

  // ==========================================================================
  // Label placement and grid write port
  // ==========================================================================

  logic [5:0]   labels [16];
  logic [3:0]   extract_mask;
  logic [95:0]  placed;

  always_comb begin
    for (int t = 0; t < 16; t++) begin
      case (packet_modulation)
        2'd0:    labels[t] = {4'b0, extract_bits[2 * t +: 2]};
        2'd1:    labels[t] = {2'b0, extract_bits[4 * t +: 4]};
        default: labels[t] = extract_bits[6 * t +: 6];
      endcase
    end
  end

  assign extract_mask = DATA_TONES[{extract_group, 2'b00} +: 4];

  // Grid s takes stream s, or with pairing stream s mod 2 on both channels.
  always_comb begin
    int tone_number;
    int label_index;
    placed = '0;
    for (int s = 0; s < 4; s++) begin
      tone_number = 0;
      for (int j = 0; j < 4; j++) begin
        label_index = packet_pairing ? (tone_number * 2 + (s % 2)) : (tone_number * 4 + s);
        if (extract_mask[j]) begin
          placed[24 * s + 6 * j +: 6] = labels[label_index];
          tone_number = tone_number + 1;
        end
      end
    end
  end

  always_ff @(posedge clk_map) begin
    if (reset_sym) begin
      grid_write_enable <= 1'b0;
    end else begin
      grid_write_enable <= extract_valid;
    end
  end

  always_ff @(posedge clk_map) begin
    if (extract_valid) begin
      grid_write_address <= {extract_buffer, extract_group[6:1]};
      grid_write_upper   <= extract_group[0];
      grid_write_labels  <= placed;
    end
  end

  // ==========================================================================
  // Write progress for the reader's underrun check
  // ==========================================================================

  logic [1:0] written_symbol_next;
  logic [6:0] written_group_next;
  logic [6:0] grid_group;

  assign grid_group = {grid_write_address[5:0], grid_write_upper};

  // includes the write that the grid takes at this edge
  always_comb begin
    written_symbol_next = written_symbol;
    written_group_next  = written_group;
    if (grid_write_enable) begin
      if (grid_group == GROUP_LAST) begin
        written_symbol_next = written_symbol + 1'b1;
        written_group_next  = GROUP_FIRST;
      end else begin
        written_group_next = grid_group + 1'b1;
      end
    end
  end

  always_ff @(posedge clk_map) begin
    if (reset_sym) begin
      written_symbol <= 2'd0;
      written_group  <= GROUP_FIRST;
    end else begin
      written_symbol <= written_symbol_next;
      written_group  <= written_group_next;
    end
  end

  // launched between half edges for the reader
  always_ff @(posedge clk_map) begin
    if (reset_sym) begin
      progress_symbol <= 2'd0;
      progress_group  <= GROUP_FIRST;
    end else if (!half_rise_now) begin
      progress_symbol <= written_symbol_next;
      progress_group  <= written_group_next;
    end
  end

endmodule
