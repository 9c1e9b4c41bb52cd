// ============================================================================
// tb_otx_chain.sv    Unit testbench of the chain partition
// ============================================================================

`timescale 1ns / 1ps

module tb_otx_chain;

  import otx_chain_model::*;

  // --------------------------------------------------------------------------
  // Clock and edge count
  // --------------------------------------------------------------------------

  real    period_ns;
  longint edge_count;
  logic   clk_sym;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.909;
    end
    edge_count = 0;
    clk_sym = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk_sym = !clk_sym;
    end
  end

  always @(posedge clk_sym) begin
    edge_count = edge_count + 1;
  end

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------

  logic         sync;
  logic         rst_sync;
  logic         strobe;
  logic [11:0]  scan_out;
  logic [1:0]   cfg_modulation;
  logic [1:0]   cfg_prefix;
  logic [1:0]   cfg_window;
  logic [63:0]  tone_lab0;
  logic [63:0]  tone_lab1;
  logic [127:0] tone_coef;
  logic         tone_valid;
  logic         tone_first;
  logic         tone_packet;
  logic         tone_pilot;
  logic [159:0] tx_iq;
  logic         tx_valid;

  otx_chain dut (
    .clk_sym        (clk_sym),
    .sync           (sync),
    .rst_sync       (rst_sync),
    .strobe         (strobe),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (12'd0),
    .scan_out       (scan_out),
    .cfg_modulation (cfg_modulation),
    .cfg_prefix     (cfg_prefix),
    .cfg_window     (cfg_window),
    .tone_lab0      (tone_lab0),
    .tone_lab1      (tone_lab1),
    .tone_coef      (tone_coef),
    .tone_valid     (tone_valid),
    .tone_first     (tone_first),
    .tone_packet    (tone_packet),
    .tone_pilot     (tone_pilot),
    .tx_iq          (tx_iq),
    .tx_valid       (tx_valid)
  );

  // --------------------------------------------------------------------------
  // Test state
  // --------------------------------------------------------------------------

  typedef struct {
    longint       due;
    bit [159:0]   iq;
    int           symbol;
    int           beat;
  } beat_t;

  beat_t  expected [$];
  longint phase_edge;
  longint reset_edge;
  longint quiet_edge;
  bit     checking;
  bit     in_reset;
  int     errors;
  int     beats_checked;
  int     symbols_sent;
  longint latency_seen [3];
  string  test_name;
  real    model_distance;
  real    model_rms;
  int     resets_in_output;

  // First prefix beat, in sym edges after the strobe edge
  function automatic longint chain_latency(int prefix_code);
    longint base;
    base = XFORM_LATENCY + (XFORM_LATENCY % 2 == 0 ? 136 : 137);
    case (prefix_code)
      0:       return base + 4;
      1:       return base + 2;
      default: return base;
    endcase
  endfunction

  function automatic int prefix_length(int code);
    return code == 0 ? 48 : code == 1 ? 96 : 192;
  endfunction

  function automatic int overlap_length(int code);
    return code == 0 ? 0 : code == 1 ? 8 : 16;
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("BENCH ERROR at edge %0d: %s", edge_count, message);
    end
  endtask

  // drive a fixed delay after the edge, never on it
  task automatic wait_edge(longint target);
    while (edge_count < target) begin
      @(posedge clk_sym);
      #(period_ns / 4.0);
    end
  endtask

  // --------------------------------------------------------------------------
  // Output check, sampled between edges
  // --------------------------------------------------------------------------

  always @(negedge clk_sym) begin
    if (checking && ((edge_count - phase_edge) % 2 == 0)) begin
      if (in_reset || edge_count < quiet_edge) begin
        if (edge_count >= reset_edge + 5 && tx_valid !== 1'b0) begin
          fail($sformatf("tx_valid %b during reset", tx_valid));
        end
      end else if (expected.size() > 0 && expected[0].due == edge_count) begin
        if (tx_valid !== 1'b1) begin
          fail($sformatf("symbol %0d beat %0d missing", expected[0].symbol, expected[0].beat));
        end else if (tx_iq !== expected[0].iq) begin
          fail($sformatf("symbol %0d beat %0d: got %h expected %h", expected[0].symbol,
                         expected[0].beat, tx_iq, expected[0].iq));
        end
        beats_checked++;
        void'(expected.pop_front());
      end else begin
        if (expected.size() > 0 && expected[0].due < edge_count) begin
          fail("expected beat passed unchecked");
          void'(expected.pop_front());
        end
        if (tx_valid !== 1'b0 || tx_iq !== '0) begin
          fail($sformatf("unexpected output valid %b iq %h", tx_valid, tx_iq));
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sequences
  // --------------------------------------------------------------------------

  // sync reaches the chain pin one cycle after the top captures it at edge e0
  task automatic send_sync(longint e0);
    wait_edge(e0 + 1);
    sync = 1'b1;
    wait_edge(e0 + 2);
    sync = 1'b0;
    phase_edge = e0;
  endtask

  task automatic apply_reset(longint length, bit move_phase);
    longint e0;
    in_reset = 1'b1;
    reset_edge = edge_count;
    resets_in_output += tx_valid === 1'b1;
    rst_sync = 1'b1;
    expected.delete();
    if (move_phase) begin
      e0 = edge_count + 3;
      send_sync(e0);
    end
    wait_edge(reset_edge + length);
    rst_sync = 1'b0;
    quiet_edge = edge_count + 16;
    in_reset = 1'b0;
  endtask

  // next strobe edge on the quarter phase
  function automatic longint quarter_edge(longint earliest);
    longint candidate;
    candidate = earliest;
    while ((candidate - phase_edge) % 4 != 0) candidate++;
    return candidate;
  endfunction

  task automatic send_packet(int packet, int modulation, int prefix_code, int window_code,
                             int symbols, int gap_limit, longint reset_at);
    bit [127:0] coef_words [64];
    bit [63:0]  lab0_words [64];
    bit [63:0]  lab1_words [64];
    bit [6:0]   scrambler;
    bit         polarity;
    symbol_t    u;
    symbol_t    x;
    symbol_t    previous;
    bit [19:0]  samples [$];
    beat_t      beat;
    longint     strobe_edge;
    int         prefix;
    int         kind;
    int         pilot_index;
    int         gap;
    bit [7:0]   label0;
    bit [7:0]   label1;

    prefix = prefix_length(prefix_code);

    // settings, stable 8 half cycles before the first word
    wait_edge(edge_count + 1);
    cfg_modulation = 2'(modulation);
    cfg_prefix     = 2'(prefix_code);
    cfg_window     = 2'(window_code);
    strobe_edge = quarter_edge(edge_count + 18);

    for (int w = 0; w < 64; w++) begin
      for (int part = 0; part < 4; part++) begin
        coef_words[w][32 * part +: 32] = $urandom();
      end
    end

    // full-scale entries in some packets
    if (packet % 3 == 2) begin
      for (int w = 0; w < 64; w++) begin
        for (int entry = 0; entry < 8; entry++) begin
          coef_words[w][16 * entry +: 16] = ($urandom() & 1) ? 16'h8000 : 16'h7fff;
        end
      end
    end

    scrambler = 7'h7f;
    for (int symbol = 0; symbol < symbols; symbol++) begin
      polarity  = scrambler[6] ^ scrambler[3];
      scrambler = {scrambler[5:0], polarity};

      // labels, with null flags in some symbols
      for (int w = 0; w < 64; w++) begin
        for (int j = 0; j < 8; j++) begin
          label0 = {1'b0, 1'b0, 6'($urandom())};
          label1 = {1'b0, 1'b0, 6'($urandom())};
          if (symbol % 2 == 1 && $urandom_range(31) == 0) label0[7] = 1'b1;
          if (symbol % 2 == 1 && $urandom_range(31) == 0) label1[7] = 1'b1;
          lab0_words[w][8 * j +: 8] = label0;
          lab1_words[w][8 * j +: 8] = label1;
        end
      end

      // reference
      for (int m = 0; m < 512; m++) begin
        label0 = lab0_words[m / 8][8 * (m % 8) +: 8];
        label1 = lab1_words[m / 8][8 * (m % 8) +: 8];
        kind = tone_kind(m, pilot_index);
        u[m].re = 0;
        u[m].im = 0;
        if (kind == 2) begin
          u[m].re = ((pilot_index % 2 == 1) ^ polarity) ? -(1 << (W - 3)) : (1 << (W - 3));
        end else if (kind == 0 && !label0[7] && !label1[7]) begin
          u[m] = precode(modulation, label0, label1, coef_words[m / 8][64 * ((m / 4) % 2) +: 64]);
        end
      end
      transform(u, x);
      if (symbols_sent == 0) begin
        model_distance = float_distance(u, x, model_rms);
        $display("reference transform: %0.2f LSB largest, %0.2f LSB RMS from the exact one",
                 model_distance, model_rms);
        if (model_distance > 16.0 || model_rms > 4.0) fail("reference transform is not the inverse DFT");
      end
      emit(x, previous, prefix, overlap_length(window_code), symbol == 0, samples);
      previous = x;

      for (int j = 0; j < prefix / 8 + 64; j++) begin
        beat.due   = strobe_edge + chain_latency(prefix_code) + 2 * j;
        beat.symbol = symbols_sent;
        beat.beat   = j;
        for (int i = 0; i < 8; i++) begin
          beat.iq[20 * i +: 20] = samples[8 * j + i];
        end
        expected.push_back(beat);
      end
      symbols_sent++;

      // strobe and 64 words
      wait_edge(strobe_edge);
      if (in_reset) return;
      strobe = 1'b1;
      wait_edge(strobe_edge + 1);
      strobe = 1'b0;
      for (int w = 0; w < 64; w++) begin
        wait_edge(strobe_edge + 2 + 2 * w);
        if (reset_at > 0 && edge_count >= reset_at) begin
          tone_valid = 1'b0;
          apply_reset(16, 1'b1);
          return;
        end
        tone_valid  = 1'b1;
        tone_first  = w == 0;
        tone_packet = w == 0 ? symbol == 0 : 1'($urandom());
        tone_pilot  = w == 0 ? polarity : 1'($urandom());
        tone_lab0   = lab0_words[w];
        tone_lab1   = lab1_words[w];
        tone_coef   = coef_words[w];
      end
      wait_edge(strobe_edge + 130);
      tone_valid  = 1'b0;
      tone_first  = 1'($urandom());
      tone_lab0   = {$urandom(), $urandom()};
      tone_lab1   = {$urandom(), $urandom()};

      gap = gap_limit > 0 ? 4 * $urandom_range(gap_limit) : 0;
      strobe_edge = strobe_edge + 2 * (prefix / 8 + 64) + gap;
    end

    // settings may change once the last sample has left
    wait_edge(expected.size() > 0 ? expected[$].due + 2 : edge_count);
  endtask

  // --------------------------------------------------------------------------
  // Main
  // --------------------------------------------------------------------------

  int seed;
  int packets;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "basic";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    sync           = 1'b0;
    rst_sync       = 1'b1;
    strobe         = 1'b0;
    cfg_modulation = 2'd0;
    cfg_prefix     = 2'd0;
    cfg_window     = 2'd0;
    tone_lab0      = '0;
    tone_lab1      = '0;
    tone_coef      = '0;
    tone_valid     = 1'b0;
    tone_first     = 1'b0;
    tone_packet    = 1'b0;
    tone_pilot     = 1'b0;
    checking       = 1'b0;
    in_reset       = 1'b0;
    errors         = 0;
    beats_checked  = 0;
    symbols_sent   = 0;
    phase_edge     = 0;
    reset_edge     = 0;
    quiet_edge     = 0;
    resets_in_output = 0;

    // start-up: clocks, reset, one sync, reset released
    #(period_ns / 4.0);
    send_sync(5 + seed % 4);
    wait_edge(24);
    rst_sync = 1'b0;
    reset_edge = 0;
    wait_edge(28);
    checking = 1'b1;

    case (test_name)
      "basic": begin
        // every prefix and window, back to back
        packets = 0;
        for (int prefix_code = 0; prefix_code < 3; prefix_code++) begin
          send_packet(packets, packets % 3, prefix_code, (prefix_code + 2) % 3, 3, 0, 0);
          packets++;
        end
        send_packet(packets, 2, 2, 2, 2, 0, 0);
        send_packet(packets + 1, 1, 0, 2, 8, 0, 0);
      end
      "gaps": begin
        // random settings and spacing
        for (int packet = 0; packet < 5; packet++) begin
          send_packet(packet, $urandom_range(2), $urandom_range(2), $urandom_range(2),
                      1 + $urandom_range(2), 6, 0);
        end
      end
      "reset": begin
        // reset in the middle of emission, phase moved, then traffic again
        send_packet(0, 1, 2, 2, 2, 0, 0);
        send_packet(1, 2, 0, 1, 3, 0, edge_count + 400);
        send_packet(2, 0, 1, 2, 2, 0, 0);
        if (resets_in_output != 1) fail("reset did not fall in the middle of output");
      end
      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase

    wait_edge(edge_count + 40);
    if (expected.size() != 0) begin
      fail($sformatf("%0d beats never checked", expected.size()));
    end
    $display("checked %0d beats of %0d symbols", beats_checked, symbols_sent);
    $display("FIGURE latency_edges_p48 %0d", chain_latency(0));
    $display("FIGURE latency_edges_p96 %0d", chain_latency(1));
    $display("FIGURE latency_edges_p192 %0d", chain_latency(2));
    if (errors == 0 && beats_checked > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #200000;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
