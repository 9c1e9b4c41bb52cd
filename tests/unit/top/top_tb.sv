// ============================================================================
// top_tb.sv    Unit testbench of the top level with chain stubs
// ============================================================================

module top_tb;

  parameter int LAG_QPSK         = 16;
  parameter int LAG_QPSK_PAIRED  = 16;
  parameter int LAG_16QAM        = 16;
  parameter int LAG_16QAM_PAIRED = 16;
  parameter int LAG_64QAM        = 24;
  parameter int LAG_64QAM_PAIRED = 16;
  parameter int CHAIN_LATENCY_48  = 143;
  parameter int CHAIN_LATENCY_96  = 141;
  parameter int CHAIN_LATENCY_192 = 141;

  localparam int SYM_HIGH_PS    = 454;
  localparam int SYM_LOW_PS     = 455;
  localparam int FABRIC_HALF_PS = 2500;
  localparam int SYMBOLS_MAX    = 96;
  localparam int WATCHDOG_NS    = 400000;

  localparam logic [15:0] ADDRESS_ID             = 16'h0000;
  localparam logic [15:0] ADDRESS_SETTINGS       = 16'h0004;
  localparam logic [15:0] ADDRESS_STATUS         = 16'h0008;
  localparam logic [15:0] ADDRESS_UNDERRUNS      = 16'h000C;
  localparam logic [15:0] ADDRESS_SYNCS_IGNORED  = 16'h0010;
  localparam logic [15:0] ADDRESS_FRAMING_ERRORS = 16'h0014;
  localparam logic [15:0] ADDRESS_PACKETS        = 16'h0018;

  // ==========================================================================
  // Clocks and unit
  // ==========================================================================

  logic         clk_sym;
  logic         clk_fabric;
  logic         sync;
  logic         rst_n;
  logic         rst_fabric_n;
  logic [255:0] cb_data;
  logic         cb_valid;
  logic         cb_last;
  logic         cb_end;
  logic         cb_ready;
  logic         cb_phase;
  logic         hsel;
  logic [15:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [31:0]  hwdata;
  logic         hready;
  logic [31:0]  hrdata;
  logic         hreadyout;
  logic         hresp;
  logic [159:0] tx_iq    [4];
  logic         tx_valid [4];
  logic         tx_phase;
  logic [55:0]  scan_out;

  initial begin
    clk_sym = 1'b0;
    forever begin
      #(SYM_LOW_PS) clk_sym = 1'b1;
      #(SYM_HIGH_PS) clk_sym = 1'b0;
    end
  end

  initial begin
    clk_fabric = 1'b0;
    forever #(FABRIC_HALF_PS) clk_fabric = !clk_fabric;
  end

  // single slave on the bus
  assign hready = hreadyout;

  flinders_otx #(
    .LAG_QPSK         (LAG_QPSK),
    .LAG_QPSK_PAIRED  (LAG_QPSK_PAIRED),
    .LAG_16QAM        (LAG_16QAM),
    .LAG_16QAM_PAIRED (LAG_16QAM_PAIRED),
    .LAG_64QAM        (LAG_64QAM),
    .LAG_64QAM_PAIRED (LAG_64QAM_PAIRED),
    .CHAIN_LATENCY_48  (CHAIN_LATENCY_48),
    .CHAIN_LATENCY_96  (CHAIN_LATENCY_96),
    .CHAIN_LATENCY_192 (CHAIN_LATENCY_192)
  ) dut (
    .clk_sym      (clk_sym),
    .clk_fabric   (clk_fabric),
    .clk_scan     (1'b0),
    .sync         (sync),
    .rst_n        (rst_n),
    .rst_fabric_n (rst_fabric_n),
    .scan_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (56'h0),
    .scan_out     (scan_out),
    .cb_data      (cb_data),
    .cb_valid     (cb_valid),
    .cb_last      (cb_last),
    .cb_end       (cb_end),
    .cb_ready     (cb_ready),
    .cb_phase     (cb_phase),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hburst       (3'd0),
    .hprot        (4'd3),
    .hwdata       (hwdata),
    .hready       (hready),
    .hrdata       (hrdata),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .tx0_iq       (tx_iq[0]),
    .tx1_iq       (tx_iq[1]),
    .tx2_iq       (tx_iq[2]),
    .tx3_iq       (tx_iq[3]),
    .tx0_valid    (tx_valid[0]),
    .tx1_valid    (tx_valid[1]),
    .tx2_valid    (tx_valid[2]),
    .tx3_valid    (tx_valid[3]),
    .tx_phase     (tx_phase)
  );

  // ==========================================================================
  // Bookkeeping
  // ==========================================================================

  int failures;
  int sym_count;
  int sync_edge;
  bit phase_known;
  bit ports_checked;
  bit sweep_mode;

  task automatic fail(input string message);
    failures++;
    $display("BENCH ERROR at %0t: %s", $time, message);
  endtask

  always @(posedge clk_sym) begin
    sym_count = sym_count + 1;
  end

  // tone map
  bit data_tone [512];
  int data_index [512];
  int tone_of_data [336];

  initial begin
    int d;
    int k;
    int magnitude;
    d = 0;
    for (int m = 0; m < 512; m++) begin
      k            = m - 256;
      magnitude    = (k < 0) ? -k : k;
      data_tone[m] = (magnitude <= 177) && (magnitude > 1)
                  && !((magnitude % 20 == 10) && (magnitude <= 150));
      data_index[m] = -1;
      if (data_tone[m]) begin
        data_index[m]   = d;
        tone_of_data[d] = m;
        d++;
      end
    end
  end

  // ==========================================================================
  // Coded-bit link driver
  // ==========================================================================

  typedef struct {
    logic [255:0] data;
    bit           last;
    bit           end_flag;
    int           symbol;
    int           index;
    int           gap;
  } beat_t;

  beat_t beats [$];

  logic [5:0] expected [SYMBOLS_MAX][4][512];
  int         symbol_beats    [SYMBOLS_MAX];
  int         symbol_modulation [SYMBOLS_MAX];
  int         symbol_pairing  [SYMBOLS_MAX];
  int         symbol_length   [SYMBOLS_MAX];
  int         symbol_position [SYMBOLS_MAX];
  int         symbol_settings [SYMBOLS_MAX];
  int         current_prefix;
  int         current_settings;
  int         packet_position;
  int         accept_first    [SYMBOLS_MAX];
  int         accept_last     [SYMBOLS_MAX];
  int         strobe_edge     [SYMBOLS_MAX];
  int         output_edge     [SYMBOLS_MAX];
  int         symbols_made;
  int         symbols_strobed;
  int         symbols_output;

  bit         link_valid;
  bit         link_ready;
  int         gap_left;
  bit         gap_loaded;
  bit         link_pause;

  function automatic int labels_per_beat(int modulation);
    return (modulation == 0) ? 128 : (modulation == 1) ? 64 : 42;
  endfunction

  // One symbol of random labels. framing_shift moves cb_last by that many
  // beats; gaps puts a pause of gap_length quarter cycles before beat gap_beat.
  task automatic make_symbol(input int modulation, input bit pairing, input bit packet_end,
                             input int framing_shift, input int gap_beat, input int gap_length);
    int bits_per_label;
    int per_beat;
    int total;
    int beat_count;
    int symbol;
    logic [5:0] labels [1344];
    beat_t beat;
    bits_per_label = 2 * (modulation + 1);
    per_beat       = labels_per_beat(modulation);
    total          = pairing ? 672 : 1344;
    beat_count     = (total + per_beat - 1) / per_beat;
    symbol         = symbols_made;
    symbols_made++;
    symbol_beats[symbol]      = beat_count;
    symbol_modulation[symbol] = modulation;
    symbol_pairing[symbol]    = pairing;
    symbol_length[symbol]     = (current_prefix == 0 ? 6 : current_prefix == 1 ? 12 : 24) + 64;
    symbol_position[symbol]   = packet_position;
    symbol_settings[symbol]   = current_settings;
    packet_position           = packet_end ? 0 : packet_position + 1;
    for (int i = 0; i < total; i++) begin
      labels[i] = 6'($urandom_range(0, (1 << bits_per_label) - 1));
    end
    for (int grid = 0; grid < 4; grid++) begin
      for (int m = 0; m < 512; m++) begin
        expected[symbol][grid][m] = 6'h0;
        if (data_tone[m]) begin
          expected[symbol][grid][m] = pairing ? labels[2 * data_index[m] + grid % 2]
                                              : labels[4 * data_index[m] + grid];
        end
      end
    end
    for (int b = 0; b < beat_count; b++) begin
      // padding is random and must be ignored
      for (int w = 0; w < 8; w++) begin
        beat.data[32 * w +: 32] = $urandom;
      end
      for (int i = 0; i < per_beat; i++) begin
        if (b * per_beat + i < total) begin
          for (int bit_number = 0; bit_number < bits_per_label; bit_number++) begin
            beat.data[bits_per_label * i + bit_number] = labels[b * per_beat + i][bit_number];
          end
        end
      end
      beat.last     = (b == beat_count - 1 - framing_shift);
      beat.end_flag = packet_end && (b == beat_count - 1);
      beat.symbol   = symbol;
      beat.index    = b;
      beat.gap      = (b == gap_beat) ? gap_length : 0;
      beats.push_back(beat);
    end
  endtask

  // Driven 200 ps after each quarter edge. A beat presented here transfers
  // at the next edge if cb_ready, as read here, is high.
  initial begin
    cb_valid   = 1'b0;
    cb_data    = '0;
    cb_last    = 1'b0;
    cb_end     = 1'b0;
    link_valid = 1'b0;
    gap_loaded = 1'b0;
    link_pause = 1'b0;
    forever begin
      @(posedge dut.clk_quarter);
      #200;
      if (link_valid && link_ready) begin
        if (beats[0].index == 0) begin
          accept_first[beats[0].symbol] = sym_count;
        end
        if (beats[0].index == symbol_beats[beats[0].symbol] - 1) begin
          accept_last[beats[0].symbol] = sym_count;
        end
        void'(beats.pop_front());
        gap_loaded = 1'b0;
      end
      link_ready = cb_ready;
      link_valid = 1'b0;
      if (beats.size() > 0 && !link_pause) begin
        if (!gap_loaded) begin
          gap_left   = beats[0].gap;
          gap_loaded = 1'b1;
        end
        if (gap_left > 0) begin
          gap_left--;
        end else begin
          link_valid = 1'b1;
        end
      end
      cb_valid = link_valid;
      cb_data  = link_valid ? beats[0].data : {8{32'hDEAD_BEEF}};
      cb_last  = link_valid && beats[0].last;
      cb_end   = link_valid && beats[0].end_flag;
    end
  end

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  logic [31:0] coefficient [2][64][8];
  bit          coefficient_known [2][64];

  initial begin
    hsel   = 1'b0;
    haddr  = 16'h0;
    htrans = 2'd0;
    hwrite = 1'b0;
    hsize  = 3'd2;
    hwdata = 32'h0;
  end

  // Inputs change 1 ns after a fabric edge. hready read there governs the
  // next edge.
  task automatic ahb_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            input logic [2:0] size, output logic [31:0] read_data,
                            output bit error);
    int cycles;
    @(posedge clk_fabric);
    #1000;
    hsel   = 1'b1;
    haddr  = address;
    htrans = 2'd2;
    hwrite = write;
    hsize  = size;
    while (!hready) begin
      @(posedge clk_fabric);
      #1000;
    end
    @(posedge clk_fabric);
    #1000;
    hsel   = 1'b0;
    htrans = 2'd0;
    hwdata = data;
    cycles = 0;
    error  = 1'b0;
    forever begin
      if (hreadyout) begin
        read_data = hrdata;
        if (hresp && !error) begin
          fail($sformatf("ERROR at %h without its first cycle", address));
        end else if (!hresp && error) begin
          fail($sformatf("ERROR at %h without its second cycle", address));
        end
        error = hresp;
        break;
      end else if (hresp) begin
        error = 1'b1;
      end else if (error) begin
        fail($sformatf("hresp fell inside the ERROR response at %h", address));
      end
      cycles++;
      if (cycles > 400) begin
        fail($sformatf("AHB access to %h never completes", address));
        break;
      end
      @(posedge clk_fabric);
      #1000;
    end
    @(posedge clk_fabric);
  endtask

  task automatic ahb_write(input logic [15:0] address, input logic [31:0] data,
                           input bit expect_error);
    logic [31:0] read_data;
    bit          error;
    error = 1'b0;
    ahb_access(1'b1, address, data, 3'd2, read_data, error);
    if (error != expect_error) begin
      fail($sformatf("write %h to %h: error %0d, expected %0d", data, address, error, expect_error));
    end
  endtask

  task automatic ahb_read(input logic [15:0] address, output logic [31:0] data,
                          input bit expect_error);
    bit error;
    error = 1'b0;
    ahb_access(1'b0, address, 32'h0, 3'd2, data, error);
    if (error != expect_error) begin
      fail($sformatf("read of %h: error %0d, expected %0d", address, error, expect_error));
    end
  endtask

  task automatic ahb_check(input logic [15:0] address, input logic [31:0] expected_data);
    logic [31:0] data;
    ahb_read(address, data, 1'b0);
    if (data !== expected_data) begin
      fail($sformatf("read of %h gave %h, expected %h", address, data, expected_data));
    end
  endtask

  task automatic settings(input int modulation, input bit pairing, input int prefix,
                          input int window);
    current_prefix   = prefix;
    current_settings = modulation | (prefix << 2) | (window << 4);
    ahb_write(ADDRESS_SETTINGS, 32'(modulation) | (32'(pairing) << 4) | (32'(prefix) << 8)
              | (32'(window) << 12), 1'b0);
  endtask

  task automatic load_coefficients(input int channel, input int word);
    for (int lane = 0; lane < 8; lane++) begin
      coefficient[channel][word][lane] = $urandom;
      ahb_write(16'h1000 + 16'(channel * 16'h800 + word * 32 + lane * 4),
                coefficient[channel][word][lane], 1'b0);
    end
    coefficient_known[channel][word] = 1'b1;
  endtask

  // ==========================================================================
  // Monitors at the chain pins and east ports
  // ==========================================================================

  int  tone_word    [4];
  int  tone_symbol  [4];
  int  tone_strobe  [4];
  int  nulls_seen;
  int  strobe_high;
  bit  half_level;
  bit  quarter_level;
  bit  chain_level  [4];
  int  half_run;
  int  quarter_run;
  int  strobes_total;
  bit  tone_stop_allowed;
  int  output_beat   [4];
  bit  packet_level;
  bit  cb_phase_seen;
  bit  tx_phase_seen;
  bit  quarter_reset_seen;
  bit  half_reset_seen;
  int  output_length [4];
  int  output_symbol [4];

  function automatic logic [7:0] expected_tone(int symbol, int grid, int m);
    return {2'b00, expected[symbol][grid][m]};
  endfunction

  task automatic check_tone_word(input int n);
    int          channel;
    int          antenna;
    int          symbol;
    int          w;
    logic [63:0] lab [2];
    logic [127:0] coef;
    logic [7:0]  label;
    bit          group_null;
    channel = n / 2;
    antenna = n % 2;
    lab[0]  = dut.u_chain0.tone_lab0;
    if (n == 0) begin
      lab[0] = dut.u_chain0.tone_lab0; lab[1] = dut.u_chain0.tone_lab1; coef = dut.u_chain0.tone_coef;
    end else if (n == 1) begin
      lab[0] = dut.u_chain1.tone_lab0; lab[1] = dut.u_chain1.tone_lab1; coef = dut.u_chain1.tone_coef;
    end else if (n == 2) begin
      lab[0] = dut.u_chain2.tone_lab0; lab[1] = dut.u_chain2.tone_lab1; coef = dut.u_chain2.tone_coef;
    end else begin
      lab[0] = dut.u_chain3.tone_lab0; lab[1] = dut.u_chain3.tone_lab1; coef = dut.u_chain3.tone_coef;
    end
    symbol = tone_symbol[n];
    w      = tone_word[n];
    for (int stream = 0; stream < 2; stream++) begin
      for (int half = 0; half < 2; half++) begin
        group_null = (lab[stream][32 * half +: 32] === 32'h8080_8080);
        if (group_null) begin
          nulls_seen++;
          if (!sweep_mode && n == 0 && stream == 0) begin
            $display("BENCH NOTE symbol %0d group %0d sent as null", symbol, 2 * w + half);
          end
        end
        for (int j = 0; j < 4; j++) begin
          label = lab[stream][32 * half + 8 * j +: 8];
          if (!group_null && label !== expected_tone(symbol, 2 * channel + stream, 8 * w + 4 * half + j)) begin
            fail($sformatf("chain %0d symbol %0d tone %0d stream %0d label %h, expected %h", n,
                           symbol, 8 * w + 4 * half + j, stream, label,
                           expected_tone(symbol, 2 * channel + stream, 8 * w + 4 * half + j)));
          end
        end
      end
    end
    if (coefficient_known[channel][w]) begin
      if (coef[63:0] !== {coefficient[channel][w][2 * antenna + 1], coefficient[channel][w][2 * antenna]}
          || coef[127:64] !== {coefficient[channel][w][4 + 2 * antenna + 1],
                               coefficient[channel][w][4 + 2 * antenna]}) begin
        fail($sformatf("chain %0d word %0d coefficients %h", n, w, coef));
      end
    end
  endtask

  // pilot polarity of the n-th symbol of a packet
  function automatic bit pilot_polarity(int position);
    bit [6:0] state;
    bit       polarity;
    state = 7'h7F;
    for (int i = 0; i <= position; i++) begin
      polarity = state[6] ^ state[3];
      state    = {state[5:0], polarity};
    end
    return polarity;
  endfunction

  task automatic check_symbol_flags(input int n, input int symbol);
    logic       packet_flag;
    logic       pilot_flag;
    logic [5:0] cfg;
    if (n < 2) begin
      packet_flag = (n == 0) ? dut.u_chain0.tone_packet : dut.u_chain1.tone_packet;
      pilot_flag  = (n == 0) ? dut.u_chain0.tone_pilot : dut.u_chain1.tone_pilot;
      cfg         = (n == 0) ? {dut.u_chain0.cfg_window, dut.u_chain0.cfg_prefix, dut.u_chain0.cfg_modulation}
                             : {dut.u_chain1.cfg_window, dut.u_chain1.cfg_prefix, dut.u_chain1.cfg_modulation};
    end else begin
      packet_flag = (n == 2) ? dut.u_chain2.tone_packet : dut.u_chain3.tone_packet;
      pilot_flag  = (n == 2) ? dut.u_chain2.tone_pilot : dut.u_chain3.tone_pilot;
      cfg         = (n == 2) ? {dut.u_chain2.cfg_window, dut.u_chain2.cfg_prefix, dut.u_chain2.cfg_modulation}
                             : {dut.u_chain3.cfg_window, dut.u_chain3.cfg_prefix, dut.u_chain3.cfg_modulation};
    end
    if (packet_flag !== (symbol_position[symbol] == 0)) begin
      fail($sformatf("chain %0d symbol %0d tone_packet %b", n, symbol, packet_flag));
    end
    if (pilot_flag !== pilot_polarity(symbol_position[symbol])) begin
      fail($sformatf("chain %0d symbol %0d tone_pilot %b", n, symbol, pilot_flag));
    end
    if (cfg !== 6'(symbol_settings[symbol])) begin
      fail($sformatf("chain %0d symbol %0d cfg %h, expected %h", n, symbol, cfg, symbol_settings[symbol]));
    end
  endtask

  // Sampled 100 ps after each sym edge, when registers show what that edge
  // launched.
  initial begin
    bit half_rising;
    bit quarter_rising;
    bit level;
    bit tone_valid_pin [4];
    bit tone_first_pin [4];
    bit strobe_pin     [4];
    bit first_beat     [4];
    half_level    = 1'b0;
    quarter_level = 1'b0;
    strobe_high   = 0;
    forever begin
      @(posedge clk_sym);
      #100;

      // divided clocks: phase and pulse widths
      half_rising    = (dut.clk_half === 1'b1) && !half_level;
      quarter_rising = (dut.clk_quarter === 1'b1) && !quarter_level;
      if (phase_known) begin
        if ((dut.clk_half === 1'b1) == half_level) begin
          half_run++;
        end else begin
          if (half_run < 1) begin
            fail("short half pulse");
          end
          half_run = 1;
        end
        if ((dut.clk_quarter === 1'b1) == quarter_level) begin
          quarter_run++;
        end else begin
          if (quarter_run < 2) begin
            fail($sformatf("short quarter pulse of %0d sym cycles", quarter_run));
          end
          quarter_run = 1;
        end
        if (sym_count - sync_edge > 8) begin
          if (half_rising && (sym_count - sync_edge) % 2 != 0) begin
            fail("half edge off phase");
          end
          if (quarter_rising && (sym_count - sync_edge) % 4 != 0) begin
            fail("quarter edge off phase");
          end
          level = (dut.clk_half === 1'b1);
          if ((dut.u_chain0.clk_half === 1'b1) != level || (dut.u_chain1.clk_half === 1'b1) != level
              || (dut.u_chain2.clk_half === 1'b1) != level || (dut.u_chain3.clk_half === 1'b1) != level) begin
            fail("chain half clock differs from the top half clock");
          end
          if (quarter_rising && ports_checked && rst_n && !quarter_reset_seen) begin
            if (cb_phase !== !cb_phase_seen) begin
              fail("cb_phase does not toggle on a quarter edge");
            end
          end
          if (half_rising && ports_checked && rst_n && !half_reset_seen) begin
            if (tx_phase !== !tx_phase_seen) begin
              fail("tx_phase does not toggle on a half edge");
            end
          end
          if (dut.reset_quarter === 1'b1 && quarter_rising && cb_phase !== 1'b0 && ports_checked
              && dut.u_clocks.reset_divided === 1'b1) begin
            fail("cb_phase not 0 in reset");
          end
          if (quarter_rising) begin
            cb_phase_seen      = cb_phase;
            quarter_reset_seen = (dut.reset_quarter !== 1'b0);
          end
          if (half_rising) begin
            tx_phase_seen   = tx_phase;
            half_reset_seen = (dut.reset_half !== 1'b0);
          end
        end
      end
      half_level    = (dut.clk_half === 1'b1);
      quarter_level = (dut.clk_quarter === 1'b1);

      // strobe at every chain pin: one sym cycle, on a quarter edge
      strobe_pin[0] = (dut.u_chain0.strobe === 1'b1);
      strobe_pin[1] = (dut.u_chain1.strobe === 1'b1);
      strobe_pin[2] = (dut.u_chain2.strobe === 1'b1);
      strobe_pin[3] = (dut.u_chain3.strobe === 1'b1);
      if (strobe_pin[0] && ports_checked) begin
        strobe_high++;
        if (strobe_high > 1) begin
          fail("strobe longer than one sym cycle");
        end
        if (!quarter_rising) begin
          fail("strobe not launched on a quarter edge");
        end
        if (symbols_strobed < SYMBOLS_MAX) begin
          strobe_edge[symbols_strobed] = sym_count;
        end
        symbols_strobed++;
        strobes_total++;
      end else begin
        strobe_high = 0;
      end
      for (int n = 1; n < 4; n++) begin
        if (strobe_pin[n] != strobe_pin[0]) begin
          fail("strobe differs between chains");
        end
      end

      // tone words: first word exactly two sym edges after the strobe edge
      tone_valid_pin[0] = (dut.u_chain0.tone_valid === 1'b1);
      tone_valid_pin[1] = (dut.u_chain1.tone_valid === 1'b1);
      tone_valid_pin[2] = (dut.u_chain2.tone_valid === 1'b1);
      tone_valid_pin[3] = (dut.u_chain3.tone_valid === 1'b1);
      tone_first_pin[0] = (dut.u_chain0.tone_first === 1'b1);
      tone_first_pin[1] = (dut.u_chain1.tone_first === 1'b1);
      tone_first_pin[2] = (dut.u_chain2.tone_first === 1'b1);
      tone_first_pin[3] = (dut.u_chain3.tone_first === 1'b1);
      if (half_rising && ports_checked) begin
        for (int n = 0; n < 4; n++) begin
          if (tone_first_pin[n]) begin
            if (symbols_strobed == 0 || sym_count != strobe_edge[symbols_strobed - 1] + 2) begin
              fail($sformatf("chain %0d tone_first not at strobe + 2", n));
            end
            tone_word[n]   = 0;
            tone_symbol[n] = symbols_strobed - 1;
            check_symbol_flags(n, tone_symbol[n]);
          end else if (tone_valid_pin[n]) begin
            tone_word[n]++;
          end
          if (tone_valid_pin[n]) begin
            if (tone_word[n] > 63) begin
              fail($sformatf("chain %0d more than 64 tone words", n));
            end else begin
              check_tone_word(n);
            end
          end else if (tone_word[n] >= 0 && tone_word[n] < 63 && !tone_stop_allowed) begin
            fail($sformatf("chain %0d tone words stop at %0d", n, tone_word[n]));
            tone_word[n] = 64;
          end else begin
            tone_word[n] = 64;
          end
        end
      end

      // packet state ends only after the last sample has left every chain
      if (packet_level && dut.packet_active !== 1'b1 && ports_checked) begin
        for (int n = 0; n < 4; n++) begin
          if (tx_valid[n] === 1'b1) begin
            fail($sformatf("packet ends while chain %0d still sends", n));
          end
        end
      end
      packet_level = (dut.packet_active === 1'b1);

      // east ports: first beat of each symbol on all four chains together,
      // found by counting each symbol's P/8 + 64 beats
      if (half_rising && ports_checked) begin
        for (int n = 0; n < 4; n++) begin
          first_beat[n] = (tx_valid[n] === 1'b1) && (output_beat[n] == 0);
          if (first_beat[n]) begin
            output_length[n] = symbol_length[output_symbol[n] % SYMBOLS_MAX];
            output_symbol[n]++;
          end
          if (tx_valid[n] === 1'b1) begin
            output_beat[n]++;
            if (output_beat[n] == output_length[n]) begin
              output_beat[n] = 0;
            end
          end else begin
            if (output_beat[n] != 0 && !tone_stop_allowed) begin
              fail($sformatf("chain %0d symbol ends after %0d beats", n, output_beat[n]));
            end
            output_beat[n] = 0;
          end
          if (tx_valid[n] !== 1'b1 && tx_iq[n] !== 160'h0) begin
            fail("tx_iq not zero while tx_valid is low");
          end
        end
        if (first_beat[0]) begin
          if (symbols_output < SYMBOLS_MAX) begin
            output_edge[symbols_output] = sym_count;
          end
          symbols_output++;
        end
        for (int n = 1; n < 4; n++) begin
          if (first_beat[n] != first_beat[0]) begin
            fail("first beats differ between chains");
          end
        end
      end
    end
  end

  // ==========================================================================
  // Sequences
  // ==========================================================================

  task automatic wait_sym(input int cycles);
    repeat (cycles) @(posedge clk_sym);
  endtask

  // sync pulse driven 200 ps after edge s, captured by the port register at s + 1
  task automatic pulse_sync();
    @(posedge clk_sym);
    #200;
    sync = 1'b1;
    @(posedge clk_sym);
    #200;
    sync = 1'b0;
  endtask

  task automatic start_up();
    sync         = 1'b0;
    rst_n        = 1'b0;
    rst_fabric_n = 1'b0;
    phase_known  = 1'b0;
    wait_sym(20);
    pulse_sync();
    sync_edge   = sym_count;
    wait_sym(4);
    phase_known = 1'b1;
    half_run    = 8;
    quarter_run = 8;
    wait_sym(20);
    rst_n        = 1'b1;
    rst_fabric_n = 1'b1;
    wait_sym(40);
    ports_checked = 1'b1;
  endtask

  task automatic wait_packet_end();
    logic [31:0] status;
    int          polls;
    polls = 0;
    while (beats.size() > 0) begin
      wait_sym(50);
    end
    do begin
      wait_sym(100);
      ahb_read(ADDRESS_STATUS, status, 1'b0);
      polls++;
    end while (status[0] && polls < 200);
    if (status[0]) begin
      fail("packet never ends");
    end
  endtask

  task automatic send_packet(input int modulation, input bit pairing, input int symbols);
    for (int s = 0; s < symbols; s++) begin
      make_symbol(modulation, pairing, s == symbols - 1, 0, -1, 0);
    end
  endtask

  // Timing of one packet's symbols against the strobe
  task automatic report_timing(input int first, input int count, input string name);
    int lag;
    int last_to_strobe;
    int latency;
    int latency_max;
    int interval_min;
    int chain_latency;
    latency_max  = 0;
    interval_min = 1000000;
    for (int s = first; s < first + count; s++) begin
      lag            = strobe_edge[s] - accept_first[s];
      last_to_strobe = strobe_edge[s] - accept_last[s];
      latency        = (output_edge[s] - accept_last[s]) / 2;
      if (latency > latency_max) begin
        latency_max = latency;
      end
      if (s > first && (strobe_edge[s] - strobe_edge[s - 1]) / 2 < interval_min) begin
        interval_min = (strobe_edge[s] - strobe_edge[s - 1]) / 2;
      end
      chain_latency = (symbol_length[s] == 70) ? CHAIN_LATENCY_48
                    : (symbol_length[s] == 76) ? CHAIN_LATENCY_96 : CHAIN_LATENCY_192;
      if (output_edge[s] - strobe_edge[s] != 2 * chain_latency) begin
        fail($sformatf("symbol %0d output %0d sym edges after its strobe, expected %0d", s,
                       output_edge[s] - strobe_edge[s], 2 * chain_latency));
      end
      if (s == first + 1) begin
        $display("BENCH TIMING %s lag %0d sym, strobe - last beat %0d sym, latency %0d half",
                 name, lag, last_to_strobe, latency);
      end
    end
    $display("FIGURE %s_latency_max %0d", name, latency_max);
    $display("FIGURE %s_interval_min %0d", name, interval_min);
  endtask

  // --------------------------------------------------------------------------
  // Link, mapper, grids, reader and strobe timing at full rate
  // --------------------------------------------------------------------------

  task automatic test_link();
    string names [6] = '{"qpsk", "qpsk_paired", "16qam", "16qam_paired", "64qam", "64qam_paired"};
    int    first;
    int    nulls_before;
    logic [31:0] data;
    for (int word = 0; word < 64; word += 9) begin
      load_coefficients(0, word);
      load_coefficients(1, word);
    end
    for (int combination = 0; combination < 6; combination++) begin
      settings(combination / 2, combination % 2, 2, 0);
      first        = symbols_made;
      nulls_before = nulls_seen;
      send_packet(combination / 2, combination % 2, 4);
      wait_packet_end();
      if (nulls_seen != nulls_before && !sweep_mode) begin
        fail($sformatf("%s: underrun at full link rate", names[combination]));
      end
      $display("FIGURE %s_nulls %0d", names[combination], nulls_seen - nulls_before);
      report_timing(first, 4, names[combination]);
    end
    if (!sweep_mode) begin
      ahb_check(ADDRESS_UNDERRUNS, 32'h0);
    end
    ahb_check(ADDRESS_PACKETS, 32'd6);
    ahb_check(ADDRESS_FRAMING_ERRORS, 32'd0);

    // every prefix and window, back to back
    for (int prefix = 0; prefix < 3; prefix++) begin
      for (int window = 0; window < 3; window++) begin
        settings(2, 0, prefix, window);
        first = symbols_made;
        send_packet(2, 0, 3);
        wait_packet_end();
        report_timing(first, 3, $sformatf("prefix%0d_window%0d", prefix, window));
      end
    end
    ahb_read(ADDRESS_PACKETS, data, 1'b0);
  endtask

  // --------------------------------------------------------------------------
  // Register access and ERROR rules
  // --------------------------------------------------------------------------

  task automatic test_registers();
    logic [31:0] data;
    bit          error;
    int          first;
    int          write_done;
    ahb_check(ADDRESS_ID, 32'h4F54_5801);
    ahb_write(ADDRESS_ID, 32'h1234_5678, 1'b0);
    ahb_check(ADDRESS_ID, 32'h4F54_5801);
    ahb_write(ADDRESS_SETTINGS, 32'h0, 1'b0);
    ahb_check(ADDRESS_SETTINGS, 32'h0);
    ahb_write(ADDRESS_SETTINGS, 32'hFFFF_2112, 1'b0);
    ahb_check(ADDRESS_SETTINGS, 32'h0000_2112);

    // reserved codes change nothing
    ahb_write(ADDRESS_SETTINGS, 32'h0000_0003, 1'b1);
    ahb_write(ADDRESS_SETTINGS, 32'h0000_0300, 1'b1);
    ahb_write(ADDRESS_SETTINGS, 32'h0000_3000, 1'b1);
    ahb_check(ADDRESS_SETTINGS, 32'h0000_2112);

    // size, alignment, unmapped
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        error = 1'b0;
        ahb_access(1'b0, ADDRESS_ID, 32'h0, 3'(size), data, error);
        if (!error) begin
          fail($sformatf("size %0d not refused", size));
        end
      end
    end
    ahb_read(16'h0006, data, 1'b1);
    ahb_write(16'h1001, 32'h0, 1'b1);
    ahb_read(16'h001C, data, 1'b1);
    ahb_read(16'h0020, data, 1'b1);
    ahb_read(16'h0FFC, data, 1'b1);
    ahb_write(16'h2000, 32'h0, 1'b1);
    ahb_read(16'hFFFC, data, 1'b1);
    ahb_check(ADDRESS_STATUS, 32'h2);
    ahb_write(ADDRESS_STATUS, 32'hFFFF_FFFF, 1'b0);
    ahb_check(ADDRESS_STATUS, 32'h2);

    // precoding memories, every lane, both channels
    for (int channel = 0; channel < 2; channel++) begin
      load_coefficients(channel, 0);
      load_coefficients(channel, 63);
      load_coefficients(channel, 20);
    end
    for (int channel = 0; channel < 2; channel++) begin
      for (int lane = 0; lane < 8; lane++) begin
        ahb_check(16'h1000 + 16'(channel * 16'h800 + 63 * 32 + lane * 4), coefficient[channel][63][lane]);
        ahb_check(16'h1000 + 16'(channel * 16'h800 + lane * 4), coefficient[channel][0][lane]);
      end
    end

    // IDLE and BUSY
    @(posedge clk_fabric);
    #1000;
    hsel   = 1'b1;
    htrans = 2'd1;
    @(posedge clk_fabric);
    #1000;
    if (!hreadyout || hresp) begin
      fail("BUSY transfer not zero-wait OKAY");
    end
    hsel   = 1'b0;
    htrans = 2'd0;

    // precoding memory during a packet
    settings(0, 1, 0, 0);
    send_packet(0, 1, 2);
    wait (beats.size() < 8);
    wait_sym(20);
    ahb_write(16'h1004, 32'h0, 1'b1);
    ahb_read(16'h1804, data, 1'b1);
    ahb_check(ADDRESS_STATUS, 32'h3);
    ahb_write(ADDRESS_SETTINGS, 32'h0000_0102, 1'b0);
    wait_packet_end();
    ahb_check(ADDRESS_PACKETS, 32'h1);
    ahb_write(ADDRESS_PACKETS, 32'h0, 1'b0);
    ahb_check(ADDRESS_PACKETS, 32'h0);
    ahb_check(ADDRESS_SETTINGS, 32'h0000_0102);

    // an access held over a packet's first beat
    settings(2, 1, 2, 0);
    link_pause = 1'b1;
    first      = symbols_made;
    send_packet(2, 1, 1);
    fork
      begin
        ahb_write(16'h1800 + 16'(30 * 32 + 7 * 4), 32'h1357_9BDF, 1'b0);
        write_done = sym_count;
      end
      begin
        wait (dut.coef_claim === 1'b1);
        wait_sym(8);
        link_pause = 1'b0;
      end
    join
    wait_packet_end();
    if (accept_first[first] < write_done - 20) begin
      fail("first beat accepted during a precoding memory access");
    end
    coefficient[1][30][7] = 32'h1357_9BDF;
    ahb_check(16'h1800 + 16'(30 * 32 + 7 * 4), coefficient[1][30][7]);
  endtask

  // --------------------------------------------------------------------------
  // Resets in mid-traffic
  // --------------------------------------------------------------------------

  task automatic test_resets();
    logic [31:0] data;
    int          fall_edge;
    bit          error;
    int          packets;
    settings(1, 0, 2, 2);
    send_packet(1, 0, 6);

    // rst_n alone during the packet
    wait (symbols_output >= 1);
    wait_sym(37);
    #150;
    rst_n             = 1'b0;
    tone_stop_allowed = 1'b1;
    fall_edge         = sym_count;
    fork
      begin
        wait_sym(12);
        #100;
        if (cb_ready !== 1'b0) begin
          fail("cb_ready not low 12 sym cycles into rst_n");
        end
        for (int n = 0; n < 4; n++) begin
          if (tx_valid[n] !== 1'b0) begin
            fail("tx_valid not low 12 sym cycles into rst_n");
          end
        end
      end
      begin
        ahb_read(ADDRESS_SETTINGS, data, 1'b1);
        ahb_write(16'h1000, 32'h0, 1'b1);
        ahb_check(ADDRESS_ID, 32'h4F54_5801);
      end
    join
    beats.delete();
    gap_loaded = 1'b0;
    link_valid = 1'b0;
    wait_sym(40);
    for (int n = 0; n < 4; n++) begin
      if (tx_valid[n] !== 1'b0 || cb_ready !== 1'b0) begin
        fail("outputs not idle in rst_n");
      end
    end

    // first access in the first fabric cycle after the reset
    @(posedge clk_fabric);
    #1000;
    rst_n             = 1'b1;
    tone_stop_allowed = 1'b0;
    ahb_check(ADDRESS_SETTINGS, 32'h0);
    ahb_check(ADDRESS_UNDERRUNS, 32'h0);
    ahb_check(ADDRESS_PACKETS, 32'h0);
    ahb_check(ADDRESS_STATUS, 32'h2);
    symbols_strobed = symbols_made;
    symbols_output  = symbols_made;
    for (int n = 0; n < 4; n++) begin
      output_symbol[n] = symbols_made;
      output_beat[n]   = 0;
    end
    settings(0, 0, 1, 1);
    send_packet(0, 0, 2);
    wait_packet_end();
    ahb_check(ADDRESS_PACKETS, 32'h1);

    // rst_fabric_n alone during a packet and an access
    settings(2, 1, 2, 0);
    send_packet(2, 1, 5);
    wait (symbols_output >= symbols_made - 4);
    fork
      begin
        error = 1'b0;
        ahb_access(1'b0, ADDRESS_PACKETS, 32'h0, 3'd2, data, error);
      end
      begin
        wait_sym(6);
        rst_fabric_n = 1'b0;
      end
    join_any
    disable fork;
    hsel   = 1'b0;
    htrans = 2'd0;

    // the cut read has ended by the sixth edge after the fall
    repeat (6) @(posedge clk_fabric);
    #1000;
    if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
      fail("AHB outputs not idle in rst_fabric_n");
    end

    // a write taken in the reset gets ERROR and has no effect
    ahb_access(1'b1, ADDRESS_SETTINGS, 32'h0000_0001, 3'd2, data, error);
    if (!error) begin
      fail("write in rst_fabric_n not answered with ERROR");
    end
    repeat (6) begin
      @(posedge clk_fabric);
      #1000;
      if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
        fail("AHB outputs move in rst_fabric_n");
      end
    end

    // first address phase served, at the fifth edge after the rise
    rst_fabric_n = 1'b1;
    repeat (3) @(posedge clk_fabric);
    ahb_check(ADDRESS_SETTINGS, 32'h0000_0012 | 32'h0200);
    wait_packet_end();
    ahb_read(ADDRESS_PACKETS, data, 1'b0);
    if (data != 32'd2) begin
      fail($sformatf("packet lost in rst_fabric_n, PACKETS %0d", data));
    end
  endtask

  // --------------------------------------------------------------------------
  // Sync inside and outside packets
  // --------------------------------------------------------------------------

  task automatic test_sync();
    int old_edge;
    settings(1, 1, 2, 0);
    send_packet(1, 1, 3);
    wait (symbols_output >= symbols_made - 2);
    old_edge = sync_edge;
    pulse_sync();
    wait_packet_end();
    if (sync_edge != old_edge) begin
      fail("sync edge moved");
    end
    ahb_check(ADDRESS_SYNCS_IGNORED, 32'h1);
    ahb_write(ADDRESS_SYNCS_IGNORED, 32'h0, 1'b0);
    ahb_check(ADDRESS_SYNCS_IGNORED, 32'h0);

    // honoured at an odd offset from the old phase
    for (int offset = 0; offset < 4; offset++) begin
      wait_sym(offset);
      pulse_sync();
      sync_edge = sym_count;
      wait_sym(60);
    end
    ahb_check(ADDRESS_SYNCS_IGNORED, 32'h0);
    ahb_check(ADDRESS_STATUS, 32'h2);
    send_packet(1, 1, 2);
    wait_packet_end();
  endtask

  // --------------------------------------------------------------------------
  // Underrun and framing errors
  // --------------------------------------------------------------------------

  task automatic test_errors();
    int nulls_before;
    logic [31:0] data;
    settings(1, 0, 2, 0);
    nulls_before = nulls_seen;
    make_symbol(1, 0, 1'b0, 0, -1, 0);
    make_symbol(1, 0, 1'b0, 0, 12, 16);
    make_symbol(1, 0, 1'b1, 0, -1, 0);
    wait_packet_end();
    if (nulls_seen == nulls_before) begin
      fail("link gap gave no null groups");
    end
    ahb_check(ADDRESS_UNDERRUNS, 32'h1);
    ahb_write(ADDRESS_UNDERRUNS, 32'h5, 1'b0);
    ahb_check(ADDRESS_UNDERRUNS, 32'h0);

    // cb_last one beat early, then late by a missing flag
    settings(0, 1, 0, 0);
    make_symbol(0, 1, 1'b0, 1, -1, 0);
    make_symbol(0, 1, 1'b0, 0, -1, 0);
    make_symbol(0, 1, 1'b1, -1, -1, 0);
    wait_packet_end();
    ahb_check(ADDRESS_FRAMING_ERRORS, 32'd2);
    ahb_write(ADDRESS_FRAMING_ERRORS, 32'h0, 1'b0);
    ahb_check(ADDRESS_FRAMING_ERRORS, 32'd0);
    ahb_read(ADDRESS_PACKETS, data, 1'b0);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    string test;
    failures      = 0;
    sym_count     = 0;
    nulls_seen    = 0;
    symbols_made  = 0;
    strobes_total = 0;
    for (int n = 0; n < 4; n++) begin
      tone_word[n] = 64;
    end
    sweep_mode = $test$plusargs("sweep");
    if (!$value$plusargs("test=%s", test)) begin
      test = "all";
    end
    start_up();
    if ($isunknown({cb_ready, cb_phase, tx_phase, hreadyout, hresp, tx_valid[0], tx_valid[1],
                    tx_valid[2], tx_valid[3], scan_out})) begin
      fail("control output unknown after reset");
    end
    ahb_check(ADDRESS_STATUS, 32'h2);
    if (test == "link" || test == "all") begin
      $display("BENCH link");
      test_link();
    end
    if (test == "registers" || test == "all") begin
      $display("BENCH registers");
      ahb_write(ADDRESS_PACKETS, 32'h0, 1'b0);
      test_registers();
    end
    if (test == "errors" || test == "all") begin
      $display("BENCH errors");
      test_errors();
    end
    if (test == "sync" || test == "all") begin
      $display("BENCH sync");
      test_sync();
    end
    if (test == "resets" || test == "all") begin
      $display("BENCH resets");
      ahb_write(ADDRESS_PACKETS, 32'h0, 1'b0);
      test_resets();
    end
    wait_sym(200);
    if (strobes_total == 0) begin
      fail("no strobe seen");
    end
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", failures);
    end
    $finish;
  end

  initial begin
    #(longint'(WATCHDOG_NS) * 1000);
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
