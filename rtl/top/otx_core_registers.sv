// ============================================================================
// otx_core_registers.sv    Half-domain registers, counters and access handshake
// ============================================================================

module otx_core_registers (
  input  logic        clk_half,
  input  logic        reset_half,
  input  logic        reset_pin_half,
  input  logic        request,
  input  logic [12:2] request_address,
  input  logic        request_write,
  input  logic [31:0] request_write_data,
  output logic        acknowledge,
  output logic        response_error,
  output logic [31:0] response_data,
  output logic [1:0]  settings_modulation,
  output logic        settings_pairing,
  output logic [1:0]  settings_prefix,
  output logic [1:0]  settings_window,
  input  logic        packet_active,
  input  logic        phase_set,
  input  logic        cb_ready,
  input  logic        underrun_event,
  input  logic        sync_ignored_toggle,
  input  logic        framing_toggle,
  input  logic        packet_toggle,
  output logic        coef_claim,
  output logic [1:0]  coef_start,
  output logic        coef_write,
  output logic [5:0]  coef_address,
  output logic [2:0]  coef_lane,
  output logic [31:0] coef_write_data,
  input  logic [1:0]  coef_done,
  input  logic [31:0] coef_read_data0,
  input  logic [31:0] coef_read_data1
);

  localparam logic [2:0] INDEX_SETTINGS       = 3'd1;
  localparam logic [2:0] INDEX_STATUS         = 3'd2;
  localparam logic [2:0] INDEX_UNDERRUNS      = 3'd3;
  localparam logic [2:0] INDEX_SYNCS_IGNORED  = 3'd4;
  localparam logic [2:0] INDEX_FRAMING_ERRORS = 3'd5;
  localparam logic [2:0] INDEX_PACKETS        = 3'd6;

  // ==========================================================================
  // Handshake
  // ==========================================================================

  logic        request_sync;
  logic        pending;
  logic        respond;
  logic        respond_error;
  logic [31:0] respond_data;

  otx_bit_sync u_request_sync (
    .clk      (clk_half),
    .data_in  (request),
    .data_out (request_sync)
  );

  assign pending = request_sync && !acknowledge;

  // Four-phase: acknowledge rises with the response and falls after the
  // request. It runs through reset so that an access in flight still ends.
  always_ff @(posedge clk_half) begin
    acknowledge <= request_sync && (acknowledge || respond);
  end

  always_ff @(posedge clk_half) begin
    if (respond) begin
      response_error <= respond_error;
      response_data  <= respond_data;
    end
  end

  // ==========================================================================
  // Access sequence
  // ==========================================================================

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_CLAIM,
    STATE_MEMORY
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        target_memory;
  logic        target_channel;
  logic [2:0]  target_index;
  logic        settings_reserved;
  logic        settings_load;
  logic        clear_underruns;
  logic        clear_syncs_ignored;
  logic        clear_framing_errors;
  logic        clear_packets;
  logic [15:0] count_underruns;
  logic [15:0] count_syncs_ignored;
  logic [15:0] count_framing_errors;
  logic [15:0] count_packets;
  logic [31:0] register_data;
  logic        memory_accept;
  logic        memory_orphan;
  logic        memory_channel;
  logic        memory_write;
  logic [5:0]  memory_address;
  logic [2:0]  memory_lane;
  logic [31:0] memory_data;

  assign target_memory  = request_address[12];
  assign target_channel = request_address[11];
  assign target_index   = request_address[4:2];

  assign settings_reserved = (request_write_data[1:0] == 2'd3)
                          || (request_write_data[9:8] == 2'd3)
                          || (request_write_data[13:12] == 2'd3);

  always_comb begin
    case (target_index)
      INDEX_SETTINGS:       register_data = {18'h0, settings_window, 2'b00, settings_prefix,
                                             3'b000, settings_pairing, 2'b00, settings_modulation};
      INDEX_STATUS:         register_data = {30'h0, phase_set, packet_active};
      INDEX_UNDERRUNS:      register_data = {16'h0, count_underruns};
      INDEX_SYNCS_IGNORED:  register_data = {16'h0, count_syncs_ignored};
      INDEX_FRAMING_ERRORS: register_data = {16'h0, count_framing_errors};
      INDEX_PACKETS:        register_data = {16'h0, count_packets};
      default:              register_data = 32'h0;
    endcase
  end

  // While rst_n is low an access gets ERROR. In the reset stretch after it
  // the access waits, so the first access after the reset is taken.
  // The precoding memory waits until cb_ready is seen low, so a packet's
  // first beat can no longer meet the access. A beat accepted on the same
  // edge as the claim wins, and the access then gets ERROR.
  always_comb begin
    state_next    = state;
    respond       = 1'b0;
    respond_error = 1'b0;
    respond_data  = 32'h0;
    settings_load = 1'b0;
    memory_accept = 1'b0;
    coef_start    = 2'b00;
    if (reset_half) begin
      respond       = pending && reset_pin_half;
      respond_error = 1'b1;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (pending && target_memory) begin
            if (packet_active) begin
              respond       = 1'b1;
              respond_error = 1'b1;
            end else begin
              memory_accept = 1'b1;
              state_next    = STATE_CLAIM;
            end
          end else if (pending) begin
            respond       = 1'b1;
            respond_data  = request_write ? 32'h0 : register_data;
            respond_error = request_write && (target_index == INDEX_SETTINGS) && settings_reserved;
            settings_load = request_write && (target_index == INDEX_SETTINGS) && !settings_reserved;
          end
        end
        STATE_CLAIM: begin
          if (packet_active) begin
            respond       = !memory_orphan;
            respond_error = 1'b1;
            state_next    = STATE_IDLE;
          end else if (!cb_ready) begin
            coef_start[memory_channel] = 1'b1;
            state_next                 = STATE_MEMORY;
          end
        end
        default: begin
          if (|coef_done) begin
            respond      = !memory_orphan;
            respond_data = memory_write ? 32'h0
                         : (memory_channel ? coef_read_data1 : coef_read_data0);
            state_next   = STATE_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk_half) begin
    if (reset_half) begin
      state <= STATE_IDLE;
    end else begin
      state <= state_next;
    end
  end

  // Memory access held in the core, so that a fabric reset and a new
  // transfer cannot change it. If its request goes away meanwhile, the
  // access still completes and its response is dropped.
  always_ff @(posedge clk_half) begin
    if (memory_accept) begin
      memory_channel <= target_channel;
      memory_write   <= request_write;
      memory_address <= request_address[10:5];
      memory_lane    <= request_address[4:2];
      memory_data    <= request_write_data;
    end
  end

  always_ff @(posedge clk_half) begin
    if (memory_accept) begin
      memory_orphan <= 1'b0;
    end else if (!request_sync) begin
      memory_orphan <= 1'b1;
    end
  end

  assign coef_claim      = (state != STATE_IDLE);
  assign coef_write      = memory_write;
  assign coef_address    = memory_address;
  assign coef_lane       = memory_lane;
  assign coef_write_data = memory_data;

  // ==========================================================================
  // SETTINGS
  // ==========================================================================

  always_ff @(posedge clk_half) begin
    if (reset_half) begin
      settings_modulation <= 2'd0;
      settings_pairing    <= 1'b0;
      settings_prefix     <= 2'd0;
      settings_window     <= 2'd0;
    end else if (settings_load) begin
      settings_modulation <= request_write_data[1:0];
      settings_pairing    <= request_write_data[4];
      settings_prefix     <= request_write_data[9:8];
      settings_window     <= request_write_data[13:12];
    end
  end

  // ==========================================================================
  // Counters
  // ==========================================================================

  logic sync_ignored_seen;
  logic framing_seen;
  logic packet_seen;

  always_ff @(posedge clk_half) begin
    if (reset_half) begin
      sync_ignored_seen <= 1'b0;
      framing_seen      <= 1'b0;
      packet_seen       <= 1'b0;
    end else begin
      sync_ignored_seen <= sync_ignored_toggle;
      framing_seen      <= framing_toggle;
      packet_seen       <= packet_toggle;
    end
  end

  assign clear_underruns      = respond && !reset_half && request_write && !target_memory
                             && (target_index == INDEX_UNDERRUNS);
  assign clear_syncs_ignored  = respond && !reset_half && request_write && !target_memory
                             && (target_index == INDEX_SYNCS_IGNORED);
  assign clear_framing_errors = respond && !reset_half && request_write && !target_memory
                             && (target_index == INDEX_FRAMING_ERRORS);
  assign clear_packets        = respond && !reset_half && request_write && !target_memory
                             && (target_index == INDEX_PACKETS);

  otx_event_counter u_underruns (
    .clk     (clk_half),
    .reset   (reset_half),
    .clear   (clear_underruns),
    .event_in(underrun_event),
    .count   (count_underruns)
  );

  otx_event_counter u_syncs_ignored (
    .clk     (clk_half),
    .reset   (reset_half),
    .clear   (clear_syncs_ignored),
    .event_in(sync_ignored_toggle != sync_ignored_seen),
    .count   (count_syncs_ignored)
  );

  otx_event_counter u_framing_errors (
    .clk     (clk_half),
    .reset   (reset_half),
    .clear   (clear_framing_errors),
    .event_in(framing_toggle != framing_seen),
    .count   (count_framing_errors)
  );

  otx_event_counter u_packets (
    .clk     (clk_half),
    .reset   (reset_half),
    .clear   (clear_packets),
    .event_in(packet_toggle != packet_seen),
    .count   (count_packets)
  );

endmodule
