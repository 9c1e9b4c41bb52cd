// ============================================================================
// flinders_otx_tb.sv    Self-checking top-level testbench
// ============================================================================

module flinders_otx_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import otx_model_pkg::*;

  // ==========================================================================
  // Register map and protocol constants
  // ==========================================================================

  localparam logic [15:0] ADDR_ID             = 16'h0000;
  localparam logic [15:0] ADDR_SETTINGS       = 16'h0004;
  localparam logic [15:0] ADDR_STATUS         = 16'h0008;
  localparam logic [15:0] ADDR_UNDERRUNS      = 16'h000C;
  localparam logic [15:0] ADDR_SYNCS_IGNORED  = 16'h0010;
  localparam logic [15:0] ADDR_FRAMING_ERRORS = 16'h0014;
  localparam logic [15:0] ADDR_PACKETS        = 16'h0018;
  localparam logic [15:0] ADDR_COEF0          = 16'h1000;
  localparam logic [15:0] ADDR_COEF1          = 16'h1800;
  localparam logic [31:0] ID_VALUE            = 32'h4F54_5801;
  localparam logic [31:0] SETTINGS_FIELDS     = 32'h0000_3313;

  localparam logic [1:0]  TRANS_IDLE          = 2'b00;
  localparam logic [1:0]  TRANS_BUSY          = 2'b01;
  localparam logic [1:0]  TRANS_NONSEQ        = 2'b10;
  localparam logic [2:0]  SIZE_WORD           = 3'd2;

  localparam int          RESET_RESPONSE      = 12;     // sym cycles from rst_n falling to idle ports
  localparam int          DIVIDER_SETTLE      = 8;      // sym cycles after the sync edge
  localparam int          PHASE_RESTART       = 48;     // sym cycles after rst_n rises
  localparam int          AHB_WAIT_LIMIT      = 200;    // fabric cycles
  localparam int          FABRIC_RESET_ENTRY  = 3;      // first fabric edge in reset after rst_fabric_n falls
  localparam int          FABRIC_RESET_EXIT   = 4;      // last fabric edge in reset after rst_fabric_n rises
  localparam int          LATENCY_LIMIT       = 104;    // half cycles
  localparam int          WORD_LENGTH         = 11;     // transform word length W
  localparam int          INTERVAL_LIMIT      = 88;     // half cycles at a 192-sample prefix
  localparam int          COEF_DATA_FIRST     = 9;      // memory words with data groups 19..108
  localparam int          COEF_DATA_LAST      = 54;
  localparam int          ERROR_LIMIT         = 20;
  localparam logic [15:0] FULL_SCALE_COEF     = 16'h7FFF;
  localparam logic [15:0] LANE1_COEF          = 16'd29842;

  localparam int          WAKE_IDLE           = 800;    // sym cycles, over four symbol intervals at P = 192
  localparam int          WAKE_SYMBOLS        = 3;

  localparam realtime     FABRIC_HALF         = 2.5;
  localparam realtime     FABRIC_DRIVE        = 1.0;
  localparam realtime     FABRIC_SAMPLE       = 2.4;    // after the falling edge, 0.1 ns before the rising edge

  // ==========================================================================
  // Types
  // ==========================================================================

  typedef struct {
    logic [255:0] data;
    bit           last;
    bit           packet_end;
    int           gap;          // quarter edges with cb_valid low before this beat
    int           null_from;    // first group that this beat's symbol loses to an underrun, or -1
  } link_beat_t;

  typedef struct {
    logic [159:0] data;
    int           symbol;
    int           beat;
    bit           last;
  } tx_beat_t;

  typedef struct {
    int           packet;
    int           index;
    int           modulation;
    bit           pairing;
    int           prefix;
    int           window;
    bit           packet_end;
    bit           underrun;
    int           null_from;
    longint       last_edge;    // quarter edge accepting the last beat by count
    longint       start_edge;   // half edge of the first tx beat
    int           latency;      // half cycles from last_edge to start_edge
  } symbol_record_t;

  typedef link_beat_t     link_queue_t[$];
  typedef tx_beat_t       tx_queue_t[$];

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         clk_sym;
  logic         clk_fabric;
  logic         clk_scan;
  logic         sync;
  logic         rst_n;
  logic         rst_fabric_n;
  logic         scan_mode;
  logic         scan_en;
  logic [55:0]  scan_in;
  wire  [55:0]  scan_out;
  logic [255:0] cb_data;
  logic         cb_valid;
  logic         cb_last;
  logic         cb_end;
  wire          cb_ready;
  wire          cb_phase;
  logic         hsel;
  logic [15:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [2:0]   hburst;
  logic [3:0]   hprot;
  logic [31:0]  hwdata;
  wire          hready;
  wire  [31:0]  hrdata;
  wire          hreadyout;
  wire          hresp;
  wire  [159:0] tx0_iq;
  wire  [159:0] tx1_iq;
  wire  [159:0] tx2_iq;
  wire  [159:0] tx3_iq;
  wire          tx0_valid;
  wire          tx1_valid;
  wire          tx2_valid;
  wire          tx3_valid;
  wire          tx_phase;

  // Interconnect. The slave selected at the last address phase taken owns the data phase and
  // drives hready through its hreadyout. Any other slave on the bus answers with no wait state.
  // The owner changes with the other bus inputs, not at the edge, to keep hold at the pins.
  bit           slave_data_phase;

  assign hready = slave_data_phase ? hreadyout : 1'b1;

  always @(posedge clk_fabric) begin : bus_interconnect
    bit owner;
    owner = hready === 1'b1 ? hsel === 1'b1 : slave_data_phase;
    #(FABRIC_DRIVE);
    slave_data_phase = owner;
  end

  flinders_otx dut (
    .clk_sym      (clk_sym),
    .clk_fabric   (clk_fabric),
    .clk_scan     (clk_scan),
    .sync         (sync),
    .rst_n        (rst_n),
    .rst_fabric_n (rst_fabric_n),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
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
    .hburst       (hburst),
    .hprot        (hprot),
    .hwdata       (hwdata),
    .hready       (hready),
    .hrdata       (hrdata),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .tx0_iq       (tx0_iq),
    .tx1_iq       (tx1_iq),
    .tx2_iq       (tx2_iq),
    .tx3_iq       (tx3_iq),
    .tx0_valid    (tx0_valid),
    .tx1_valid    (tx1_valid),
    .tx2_valid    (tx2_valid),
    .tx3_valid    (tx3_valid),
    .tx_phase     (tx_phase)
  );

  logic [159:0] tx_iq [4];
  logic         tx_valid [4];

  always_comb begin
    tx_iq[0] = tx0_iq;
    tx_iq[1] = tx1_iq;
    tx_iq[2] = tx2_iq;
    tx_iq[3] = tx3_iq;
    tx_valid[0] = tx0_valid;
    tx_valid[1] = tx1_valid;
    tx_valid[2] = tx2_valid;
    tx_valid[3] = tx3_valid;
  end

  // ==========================================================================
  // Bench state
  // ==========================================================================

  string          test_name;
  int             seed;
  real            period_ns;
  realtime        sym_high;
  realtime        sym_low;
  realtime        sym_drive;
  realtime        reset_offset;
  realtime        fabric_drive_time;
  int             errors;
  bit             finished;

  otx_model       model;

  // phase reference, started from the sync that the bench sends
  longint         cycle;
  bit             phase_known;
  longint         sync_edge;
  longint         settle_until;
  bit             judging;

  // resets as the bench drives them
  bit             core_reset_held;
  longint         reset_fall_cycle;
  longint         reset_rise_cycle;
  bit             flushing;
  bit             fabric_reset_held;
  longint         fabric_edge;
  longint         fabric_fall_edge;
  longint         fabric_rise_edge;

  // divided clocks seen through the phase outputs and the tx buses
  logic           previous_cb_phase;
  logic           previous_tx_phase;
  logic [160:0]   previous_tx [4];
  bit             quarter_running;
  bit             half_running;
  longint         cb_phase_change;
  longint         tx_phase_change;
  longint         tx_change [4];
  longint         valid_rise [4];
  longint         first_rise [4];

  // running hash of every output, sym side and fabric side
  bit             gates_open;
  bit             digesting;
  longint unsigned sym_digest;
  longint unsigned fabric_digest;

  // link
  link_queue_t    link_queue;
  bit             presenting;
  int             gap_left;
  bit             packet_open;
  int             packet_count;
  int             packet_modulation;
  bit             packet_pairing;
  int             packet_prefix;
  int             packet_window;
  int             packet_beats;
  int             symbol_in_packet;
  logic [255:0]   symbol_beats[$];
  bit             symbol_expected;

  // scoreboard
  tx_queue_t      expected [4];
  bit             in_symbol [4];
  symbol_record_t symbols[$];
  bit             chains_match;
  int             beats_checked;
  int             symbols_checked;

  // figures
  int             run_max_latency;
  int             max_latency;
  int             min_latency;
  int             packet_latency_low;
  int             packet_latency_high;
  bit             measure_interval;
  int             max_interval;
  longint         previous_start_edge;
  int             previous_start_packet;

  // register shadows and counter expectations
  logic [31:0]    settings_value;
  logic [255:0]   coef_image [2][64];
  int             expect_underruns;
  int             expect_framing;
  int             expect_syncs_ignored;
  int             expect_packets;
  bit             coef_race_pending;

  // latency of each setting in the wake run
  int             wake_latency [int];

  // ==========================================================================
  // Reporting
  // ==========================================================================

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL: %t: %s", $realtime, message);
    if (errors >= ERROR_LIMIT) begin
      finish_run();
    end
  endfunction

  function automatic void finish_run();
    if (finished) return;
    finished = 1;
    $display("DIGEST %016h", digest_step(sym_digest, fabric_digest));
    if (errors == 0) begin
      $display("checked %0d symbols, %0d tx beats on every chain", symbols_checked, beats_checked);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endfunction

  // FNV-1a over 64-bit words, a word with unknown bits followed by one marker word
  localparam longint unsigned DIGEST_BASIS = 64'hCBF2_9CE4_8422_2325;
  localparam longint unsigned DIGEST_PRIME = 64'h0000_0100_0000_01B3;

  function automatic longint unsigned digest_step(longint unsigned digest, logic [63:0] word);
    bit [63:0] known;
    known = word;
    digest = (digest ^ known) * DIGEST_PRIME;
    if ($isunknown(word)) digest = (digest ^ 64'hFFFF_FFFF_0000_0000) * DIGEST_PRIME;
    return digest;
  endfunction

  function automatic string modulation_name(int modulation);
    case (modulation)
      0: return "QPSK";
      1: return "16-QAM";
      2: return "64-QAM";
      default: return "reserved";
    endcase
  endfunction

  function automatic string pad(string text, int width);
    while (text.len() < width) text = {text, " "};
    return text;
  endfunction

  function automatic int field(logic [31:0] value, int low, int width);
    return int'((value >> low) & ((32'd1 << width) - 1));
  endfunction

  function automatic logic [31:0] settings_word(int modulation, bit pairing, int prefix_code, int window_code);
    logic [31:0] value;
    value = '0;
    value[1:0] = 2'(modulation);
    value[4] = pairing;
    value[9:8] = 2'(prefix_code);
    value[13:12] = 2'(window_code);
    return value;
  endfunction

  function automatic logic [255:0] random_beat();
    logic [255:0] value;
    for (int i = 0; i < 8; i++) begin
      value[32 * i +: 32] = $urandom;
    end
    return value;
  endfunction

  // ==========================================================================
  // Clocking
  // ==========================================================================

  function automatic int phase_of(longint edge_index);
    return int'(((edge_index - sync_edge) % 4 + 4) % 4);
  endfunction

  function automatic bit quarter_edge(longint edge_index);
    return phase_known && (edge_index >= settle_until) && (phase_of(edge_index) == 0);
  endfunction

  function automatic bit half_edge(longint edge_index);
    return phase_known && (edge_index >= settle_until) && (phase_of(edge_index) % 2 == 0);
  endfunction

  // every sym-side input changes here, a quarter period after the rising edge
  task automatic sym_step(int count);
    repeat (count) @(posedge clk_sym);
    #(sym_drive);
  endtask

  task automatic next_quarter_edge();
    do begin
      sym_step(1);
    end while (!quarter_edge(cycle));
  endtask

  task automatic fabric_drive();
    @(posedge clk_fabric);
    #(FABRIC_DRIVE);
    fabric_drive_time = $realtime;
  endtask

  task automatic fabric_sample();
    @(negedge clk_fabric);
    #(FABRIC_SAMPLE);
  endtask

  task automatic fabric_align();
    if ($realtime != fabric_drive_time) fabric_drive();
  endtask

  always @(posedge clk_sym) cycle <= cycle + 1;
  always @(posedge clk_fabric) fabric_edge <= fabric_edge + 1;

  // ==========================================================================
  // Sync and resets
  // ==========================================================================

  // Called at a sym drive point. The sync port register captures at the next edge, e0.
  task automatic send_sync(bit honoured);
    sync = 1'b1;
    if (honoured) begin
      phase_known = 1;
      sync_edge = cycle + 1;
      settle_until = cycle + 1 + DIVIDER_SETTLE;
    end else begin
      expect_syncs_ignored++;
    end
    sym_step(1);
    sync = 1'b0;
  endtask

  task automatic core_reset_assert();
    @(posedge clk_sym);
    #(reset_offset);
    rst_n = 1'b0;
    core_reset_held = 1;
    reset_fall_cycle = cycle;
    $display("%t: rst_n falls, %0d beats of packet %0d still to send", $realtime, expected[0].size(), packet_count);
    flushing = 1;
    link_queue.delete();
    presenting = 0;
    gap_left = -1;
    packet_open = 0;
    symbol_beats.delete();
    for (int chain = 0; chain < 4; chain++) begin
      expected[chain].delete();
      in_symbol[chain] = 0;
    end
    expect_underruns = 0;
    expect_framing = 0;
    expect_syncs_ignored = 0;
    expect_packets = 0;
    settings_value = '0;
    coef_race_pending = 0;
  endtask

  // releases rst_n at the current time, which the caller has placed
  task automatic core_reset_release();
    if (cycle < reset_fall_cycle + RESET_RESPONSE + 2) begin
      fail("bench: rst_n released before the reset could be checked");
    end
    rst_n = 1'b1;
    core_reset_held = 0;
    reset_rise_cycle = cycle;
    flushing = 0;
    if (judging) $display("%t: rst_n rises", $realtime);
  endtask

  // rst_fabric_n changes at a fabric drive point, so edges after the change count from the next one
  task automatic fabric_reset_assert();
    fabric_align();
    rst_fabric_n = 1'b0;
    fabric_reset_held = 1;
    fabric_fall_edge = fabric_edge;
    $display("%t: rst_fabric_n falls", $realtime);
  endtask

  // returns at the drive point whose address phase meets the given fabric edge after the rise
  task automatic fabric_reset_release(int first_edge);
    fabric_align();
    rst_fabric_n = 1'b1;
    fabric_reset_held = 0;
    fabric_rise_edge = fabric_edge;
    $display("%t: rst_fabric_n rises", $realtime);
    fabric_wait_edge(first_edge);
  endtask

  task automatic fabric_wait_edge(int edge_after_rise);
    fabric_align();
    while (fabric_edge + 1 < fabric_rise_edge + edge_after_rise) fabric_drive();
  endtask

  // response allowed to an address phase taken at a fabric edge
  typedef enum {FABRIC_SERVED, FABRIC_REFUSED, FABRIC_EITHER} fabric_outcome_t;

  function automatic fabric_outcome_t fabric_outcome(longint edge_index);
    if (edge_index >= fabric_fall_edge + FABRIC_RESET_ENTRY
        && (fabric_reset_held || edge_index <= fabric_rise_edge + FABRIC_RESET_EXIT)) begin
      return FABRIC_REFUSED;
    end
    if (edge_index > fabric_fall_edge && edge_index < fabric_fall_edge + FABRIC_RESET_ENTRY) return FABRIC_EITHER;
    return FABRIC_SERVED;
  endfunction

  function automatic string fabric_edge_text(longint edge_index);
    if (!fabric_reset_held && edge_index > fabric_rise_edge) begin
      return $sformatf("fabric edge %0d after rst_fabric_n rises", edge_index - fabric_rise_edge);
    end
    return $sformatf("fabric edge %0d after rst_fabric_n falls", edge_index - fabric_fall_edge);
  endfunction

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  // One process drives the bus, and every caller hands it a list of transfers and waits. The
  // transfer's code then exists once, which keeps the compiled bench small. The transfers of a
  // list follow back to back, each address phase in the data phase of the one before.
  typedef struct {
    bit           write;
    logic [15:0]  address;
    logic [31:0]  data;
    logic [2:0]   size;
  } ahb_request_t;

  bit           ahb_busy;
  ahb_request_t ahb_requests[$];
  logic [31:0]  ahb_read_data[$];
  bit           ahb_error[$];
  longint       ahb_edge[$];
  event         ahb_start;

  task automatic ahb_run(ahb_request_t requests[$]);
    if (ahb_busy) fail($sformatf("bench: AHB access to 0x%04h while another is in flight", requests[0].address));
    ahb_requests = requests;
    ahb_busy = 1;
    -> ahb_start;
    wait (!ahb_busy);
  endtask

  task automatic ahb_access(input bit write, input logic [15:0] address, input logic [31:0] write_data,
                            input logic [2:0] size, output logic [31:0] read_data, output bit error);
    ahb_request_t requests[$];
    requests.push_back('{write, address, write_data, size});
    ahb_run(requests);
    read_data = ahb_read_data[0];
    error = ahb_error[0];
  endtask

  task automatic ahb_address_phase(int index);
    if (index < ahb_requests.size()) begin
      hsel = 1'b1;
      htrans = TRANS_NONSEQ;
      haddr = ahb_requests[index].address;
      hwrite = ahb_requests[index].write;
      hsize = ahb_requests[index].size;
    end else begin
      hsel = 1'b0;
      htrans = TRANS_IDLE;
      haddr = 16'($urandom);
      hwrite = 1'($urandom);
      hsize = 3'($urandom);
    end
  endtask

  task automatic ahb_transfer();
    int           waits;
    int           offered;
    int           in_data;
    bit           error_first;
    bit           error;
    logic [15:0]  address;

    ahb_read_data.delete();
    ahb_error.delete();
    ahb_edge.delete();
    foreach (ahb_requests[index]) begin
      ahb_read_data.push_back('x);
      ahb_error.push_back(1);
      ahb_edge.push_back(-1);
    end
    fabric_align();
    ahb_address_phase(0);
    offered = 0;
    in_data = -1;
    waits = 0;
    error_first = 0;

    forever begin
      fabric_sample();

      // With no transfer before it in flight, the slave owns no data phase and must be ready,
      // in reset or not.
      if (in_data < 0) begin
        address = ahb_requests[offered].address;
        if (hreadyout !== 1'b1) begin
          fail($sformatf("AHB: hreadyout %b at the address phase of 0x%04h", hreadyout, address));
        end
        if (hready !== 1'b1 && waits < AHB_WAIT_LIMIT) begin
          waits++;
          fabric_drive();
          continue;
        end
      end else begin
        address = ahb_requests[in_data].address;
        if (hreadyout !== 1'b1) begin
          if (hreadyout !== 1'b0) begin
            fail($sformatf("AHB: hreadyout unknown during 0x%04h", address));
          end
          if (hresp === 1'b1) begin
            error_first = 1;
          end else if (error_first) begin
            fail($sformatf("AHB: ERROR to 0x%04h lost its second cycle", address));
          end
          waits++;
          if (waits > AHB_WAIT_LIMIT) begin
            fail($sformatf("AHB: no response from 0x%04h in %0d cycles", address, AHB_WAIT_LIMIT));
            fabric_drive();
            break;
          end
          fabric_drive();
          continue;
        end

        // data phase ends
        ahb_read_data[in_data] = hrdata;
        error = (hresp === 1'b1);
        ahb_error[in_data] = error;
        if (hresp !== 1'b0 && hresp !== 1'b1) begin
          fail($sformatf("AHB: hresp unknown at the end of 0x%04h", address));
        end
        if (error && !error_first) begin
          fail($sformatf("AHB: ERROR to 0x%04h without its first cycle", address));
        end
        if (!error && error_first) begin
          fail($sformatf("AHB: ERROR to 0x%04h ended as OKAY", address));
        end
      end

      // hready is high, so the address phase on the bus is taken at this edge
      in_data = offered < ahb_requests.size() ? offered : -1;
      if (in_data >= 0) begin
        ahb_edge[in_data] = fabric_edge + 1;
        offered++;
      end
      fabric_drive();
      if (in_data < 0) break;
      ahb_address_phase(offered);
      hwdata = ahb_requests[in_data].write ? ahb_requests[in_data].data : $urandom;
      waits = 0;
      error_first = 0;
    end
    hwdata = $urandom;
  endtask

  initial begin : ahb_master
    forever begin
      @(ahb_start);
      ahb_transfer();
      ahb_busy = 0;
    end
  end

  task automatic reg_write(logic [15:0] address, logic [31:0] value);
    logic [31:0] unused;
    bit error;
    ahb_access(1, address, value, SIZE_WORD, unused, error);
    if (error) fail($sformatf("AHB: write 0x%08h to 0x%04h got ERROR", value, address));
    if (!error && address == ADDR_SETTINGS) settings_value = value & SETTINGS_FIELDS;
  endtask

  task automatic reg_read(logic [15:0] address, output logic [31:0] value);
    bit error;
    ahb_access(0, address, 'x, SIZE_WORD, value, error);
    if (error) fail($sformatf("AHB: read of 0x%04h got ERROR", address));
  endtask

  task automatic reg_expect(logic [15:0] address, logic [31:0] expected_value, string name);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected_value) begin
      fail($sformatf("AHB: %s reads 0x%08h, expected 0x%08h", name, value, expected_value));
    end
  endtask

  task automatic expect_error(bit write, logic [15:0] address, logic [31:0] value, logic [2:0] size, string what);
    logic [31:0] unused;
    bit error;
    ahb_access(write, address, value, size, unused, error);
    if (!error) fail($sformatf("AHB: %s was not answered with ERROR", what));
  endtask

  task automatic write_settings(int modulation, bit pairing, int prefix_code, int window_code);
    reg_write(ADDR_SETTINGS, settings_word(modulation, pairing, prefix_code, window_code));
  endtask

  function automatic logic [15:0] coef_address(int channel, int word, int lane);
    return (channel == 0 ? ADDR_COEF0 : ADDR_COEF1) + 16'(32 * word + 4 * lane);
  endfunction

  task automatic write_coef_word(int channel, int word, logic [255:0] value);
    for (int lane = 0; lane < 8; lane++) begin
      reg_write(coef_address(channel, word, lane), value[32 * lane +: 32]);
    end
    coef_image[channel][word] = value;
    model.write_coef(channel, word, value);
  endtask

  // one word image in every data word of both channels
  task automatic fill_coefficients(logic [255:0] value);
    for (int channel = 0; channel < 2; channel++) begin
      for (int word = COEF_DATA_FIRST; word <= COEF_DATA_LAST; word++) begin
        write_coef_word(channel, word, value);
      end
    end
  endtask

  // Only the words holding data groups are loaded: the others are read but never reach a tone.
  task automatic load_coefficients(int first_word, int last_word);
    for (int channel = 0; channel < 2; channel++) begin
      for (int word = first_word; word <= last_word; word++) begin
        write_coef_word(channel, word, random_beat());
      end
    end
  endtask

  // ==========================================================================
  // Full-scale symbols
  // ==========================================================================

  // 3-bit Gray code of an odd level from -7 to +7
  function automatic logic [2:0] gray_code(int level);
    case (level)
      -7:      return 3'b000;
      -5:      return 3'b001;
      -3:      return 3'b011;
      -1:      return 3'b010;
      1:       return 3'b110;
      3:       return 3'b111;
      5:       return 3'b101;
      default: return 3'b100;
    endcase
  endfunction

  function automatic logic [5:0] qam64_label(int level_i, int level_q);
    return {gray_code(level_q), gray_code(level_i)};
  endfunction

  // Paired 64-QAM symbol for coefficients H = (K, 0) everywhere. A tone's input
  // sample is then K times the sum of its two stream levels, so the real parts
  // cancel and the imaginary part follows the given even sum (-14 to +14).
  function automatic void make_paired_symbol(int im_sum[int], bit packet_end, ref link_queue_t beats);
    link_beat_t beat;
    int label;
    int sum;
    int level_q0;
    logic [5:0] code;

    beats.delete();
    beat.data = '0;
    beat.gap = 0;
    beat.null_from = -1;
    label = 0;
    for (int d = 0; d < 336; d++) begin
      sum = im_sum.exists(model.data_tone[d]) ? im_sum[model.data_tone[d]] : 0;
      level_q0 = sum >= 0 ? (sum > 7 ? 7 : (sum / 2) | 1) : (sum < -7 ? -7 : -((-sum / 2) | 1));
      for (int stream = 0; stream < 2; stream++) begin
        code = stream == 0 ? qam64_label(1, level_q0) : qam64_label(-1, sum - level_q0);
        beat.data[6 * (label % 42) +: 6] = code;
        label++;
        if (label % 42 == 0) begin
          beat.last = (label == 672);
          beat.packet_end = packet_end && beat.last;
          beats.push_back(beat);
          beat.data = '0;
        end
      end
    end
  endfunction

  // Paired 64-QAM symbol in which the listed tones carry the same level on I and Q
  // of both streams and every other tone carries opposite points that cancel.
  function automatic void make_level_symbol(int level[int], bit packet_end, ref link_queue_t beats);
    link_beat_t beat;
    int label;
    int value;

    beats.delete();
    beat.data = '0;
    beat.gap = 0;
    beat.null_from = -1;
    label = 0;
    for (int d = 0; d < 336; d++) begin
      for (int stream = 0; stream < 2; stream++) begin
        if (level.exists(model.data_tone[d])) begin
          value = level[model.data_tone[d]];
        end else begin
          value = stream == 0 ? 1 : -1;
        end
        beat.data[6 * (label % 42) +: 6] = qam64_label(value, value);
        label++;
        if (label % 42 == 0) begin
          beat.last = (label == 672);
          beat.packet_end = packet_end && beat.last;
          beats.push_back(beat);
          beat.data = '0;
        end
      end
    end
  endfunction

  task automatic check_coef_word(int channel, int word);
    for (int lane = 0; lane < 8; lane++) begin
      reg_expect(coef_address(channel, word, lane), coef_image[channel][word][32 * lane +: 32],
                 $sformatf("COEF%0d word %0d lane %0d", channel, word, lane));
    end
  endtask

  // Back-to-back transfers, built up and then run as one list. Only the reads given an
  // expected value are compared.
  ahb_request_t   burst_requests[$];
  logic [31:0]    burst_expected[$];
  bit             burst_compared[$];
  bit             burst_refused[$];

  function automatic void burst_add(bit write, logic [15:0] address, logic [31:0] data, bit compared,
                                    logic [31:0] expected_value, bit refused);
    burst_requests.push_back('{write, address, data, SIZE_WORD});
    burst_expected.push_back(expected_value);
    burst_compared.push_back(compared);
    burst_refused.push_back(refused);
  endfunction

  task automatic burst_run(string what);
    ahb_run(burst_requests);
    foreach (burst_requests[index]) begin
      if (ahb_error[index] != burst_refused[index]) begin
        fail($sformatf("AHB: transfer %0d of the %s, to 0x%04h, %s", index, what, burst_requests[index].address,
                       burst_refused[index] ? "was not refused" : "got ERROR"));
      end else if (burst_compared[index] && ahb_read_data[index] !== burst_expected[index]) begin
        fail($sformatf("AHB: transfer %0d of the %s reads 0x%08h from 0x%04h, expected 0x%08h", index, what,
                       ahb_read_data[index], burst_requests[index].address, burst_expected[index]));
      end
    end
    burst_requests.delete();
    burst_expected.delete();
    burst_compared.delete();
    burst_refused.delete();
  endtask

  task automatic check_counters();
    reg_expect(ADDR_UNDERRUNS, 32'(expect_underruns), "UNDERRUNS");
    reg_expect(ADDR_FRAMING_ERRORS, 32'(expect_framing), "FRAMING_ERRORS");
    reg_expect(ADDR_SYNCS_IGNORED, 32'(expect_syncs_ignored), "SYNCS_IGNORED");
    reg_expect(ADDR_PACKETS, 32'(expect_packets), "PACKETS");
  endtask

  // ==========================================================================
  // Link stimulus
  // ==========================================================================

  function automatic void make_symbol(int modulation, bit pairing, bit packet_end, ref link_queue_t beats);
    int count;
    link_beat_t beat;
    beats.delete();
    count = model.beats_per_symbol(modulation, pairing);
    for (int index = 0; index < count; index++) begin
      beat.data = random_beat();
      beat.last = (index == count - 1);
      beat.packet_end = packet_end && (index == count - 1);
      beat.gap = 0;
      beat.null_from = -1;
      beats.push_back(beat);
    end
  endfunction

  function automatic void queue_beats(link_queue_t beats);
    foreach (beats[index]) link_queue.push_back(beats[index]);
  endfunction

  function automatic void queue_packet(int modulation, bit pairing, int symbol_total);
    link_queue_t beats;
    for (int index = 0; index < symbol_total; index++) begin
      make_symbol(modulation, pairing, index == symbol_total - 1, beats);
      queue_beats(beats);
    end
  endfunction

  // First group of the symbol that no beat before beats_done touches, or -1 where a tone or a
  // group of any grid straddles that beat boundary.
  function automatic int group_boundary(int modulation, bit pairing, int beats_done);
    int per_tone;
    int label;
    int tone;
    per_tone = pairing ? 2 : 4;
    label = labels_per_beat(modulation) * beats_done;
    if (label <= 0 || label >= labels_per_symbol(pairing) || label % per_tone != 0) return -1;
    tone = label / per_tone;
    if (model.data_tone[tone] / 4 == model.data_tone[tone - 1] / 4) return -1;
    return model.data_tone[tone] / 4;
  endfunction

  // cb_* change a quarter period after a quarter edge. A beat is held until it is accepted.
  initial begin : link_driver
    @(posedge clk_sym);
    forever begin
      sym_step(1);
      if (!quarter_edge(cycle)) continue;
      if (!presenting && link_queue.size() > 0) begin
        if (gap_left < 0) gap_left = link_queue[0].gap;
        if (gap_left > 0) begin
          gap_left--;
        end else begin
          gap_left = -1;
          presenting = 1;
        end
      end
      if (presenting && link_queue.size() > 0) begin
        cb_valid = 1'b1;
        cb_data = link_queue[0].data;
        cb_last = link_queue[0].last;
        cb_end = link_queue[0].packet_end;
      end else begin
        presenting = 0;
        cb_valid = 1'b0;
        cb_data = random_beat();
        cb_last = 1'($urandom);
        cb_end = 1'($urandom);
      end
    end
  end

  // ==========================================================================
  // Link acceptance and the model
  // ==========================================================================

  // Runs the model on one symbol's beats and queues what every chain must send.
  task automatic expect_symbol(logic [255:0] beats_in[$], int null_from);
    symbol_record_t record;
    logic [159:0] beats[$];
    tx_beat_t entry;

    if (coef_race_pending) begin
      fail("AHB: precoding access still open when its packet's first symbol was complete");
    end

    model.push_symbol(beats_in);
    if (null_from >= 0) begin
      for (int grid = 0; grid < 4; grid++) begin
        for (int group = null_from; group < 128; group++) begin
          model.null_group(grid, group);
        end
      end
      expect_underruns++;
    end
    model.compute_symbol();

    record.packet = packet_count;
    record.index = symbol_in_packet;
    record.modulation = packet_modulation;
    record.pairing = packet_pairing;
    record.prefix = prefix_samples(packet_prefix);
    record.window = window_samples(packet_window);
    record.packet_end = 0;
    record.underrun = (null_from >= 0);
    record.null_from = null_from;
    record.last_edge = -1;
    record.start_edge = -1;
    record.latency = -1;
    symbols.push_back(record);

    for (int chain = 0; chain < 4; chain++) begin
      model.get_beats(chain, beats);
      if (beats.size() != record.prefix / 8 + 64) begin
        fail($sformatf("model: %0d beats for chain %0d", beats.size(), chain));
      end
      foreach (beats[index]) begin
        entry.data = beats[index];
        entry.symbol = symbols.size() - 1;
        entry.beat = index;
        entry.last = (index == beats.size() - 1);
        expected[chain].push_back(entry);
      end
    end
    symbol_expected = 1;
  endtask

  task automatic accept_beat(longint edge_index);
    link_beat_t beat;
    bit last_by_count;
    logic [255:0] whole[$];

    beat = link_queue.pop_front();
    presenting = 0;

    // packet start samples SETTINGS
    if (!packet_open) begin
      for (int chain = 0; chain < 4; chain++) begin
        if (expected[chain].size() != 0 || in_symbol[chain]) begin
          fail($sformatf("link: packet %0d started while chain %0d still had %0d beats of the last packet to send",
                         packet_count + 1, chain, expected[chain].size()));
        end
      end
      packet_open = 1;
      packet_count++;
      packet_modulation = field(settings_value, 0, 2);
      packet_pairing = settings_value[4];
      packet_prefix = field(settings_value, 8, 2);
      packet_window = field(settings_value, 12, 2);
      packet_beats = model.beats_per_symbol(packet_modulation, packet_pairing);
      symbol_in_packet = 0;
      model.start_packet(packet_modulation, packet_pairing, packet_prefix, packet_window);
      symbol_beats.delete();
    end

    if (symbol_beats.size() == 0) symbol_expected = 0;
    symbol_beats.push_back(beat.data);
    last_by_count = (symbol_beats.size() == packet_beats);
    if (beat.last != last_by_count) expect_framing++;

    // An underrun symbol leaves before its late beats arrive. Its output depends only on the
    // beats before the gap, so it is computed now, with the queued rest of the symbol.
    if (!last_by_count && !symbol_expected && link_queue.size() > 0 && link_queue[0].null_from >= 0) begin
      whole = symbol_beats;
      for (int index = 0; whole.size() < packet_beats && index < link_queue.size(); index++) begin
        whole.push_back(link_queue[index].data);
      end
      expect_symbol(whole, link_queue[0].null_from);
    end
    if (!last_by_count) return;

    if (!symbol_expected) expect_symbol(symbol_beats, -1);
    symbols[symbols.size() - 1].last_edge = edge_index;
    symbols[symbols.size() - 1].packet_end = beat.packet_end;
    symbol_beats.delete();
    symbol_in_packet++;
    if (beat.packet_end) begin
      packet_open = 0;
      expect_packets++;
    end
  endtask

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  function automatic string sample_text(logic [19:0] sample);
    return $sformatf("(%0d, %0d)", $signed(sample[9:0]), $signed(sample[19:10]));
  endfunction

  function automatic void report_mismatch(int chain, tx_beat_t entry, logic [159:0] got);
    int shown;
    shown = 0;
    for (int j = 0; j < 8; j++) begin
      if (got[20 * j +: 20] !== entry.data[20 * j +: 20] && shown < 4) begin
        $display("  chain %0d symbol %0d beat %0d sample %0d: expected %s got %s (%h)", chain, entry.symbol,
                 entry.beat, 8 * entry.beat + j, sample_text(entry.data[20 * j +: 20]),
                 sample_text(got[20 * j +: 20]), got[20 * j +: 20]);
        shown++;
      end
    end
    fail($sformatf("scoreboard: chain %0d symbol %0d (packet %0d, symbol %0d of it) beat %0d differs from the model",
                   chain, entry.symbol, symbols[entry.symbol].packet, symbols[entry.symbol].index, entry.beat));
  endfunction

  function automatic void symbol_started(int id, longint edge_index);
    symbol_record_t record;
    int latency;
    int interval;
    symbols[id].start_edge = edge_index;
    record = symbols[id];
    latency = int'((edge_index - record.last_edge) / 2);
    symbols[id].latency = latency;
    if (!record.underrun) begin
      if (latency > run_max_latency) run_max_latency = latency;
      if (latency > max_latency) max_latency = latency;
      if (latency < min_latency) min_latency = latency;
      if (latency > packet_latency_high) packet_latency_high = latency;
      if (latency < packet_latency_low) packet_latency_low = latency;
      if (latency > LATENCY_LIMIT) begin
        fail($sformatf("latency: symbol %0d left %0d half cycles after its last beat", id, latency));
      end
    end
    if (record.index > 0 && previous_start_packet == record.packet) begin
      interval = int'((edge_index - previous_start_edge) / 2);
      if (measure_interval && record.index >= 2 && interval > max_interval) max_interval = interval;
    end
    previous_start_edge = edge_index;
    previous_start_packet = record.packet;
  endfunction

  function automatic void symbol_finished(int id);
    symbol_record_t record;
    record = symbols[id];
    symbols_checked++;
    if (record.underrun) begin
      $display("%t: symbol %0d of packet %0d sent with groups %0d to 127 as zero", $realtime, record.index,
               record.packet, record.null_from);
    end
    if (!record.packet_end) return;
    $display("%t: packet %0d sent: %s, pairing %0d, prefix %0d, window %0d, %0d symbols, latency %0d to %0d",
             $realtime, record.packet, modulation_name(record.modulation), record.pairing, record.prefix,
             record.window, record.index + 1, packet_latency_low, packet_latency_high);
    packet_latency_low = 1 << 30;
    packet_latency_high = -(1 << 30);
  endfunction

  // one half cycle of all four buses, sampled just before the next half edge
  function automatic void check_tx(longint edge_index);
    tx_beat_t entry [4];
    bit popped;

    for (int chain = 1; chain < 4; chain++) begin
      if (tx_valid[chain] !== tx_valid[0]) begin
        fail($sformatf("alignment: tx%0d_valid %b against tx0_valid %b at half edge %0d", chain, tx_valid[chain],
                       tx_valid[0], edge_index));
      end
    end

    popped = 0;
    for (int chain = 0; chain < 4; chain++) begin
      if (tx_valid[chain] !== 1'b1) begin
        if (tx_valid[chain] !== 1'b0) fail($sformatf("tx%0d_valid unknown", chain));
        if (tx_iq[chain] !== '0) fail($sformatf("tx%0d_iq is %h while tx%0d_valid is 0", chain, tx_iq[chain], chain));
        if (in_symbol[chain] && !flushing) begin
          fail($sformatf("scoreboard: tx%0d_valid fell inside symbol %0d before beat %0d", chain,
                         expected[chain].size() > 0 ? expected[chain][0].symbol : -1,
                         expected[chain].size() > 0 ? expected[chain][0].beat : -1));
        end
        in_symbol[chain] = 0;
        continue;
      end
      if (flushing) continue;
      if (expected[chain].size() == 0) begin
        fail($sformatf("scoreboard: tx%0d beat at half edge %0d with no symbol expected", chain, edge_index));
        continue;
      end
      entry[chain] = expected[chain].pop_front();
      popped = 1;
      if (entry[chain].beat != 0 && !in_symbol[chain]) begin
        fail($sformatf("scoreboard: tx%0d resumed symbol %0d at beat %0d after a gap", chain, entry[chain].symbol,
                       entry[chain].beat));
      end
      if (tx_iq[chain] !== entry[chain].data) begin
        report_mismatch(chain, entry[chain], tx_iq[chain]);
      end
      in_symbol[chain] = !entry[chain].last;
    end
    if (!popped) return;

    beats_checked++;
    for (int chain = 1; chain < 4; chain++) begin
      if (tx_valid[chain] === 1'b1
          && (entry[chain].symbol != entry[0].symbol || entry[chain].beat != entry[0].beat)) begin
        fail($sformatf("alignment: tx%0d at symbol %0d beat %0d while tx0 is at symbol %0d beat %0d", chain,
                       entry[chain].symbol, entry[chain].beat, entry[0].symbol, entry[0].beat));
      end
    end
    if (chains_match && (tx_iq[0] !== tx_iq[2] || tx_iq[1] !== tx_iq[3])) begin
      fail($sformatf("pairing: the two channels differ at symbol %0d beat %0d", entry[0].symbol, entry[0].beat));
    end
    if (entry[0].beat == 0) symbol_started(entry[0].symbol, edge_index);
    if (entry[0].last) symbol_finished(entry[0].symbol);
  endfunction

  // ==========================================================================
  // Monitor, just before the sym rising edge
  // ==========================================================================

  function automatic void check_reset_state(longint now);
    if (!core_reset_held || now < reset_fall_cycle + RESET_RESPONSE) return;
    if (cb_ready !== 1'b0) begin
      fail($sformatf("reset: cb_ready is %b %0d sym cycles into rst_n", cb_ready, now - reset_fall_cycle));
    end
    if (cb_phase !== 1'b0) fail($sformatf("reset: cb_phase is %b during rst_n", cb_phase));
    if (tx_phase !== 1'b0) fail($sformatf("reset: tx_phase is %b during rst_n", tx_phase));
    for (int chain = 0; chain < 4; chain++) begin
      if (tx_valid[chain] !== 1'b0 || tx_iq[chain] !== '0) begin
        fail($sformatf("reset: tx%0d still driven %0d sym cycles into rst_n", chain, now - reset_fall_cycle));
      end
    end
  endfunction

  // The dividers are checked through everything they clock at the ports: cb_phase moves only on
  // quarter edges, tx_phase and every tx bus only on half edges, and no phase output ever
  // changes sooner than its nominal high or low time.
  function automatic void check_phase(longint now);
    bit settled;
    bit at_quarter;
    bit at_half;

    if (cb_phase !== previous_cb_phase) begin
      if (now - cb_phase_change < 4) begin
        fail($sformatf("divider: cb_phase held only %0d sym cycles", now - cb_phase_change));
      end
      cb_phase_change = now;
    end
    if (tx_phase !== previous_tx_phase) begin
      if (now - tx_phase_change < 2) begin
        fail($sformatf("divider: tx_phase held only %0d sym cycles", now - tx_phase_change));
      end
      tx_phase_change = now;
    end

    settled = phase_known && now >= settle_until;
    if (!settled) begin
      for (int chain = 0; chain < 4; chain++) begin
        if (tx_valid[chain] !== 1'b0) begin
          fail($sformatf("divider: tx%0d_valid %b while the dividers take a sync", chain, tx_valid[chain]));
        end
      end
      return;
    end

    at_quarter = (phase_of(now) == 0);
    at_half = (phase_of(now) % 2 == 0);
    if (cb_phase !== previous_cb_phase && !at_quarter) begin
      fail($sformatf("divider: cb_phase changed at sym edge %0d, %0d after a quarter edge", now, phase_of(now)));
    end
    if (tx_phase !== previous_tx_phase && !at_half) begin
      fail($sformatf("divider: tx_phase changed at sym edge %0d, off the half edges", now));
    end
    for (int chain = 0; chain < 4; chain++) begin
      if ({tx_valid[chain], tx_iq[chain]} !== previous_tx[chain] && !at_half) begin
        fail($sformatf("divider: tx%0d changed at sym edge %0d, off the half edges", chain, now));
      end
    end

    if (core_reset_held) begin
      quarter_running = 0;
      half_running = 0;
      return;
    end
    if (at_quarter) begin
      if (cb_phase !== previous_cb_phase) quarter_running = 1;
      else if (quarter_running) fail($sformatf("divider: cb_phase missed the quarter edge at sym edge %0d", now));
      else if (now > reset_rise_cycle + PHASE_RESTART) fail("divider: cb_phase does not toggle after reset");
    end
    if (at_half) begin
      if (tx_phase !== previous_tx_phase) half_running = 1;
      else if (half_running) fail($sformatf("divider: tx_phase missed the half edge at sym edge %0d", now));
      else if (now > reset_rise_cycle + PHASE_RESTART) fail("divider: tx_phase does not toggle after reset");
    end
  endfunction

  always @(negedge clk_sym) begin : monitor
    longint now;
    bit take;
    now = cycle;

    if (judging && !finished) begin
      if ($isunknown({cb_ready, cb_phase, tx_phase})) begin
        fail($sformatf("control output unknown: cb_ready %b cb_phase %b tx_phase %b", cb_ready, cb_phase, tx_phase));
      end
      check_reset_state(now);
      check_phase(now);
      if (half_edge(now - 1)) check_tx(now - 1);

      // link transfer at the coming quarter edge
      if (quarter_edge(now + 1)) begin
        take = (cb_valid === 1'b1) && (cb_ready === 1'b1);
        if (take && core_reset_held && now >= reset_fall_cycle + RESET_RESPONSE) begin
          fail("reset: a beat was accepted during rst_n");
        end
        if (take && !flushing && presenting && link_queue.size() > 0) accept_beat(now + 1);
      end
    end

    for (int chain = 0; chain < 4; chain++) begin
      if ({tx_valid[chain], tx_iq[chain]} !== previous_tx[chain]) tx_change[chain] = now;
      if (tx_valid[chain] === 1'b1 && previous_tx[chain][160] !== 1'b1) begin
        valid_rise[chain] = now;
        if (first_rise[chain] < 0) first_rise[chain] = now;
      end
    end

    if (digesting) begin
      sym_digest = digest_step(sym_digest, {tx0_iq[63:0]});
      sym_digest = digest_step(sym_digest, {tx0_iq[127:64]});
      sym_digest = digest_step(sym_digest, {tx1_iq[31:0], tx0_iq[159:128]});
      sym_digest = digest_step(sym_digest, {tx1_iq[95:32]});
      sym_digest = digest_step(sym_digest, {tx1_iq[159:96]});
      sym_digest = digest_step(sym_digest, {tx2_iq[63:0]});
      sym_digest = digest_step(sym_digest, {tx2_iq[127:64]});
      sym_digest = digest_step(sym_digest, {tx3_iq[31:0], tx2_iq[159:128]});
      sym_digest = digest_step(sym_digest, {tx3_iq[95:32]});
      sym_digest = digest_step(sym_digest, {tx3_iq[159:96]});
      sym_digest = digest_step(sym_digest, {57'd0, tx0_valid, tx1_valid, tx2_valid, tx3_valid, cb_ready, cb_phase,
                                            tx_phase});
    end

    previous_cb_phase = cb_phase;
    previous_tx_phase = tx_phase;
    for (int chain = 0; chain < 4; chain++) previous_tx[chain] = {tx_valid[chain], tx_iq[chain]};
  end

  // AHB outputs set at a fabric edge where the slave is in reset. With no data phase of its own
  // open it is ready, and a data phase of its own never ends OKAY.
  always @(negedge clk_fabric) begin : fabric_monitor
    #(FABRIC_SAMPLE);
    if (digesting) fabric_digest = digest_step(fabric_digest, {30'd0, hreadyout, hresp, hrdata});
    if (judging && !finished) begin
      if ($isunknown({hreadyout, hresp})) fail($sformatf("AHB: hreadyout %b hresp %b", hreadyout, hresp));
      if (fabric_outcome(fabric_edge) == FABRIC_REFUSED) begin
        if (!slave_data_phase && (hreadyout !== 1'b1 || hresp !== 1'b0)) begin
          fail($sformatf("AHB: hreadyout %b hresp %b with no data phase open, set at %s", hreadyout, hresp,
                         fabric_edge_text(fabric_edge)));
        end
        if (slave_data_phase && hreadyout === 1'b1 && hresp === 1'b0) begin
          fail($sformatf("AHB: data phase ends OKAY, set at %s", fabric_edge_text(fabric_edge)));
        end
      end
    end
  end

  // ==========================================================================
  // Waiting
  // ==========================================================================

  function automatic bit traffic_pending();
    if (link_queue.size() > 0 || packet_open || presenting) return 1;
    for (int chain = 0; chain < 4; chain++) begin
      if (expected[chain].size() > 0 || in_symbol[chain]) return 1;
    end
    return 0;
  endfunction

  task automatic wait_quiet(int limit);
    int waited;
    waited = 0;
    while (traffic_pending()) begin
      sym_step(1);
      waited++;
      if (waited > limit) begin
        fail($sformatf("traffic did not finish in %0d sym cycles: %0d beats queued, %0d tx beats expected on chain 0",
                       limit, link_queue.size(), expected[0].size()));
        return;
      end
    end
    sym_step(4);
  endtask

  // SETTINGS for the next packet may be written once this packet's first beat is in
  task automatic wait_packet_accepted(int packet);
    int waited;
    waited = 0;
    while (packet_count < packet) begin
      sym_step(1);
      waited++;
      if (waited > 40000) begin
        fail($sformatf("packet %0d never started", packet));
        return;
      end
    end
  endtask

  // waits until the scoreboard has seen this many symbols start
  task automatic wait_symbols(int count);
    int waited;
    waited = 0;
    while (symbols_checked + (in_symbol[0] ? 1 : 0) < count) begin
      sym_step(1);
      waited++;
      if (waited > 40000) begin
        fail("traffic stalled");
        return;
      end
    end
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // Sustained back-to-back symbols at the longest prefix and window, two packets with a
  // settings change between them. Gives the interval and the activity for power.
  task automatic test_workload();
    realtime start_ns;
    load_coefficients(COEF_DATA_FIRST, COEF_DATA_LAST);
    write_settings(2, 0, 2, 2);
    measure_interval = 1;
    start_ns = $realtime;
    queue_packet(2, 0, 12);
    wait_packet_accepted(packet_count + 1);
    write_settings(1, 1, 2, 2);
    queue_packet(1, 1, 10);
    wait_quiet(20000);
    $display("FIGURE workload_start_ns %0d", longint'(start_ns));
    $display("FIGURE workload_end_ns %0d", longint'($realtime));
    $display("FIGURE symbol_interval %0d", max_interval);
    if (max_interval <= 0) fail("workload: no steady-state interval measured");
    if (max_interval > INTERVAL_LIMIT) fail($sformatf("workload: symbols %0d half cycles apart", max_interval));
    check_counters();
  endtask

  // Latency at one modulation, with and without pairing, at the shortest and longest prefix.
  task automatic test_modulation(int modulation);
    load_coefficients(COEF_DATA_FIRST, COEF_DATA_LAST);
    for (int pairing = 0; pairing < 2; pairing++) begin

      // With pairing and one precoding image in both memories, the channels must match.
      if (pairing == 1 && modulation == 0) begin
        for (int word = COEF_DATA_FIRST; word <= COEF_DATA_LAST; word++) begin
          write_coef_word(1, word, coef_image[0][word]);
        end
        chains_match = 1;
      end

      for (int prefix_code = 0; prefix_code <= 2; prefix_code += 2) begin
        write_settings(modulation, 1'(pairing), prefix_code, 2);
        queue_packet(modulation, 1'(pairing), 4);
        wait_quiet(8000);
      end
    end
    chains_match = 0;
    check_counters();
  endtask

  // Full-scale symbols that drive the transform into its saturation paths, checked
  // exactly like any other. The level sums were found by evaluating the transform
  // arithmetic of the specification for the p = 0 outputs of lanes 1 and 3.
  task automatic test_full_scale();
    link_queue_t beats;
    int im_sum[int];
    int level[int];
    int count;

    fill_coefficients({8{16'h0000, FULL_SCALE_COEF}});
    write_settings(2, 1, 1, 2);

    // At p = 0 lane 1 saturates at +1023 and lane 3 lands exactly on -896. The
    // combine's first-level difference must not take this pair for its overflow case.
    count = 0;
    for (int d = 0; d < 336; d++) begin
      if (model.data_tone[d] % 4 == 1) im_sum[model.data_tone[d]] = 14;
      if (model.data_tone[d] % 4 == 3) begin
        im_sum[model.data_tone[d]] = count < 48 ? -6 : -4;
        count++;
      end
    end
    make_paired_symbol(im_sum, 0, beats);
    queue_beats(beats);

    // Lane 3 alone, on every eighth group. Its fourth stage gives -1008 at t = 0, just
    // inside the range of the twiddle after it, and nothing saturates further on.
    im_sum.delete();
    count = 0;
    for (int d = 0; d < 336; d++) begin
      if (model.data_tone[d] % 4 == 3 && (model.data_tone[d] / 4) % 8 == 0) begin
        im_sum[model.data_tone[d]] = count < 8 ? -12 : -10;
        count++;
      end
    end
    make_paired_symbol(im_sum, 0, beats);
    queue_beats(beats);

    // random labels at the largest coefficients
    for (int index = 0; index < 4; index++) begin
      make_symbol(2, 1, index == 3, beats);
      queue_beats(beats);
    end
    wait_quiet(10000);

    // With H = 32767 - 32768j a tone at level 7 gives 896 on the real part. In lane 0
    // the second stage then saturates at +1023 at t = 4 (groups 36, 68, 100) and at
    // -1024 at t = 20 (groups 20, 52, 84), and the third stage takes the difference
    // of exactly that pair, its overflow case.
    fill_coefficients({8{16'h8000, FULL_SCALE_COEF}});
    level.delete();
    for (int d = 0; d < 336; d++) begin
      if (model.data_tone[d] % 128 == 16) level[model.data_tone[d]] = 7;
      if (model.data_tone[d] % 128 == 80) level[model.data_tone[d]] = -7;
    end
    make_level_symbol(level, 1, beats);
    queue_beats(beats);
    wait_quiet(10000);

    // Lane 1 alone, on every eighth group, at H = 29842. Its fourth stage gives -1020
    // at t = 0, just above the negative limit of the twiddle after it.
    fill_coefficients({8{16'h0000, LANE1_COEF}});
    level.delete();
    for (int d = 0; d < 336; d++) begin
      if (model.data_tone[d] % 32 == 1) level[model.data_tone[d]] = -7;
    end
    make_level_symbol(level, 1, beats);
    queue_beats(beats);
    wait_quiet(10000);
    check_counters();
  endtask

  // Every prefix with every window, back to back, and the largest overlap at each prefix.
  task automatic test_prefixes();
    load_coefficients(COEF_DATA_FIRST, COEF_DATA_LAST);
    for (int prefix_code = 0; prefix_code < 3; prefix_code++) begin
      for (int window_code = 0; window_code < 3; window_code++) begin
        write_settings((prefix_code + window_code) % 3, 0, prefix_code, window_code);
        queue_packet((prefix_code + window_code) % 3, 0, window_code == 2 ? 4 : 2);
        wait_quiet(8000);
      end
    end
    check_counters();
  endtask

  // Register map, error responses and the precoding memory around packets.
  task automatic test_registers();
    logic [31:0] value;
    logic [255:0] word_value;
    bit error;
    bit write_done;

    // identification and reset values
    reg_expect(ADDR_ID, ID_VALUE, "ID");
    reg_expect(ADDR_SETTINGS, 32'h0, "SETTINGS after reset");
    reg_expect(ADDR_STATUS, 32'h2, "STATUS after the first sync");
    check_counters();

    // SETTINGS fields and reserved codes
    write_settings(2, 1, 1, 2);
    reg_expect(ADDR_SETTINGS, settings_word(2, 1, 1, 2), "SETTINGS");
    expect_error(1, ADDR_SETTINGS, settings_word(3, 0, 0, 0), SIZE_WORD, "modulation code 3");
    expect_error(1, ADDR_SETTINGS, settings_word(0, 0, 3, 0), SIZE_WORD, "prefix code 3");
    expect_error(1, ADDR_SETTINGS, settings_word(0, 0, 0, 3), SIZE_WORD, "window code 3");
    reg_expect(ADDR_SETTINGS, settings_word(2, 1, 1, 2), "SETTINGS after reserved codes");
    reg_write(ADDR_SETTINGS, settings_word(1, 0, 2, 1) | ~SETTINGS_FIELDS);
    reg_expect(ADDR_SETTINGS, settings_word(1, 0, 2, 1), "SETTINGS with undefined bits written");

    // sizes, alignment and holes in the map
    expect_error(0, ADDR_ID, 0, 3'd0, "byte read of ID");
    expect_error(1, ADDR_SETTINGS, 32'h0, 3'd1, "halfword write of SETTINGS");
    expect_error(0, ADDR_SETTINGS, 0, 3'd3, "doubleword read of SETTINGS");
    expect_error(1, ADDR_COEF0, 32'h0, 3'd0, "byte write of COEF0");
    expect_error(0, 16'h0006, 0, SIZE_WORD, "read at 0x0006");
    expect_error(1, ADDR_SETTINGS | 16'h1, 32'h0, SIZE_WORD, "write at 0x0005");
    expect_error(0, ADDR_COEF1 | 16'h2, 0, SIZE_WORD, "read at 0x1802");
    expect_error(0, 16'h001C, 0, SIZE_WORD, "read at 0x001C");
    expect_error(1, 16'h0020, 32'h0, SIZE_WORD, "write at 0x0020");
    expect_error(0, 16'h0FFC, 0, SIZE_WORD, "read at 0x0FFC");
    expect_error(0, 16'h2000, 0, SIZE_WORD, "read at 0x2000");
    expect_error(1, 16'hFFFC, 32'h0, SIZE_WORD, "write at 0xFFFC");
    reg_expect(ADDR_SETTINGS, settings_word(1, 0, 2, 1), "SETTINGS after refused accesses");

    // IDLE and BUSY get a zero-wait OKAY
    for (int kind = 0; kind < 2; kind++) begin
      fabric_align();
      hsel = 1'b1;
      htrans = kind == 0 ? TRANS_IDLE : TRANS_BUSY;
      haddr = ADDR_SETTINGS;
      hwrite = 1'b1;
      hsize = SIZE_WORD;
      fabric_drive();
      hsel = 1'b0;
      htrans = TRANS_IDLE;
      hwdata = 32'hFFFF_FFFF;
      fabric_sample();
      if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
        fail($sformatf("AHB: %s transfer answered hreadyout %b hresp %b", kind == 0 ? "IDLE" : "BUSY",
                       hreadyout, hresp));
      end
      fabric_drive();
    end
    reg_expect(ADDR_SETTINGS, settings_word(1, 0, 2, 1), "SETTINGS after IDLE and BUSY");

    // precoding memory, both channels, read back across the whole map
    load_coefficients(0, 63);
    for (int word = 0; word < 64; word += 9) check_coef_word(0, word);
    for (int word = 4; word < 64; word += 9) check_coef_word(1, word);
    check_coef_word(1, 63);

    // a lane write is a read-modify-write of its word
    word_value = coef_image[1][30];
    word_value[32 * 5 +: 32] = 32'h7FFF_8000;
    reg_write(coef_address(1, 30, 5), 32'h7FFF_8000);
    coef_image[1][30] = word_value;
    model.write_coef(1, 30, word_value);
    check_coef_word(1, 30);
    check_coef_word(1, 31);

    // accesses during a packet
    write_settings(2, 0, 1, 1);
    queue_packet(2, 0, 5);
    wait_symbols(1);
    reg_expect(ADDR_STATUS, 32'h3, "STATUS during a packet");
    expect_error(0, coef_address(0, 20, 1), 0, SIZE_WORD, "COEF0 read during a packet");
    expect_error(1, coef_address(1, 21, 2), 32'h1234_5678, SIZE_WORD, "COEF1 write during a packet");
    write_settings(0, 1, 0, 2);
    reg_expect(ADDR_SETTINGS, settings_word(0, 1, 0, 2), "SETTINGS written during a packet");
    wait_quiet(10000);
    reg_expect(ADDR_STATUS, 32'h2, "STATUS after the packet");
    check_coef_word(1, 21);

    // the next packet takes the new settings
    queue_packet(0, 1, 3);
    wait_quiet(8000);
    check_counters();

    // counters clear on write
    reg_write(ADDR_PACKETS, 32'hFFFF_FFFF);
    expect_packets = 0;
    check_counters();

    // A precoding write accepted over AHB before a packet's first beat holds that beat off.
    // The packet is queued four fabric cycles after the write's address phase and, at the
    // bench's default clocks, first offered 27.2 ns after it: later than the three fabric
    // cycles and 10 sym cycles (24.1 ns) after which the interface specification, section
    // 9.5, has the write hold the beat off.
    word_value = random_beat();
    write_settings(2, 0, 2, 0);
    fabric_align();
    coef_race_pending = 1;
    write_done = 0;
    fork
      begin
        ahb_access(1, coef_address(0, 30, 3), word_value[31:0], SIZE_WORD, value, error);
        write_done = 1;
      end
    join_none
    repeat (5) fabric_drive();
    $display("%t: packet offered with the precoding write %s", $realtime,
             write_done ? "already answered" : "in its wait states");
    queue_packet(2, 0, 3);
    while (!write_done) fabric_drive();
    coef_race_pending = 0;
    if (error) begin
      fail("AHB: a precoding write accepted before the packet got ERROR");
    end else begin
      coef_image[0][30][32 * 3 +: 32] = word_value[31:0];
      model.write_coef(0, 30, coef_image[0][30]);
    end
    wait_quiet(8000);
    check_coef_word(0, 30);

    // Offered in the same cycle, either may win: the write holds the beat off, or the packet
    // starts first and the write gets ERROR.
    word_value = random_beat();
    coef_race_pending = 1;
    queue_packet(2, 0, 3);
    ahb_access(1, coef_address(1, 40, 6), word_value[31:0], SIZE_WORD, value, error);
    coef_race_pending = 0;
    if (!error) begin
      coef_image[1][40][32 * 6 +: 32] = word_value[31:0];
      model.write_coef(1, 40, coef_image[1][40]);
    end
    $display("%t: %s", $realtime, error ? "packet won the race, write refused" : "write won the race");
    wait_quiet(8000);
    check_coef_word(1, 40);
    check_counters();

    // Back-to-back transfers to different addresses, each address phase in the data phase of
    // the one before, around a SETTINGS write and a counter clear.
    burst_add(1, ADDR_SETTINGS, settings_word(1, 1, 2, 1), 0, 0, 0);
    burst_add(0, ADDR_UNDERRUNS, 0, 1, 32'(expect_underruns), 0);
    burst_add(0, ADDR_SETTINGS, 0, 1, settings_word(1, 1, 2, 1), 0);
    burst_add(1, ADDR_PACKETS, 32'hFFFF_FFFF, 0, 0, 0);
    burst_add(0, ADDR_PACKETS, 0, 1, 32'h0, 0);
    burst_add(0, ADDR_ID, 0, 1, ID_VALUE, 0);
    burst_add(0, ADDR_STATUS, 0, 1, 32'h2, 0);
    burst_add(1, ADDR_SETTINGS, settings_word(0, 0, 1, 2), 0, 0, 0);
    burst_add(0, ADDR_FRAMING_ERRORS, 0, 1, 32'(expect_framing), 0);
    burst_run("register burst");
    expect_packets = 0;
    settings_value = settings_word(0, 0, 1, 2);

    // A refused write followed at once by a read, and precoding lanes of both channels
    // written and read back to back.
    word_value = coef_image[0][20];
    word_value[63:0] = random_beat();
    burst_add(1, ADDR_SETTINGS, settings_word(3, 0, 0, 0), 0, 0, 1);
    burst_add(0, ADDR_SETTINGS, 0, 1, settings_word(0, 0, 1, 2), 0);
    burst_add(1, coef_address(0, 20, 0), word_value[31:0], 0, 0, 0);
    burst_add(1, coef_address(0, 20, 1), word_value[63:32], 0, 0, 0);
    burst_add(0, coef_address(1, 20, 0), 0, 1, coef_image[1][20][31:0], 0);
    burst_add(0, coef_address(0, 20, 0), 0, 1, word_value[31:0], 0);
    burst_add(0, ADDR_UNDERRUNS, 0, 1, 32'(expect_underruns), 0);
    burst_add(0, coef_address(0, 20, 1), 0, 1, word_value[63:32], 0);
    burst_run("precoding burst");
    coef_image[0][20] = word_value;
    model.write_coef(0, 20, word_value);

    // whole words loaded back to back, then a packet that uses them
    for (int channel = 0; channel < 2; channel++) begin
      for (int word = COEF_DATA_FIRST; word <= COEF_DATA_LAST; word += 3) begin
        word_value = random_beat();
        for (int lane = 0; lane < 8; lane++) begin
          burst_add(1, coef_address(channel, word, lane), word_value[32 * lane +: 32], 0, 0, 0);
        end
        burst_run("precoding word");
        coef_image[channel][word] = word_value;
        model.write_coef(channel, word, word_value);
      end
    end
    queue_packet(0, 0, 3);
    wait_symbols(symbols_checked + 1);

    // during the packet, COEF refused between register accesses
    burst_add(0, ADDR_STATUS, 0, 1, 32'h3, 0);
    burst_add(1, ADDR_SETTINGS, settings_word(2, 1, 0, 1), 0, 0, 0);
    burst_add(0, coef_address(1, 30, 4), 0, 0, 0, 1);
    burst_add(0, ADDR_SETTINGS, 0, 1, settings_word(2, 1, 0, 1), 0);
    burst_add(0, ADDR_SYNCS_IGNORED, 0, 1, 32'(expect_syncs_ignored), 0);
    burst_run("burst during a packet");
    settings_value = settings_word(2, 1, 0, 1);
    wait_quiet(8000);
    queue_packet(2, 1, 2);
    wait_quiet(8000);
    for (int word = COEF_DATA_FIRST; word <= COEF_DATA_LAST; word += 9) check_coef_word(1, word);
    check_counters();
  endtask

  // rst_n alone in mid-traffic, then the first access and packet after it.
  task automatic test_core_reset();
    load_coefficients(COEF_DATA_FIRST, COEF_DATA_LAST);
    write_settings(1, 0, 1, 1);
    queue_packet(1, 0, 6);
    wait_symbols(2);
    core_reset_assert();
    sym_step(RESET_RESPONSE + 4);

    // the half domain refuses accesses while in reset, ID still answers
    reg_expect(ADDR_ID, ID_VALUE, "ID during rst_n");
    expect_error(0, ADDR_SETTINGS, 0, SIZE_WORD, "SETTINGS read during rst_n");
    expect_error(1, ADDR_SETTINGS, settings_word(2, 0, 0, 0), SIZE_WORD, "SETTINGS write during rst_n");
    expect_error(0, ADDR_STATUS, 0, SIZE_WORD, "STATUS read during rst_n");
    expect_error(0, coef_address(0, 12, 0), 0, SIZE_WORD, "COEF0 read during rst_n");

    // first access right after release
    fabric_drive();
    core_reset_release();
    reg_expect(ADDR_SETTINGS, 32'h0, "SETTINGS in the first cycle after rst_n");
    reg_expect(ADDR_STATUS, 32'h2, "STATUS after rst_n");
    check_counters();

    // traffic resumes, with the precoding memory kept through the reset
    write_settings(2, 1, 2, 2);
    queue_packet(2, 1, 3);
    wait_quiet(8000);

    // a second reset while the link is inside a symbol
    write_settings(0, 0, 0, 1);
    queue_packet(0, 0, 4);
    wait_symbols(symbols_checked + 1);
    repeat (3) next_quarter_edge();
    core_reset_assert();
    sym_step(RESET_RESPONSE + 30);
    fabric_drive();
    core_reset_release();
    reg_expect(ADDR_PACKETS, 32'h0, "PACKETS in the first cycle after rst_n");
    write_settings(1, 1, 1, 2);
    queue_packet(1, 1, 3);
    wait_quiet(8000);
    check_counters();
  endtask

  // valid SETTINGS word unlike both given values
  function automatic logic [31:0] other_settings(logic [31:0] first, logic [31:0] second);
    logic [31:0] value;
    do begin
      value = settings_word(int'($urandom % 3), 1'($urandom), int'($urandom % 3), int'($urandom % 3));
    end while (value === first || value === second);
    return value;
  endfunction

  // ERROR while the slave is in reset, normal service outside it, either at the first two edges of the fall
  function automatic void check_fabric_outcome(string what, longint edge_index, bit error);
    case (fabric_outcome(edge_index))
      FABRIC_REFUSED: begin
        if (!error) fail($sformatf("fabric reset: %s at %s got OKAY, not ERROR", what, fabric_edge_text(edge_index)));
      end
      FABRIC_SERVED: begin
        if (error) fail($sformatf("fabric reset: %s at %s got ERROR", what, fabric_edge_text(edge_index)));
      end
      default: ;
    endcase
  endfunction

  // The register may hold either value while a cut write can still complete in the core.
  function automatic void check_fabric_read(string what, longint edge_index, bit error, logic [31:0] value,
                                            logic [31:0] register_value, logic [31:0] alternative_value);
    check_fabric_outcome(what, edge_index, error);
    if (!error && value !== register_value && value !== alternative_value) begin
      fail($sformatf("fabric reset: %s at %s got OKAY with 0x%08h, the register holds 0x%08h", what,
                     fabric_edge_text(edge_index), value, register_value));
    end
  endfunction

  // One rst_fabric_n pulse with a transfer whose address phase is at the given fabric edge after
  // the fall or the rise, and an ID read straight after it. Kind 0 writes a new SETTINGS value,
  // kind 1 reads SETTINGS and kind 2 reads ID.
  task automatic fabric_reset_trial(bit falling, int offset, int kind);
    ahb_request_t requests[$];
    logic [31:0]  original;
    logic [31:0]  written;
    logic [31:0]  value;
    logic [31:0]  read_data[$];
    bit           error[$];
    longint       edge_index[$];
    longint       change_edge;
    string        what;

    original = settings_value;
    written = other_settings(original, original);
    case (kind)
      0:       requests.push_back('{1, ADDR_SETTINGS, written, SIZE_WORD});
      1:       requests.push_back('{0, ADDR_SETTINGS, 'x, SIZE_WORD});
      default: requests.push_back('{0, ADDR_ID, 'x, SIZE_WORD});
    endcase
    requests.push_back('{0, ADDR_ID, 'x, SIZE_WORD});
    what = kind == 0 ? "SETTINGS write" : (kind == 1 ? "SETTINGS read" : "ID read");

    fabric_reset_assert();
    if (falling) begin
      repeat (offset - 1) fabric_drive();
      ahb_run(requests);
      while (fabric_edge < fabric_fall_edge + 8) fabric_drive();
      fabric_reset_release(FABRIC_RESET_EXIT + 1);
    end else begin
      repeat (8) fabric_drive();
      fabric_reset_release(offset);
      ahb_run(requests);
    end
    read_data = ahb_read_data;
    error = ahb_error;
    edge_index = ahb_edge;
    change_edge = falling ? fabric_fall_edge : fabric_rise_edge;
    if (edge_index[0] != change_edge + offset) begin
      fail($sformatf("bench: %s placed at %s, not at edge %0d", what, fabric_edge_text(edge_index[0]), offset));
    end

    // response
    if (kind == 0) begin
      check_fabric_outcome(what, edge_index[0], error[0]);
    end else begin
      check_fabric_read(what, edge_index[0], error[0], read_data[0], kind == 1 ? original : ID_VALUE,
                        kind == 1 ? original : ID_VALUE);
    end
    check_fabric_read("ID read after it", edge_index[1], error[1], read_data[1], ID_VALUE, ID_VALUE);

    // An ERROR at the first two edges of the fall can be a write cut in its wait states, which may
    // still have completed in the core.
    fabric_wait_edge(FABRIC_RESET_EXIT + 1);
    reg_read(ADDR_SETTINGS, value);
    if (kind == 0 && !error[0] && value !== written) begin
      fail($sformatf("fabric reset: %s at %s got OKAY, but SETTINGS reads 0x%08h, not 0x%08h", what,
                     fabric_edge_text(edge_index[0]), value, written));
    end else if (kind == 0 && error[0] && fabric_outcome(edge_index[0]) == FABRIC_EITHER) begin
      if (value !== original && value !== written) begin
        fail($sformatf("fabric reset: SETTINGS reads 0x%08h after the %s at %s, neither 0x%08h nor 0x%08h", value,
                       what, fabric_edge_text(edge_index[0]), original, written));
      end
    end else if ((kind != 0 || error[0]) && value !== original) begin
      fail($sformatf("fabric reset: SETTINGS reads 0x%08h after the %s at %s, not 0x%08h", value, what,
                     fabric_edge_text(edge_index[0]), original));
    end
    settings_value = value & SETTINGS_FIELDS;
    $display("FABRIC  %s  %4d  %s  %s  %5d  %s  %08h", falling ? "falls" : "rises", offset, pad(what, 14),
             pad(error[0] ? "ERROR" : "OKAY", 5), edge_index[1] - change_edge, pad(error[1] ? "ERROR" : "OKAY", 5),
             value);
  endtask

  // rst_fabric_n while a packet runs: a SETTINGS write cut in its wait states, transfers taken
  // during the reset, then one transfer at each of the first fabric edges after a release.
  task automatic test_fabric_reset();
    ahb_request_t requests[$];
    logic [31:0]  value;
    logic [31:0]  original;
    logic [31:0]  written;
    logic [31:0]  refused;
    bit           cut_done;
    bit           cut_error;

    load_coefficients(COEF_DATA_FIRST, COEF_DATA_LAST);
    write_settings(2, 0, 2, 1);
    queue_packet(2, 0, 6);
    wait_symbols(1);

    // cut a SETTINGS write after its first wait state
    original = settings_value;
    written = settings_word(0, 1, 1, 2);
    cut_done = 0;
    fork
      begin
        ahb_access(1, ADDR_SETTINGS, written, SIZE_WORD, value, cut_error);
        cut_done = 1;
      end
    join_none
    repeat (3) fabric_drive();
    if (hreadyout !== 1'b0) fail("bench: the SETTINGS write ended before rst_fabric_n could interrupt it");
    fabric_reset_assert();
    while (!cut_done) fabric_drive();
    $display("%t: interrupted SETTINGS write answered %s", $realtime, cut_error ? "ERROR" : "OKAY");

    // transfers taken in reset
    while (fabric_edge < fabric_fall_edge + 8) fabric_drive();
    refused = other_settings(original, written);
    requests.push_back('{1, ADDR_SETTINGS, refused, SIZE_WORD});
    requests.push_back('{0, ADDR_SETTINGS, 'x, SIZE_WORD});
    requests.push_back('{0, ADDR_ID, 'x, SIZE_WORD});
    ahb_run(requests);
    check_fabric_outcome("SETTINGS write", ahb_edge[0], ahb_error[0]);
    check_fabric_read("SETTINGS read", ahb_edge[1], ahb_error[1], ahb_read_data[1], original, written);
    check_fabric_read("ID read", ahb_edge[2], ahb_error[2], ahb_read_data[2], ID_VALUE, ID_VALUE);
    $display("%t: SETTINGS write, SETTINGS read and ID read from %s answered %s, %s, %s", $realtime,
             fabric_edge_text(ahb_edge[0]), ahb_error[0] ? "ERROR" : "OKAY", ahb_error[1] ? "ERROR" : "OKAY",
             ahb_error[2] ? "ERROR" : "OKAY");
    repeat (4) fabric_drive();

    // The cut write either completed in the core or was never made. An OKAY means it completed.
    fabric_reset_release(FABRIC_RESET_EXIT + 1);
    reg_read(ADDR_SETTINGS, value);
    if (value === refused) begin
      fail($sformatf("fabric reset: the SETTINGS write of 0x%08h taken in reset took effect", refused));
    end else if (value !== written && value !== original) begin
      fail($sformatf("AHB: SETTINGS reads 0x%08h after rst_fabric_n, neither 0x%08h before nor 0x%08h written",
                     value, original, written));
    end else if (!cut_error && value !== written) begin
      fail($sformatf("fabric reset: the cut SETTINGS write got OKAY, but SETTINGS reads 0x%08h, not 0x%08h", value,
                     written));
    end
    $display("%t: interrupted SETTINGS write %s", $realtime, value === written ? "completed" : "was dropped");
    settings_value = value & SETTINGS_FIELDS;
    reg_expect(ADDR_ID, ID_VALUE, "ID after rst_fabric_n");

    // first transfers after each pin change
    $display("FABRIC  pin    edge  transfer        reply  ID at  reply  SETTINGS");
    for (int offset = 1; offset <= FABRIC_RESET_ENTRY; offset++) begin
      for (int kind = 0; kind < 3; kind++) fabric_reset_trial(1, offset, kind);
    end
    for (int offset = 1; offset <= FABRIC_RESET_EXIT + 1; offset++) begin
      for (int kind = 0; kind < 3; kind++) fabric_reset_trial(0, offset, kind);
    end
    wait_quiet(10000);

    queue_packet(field(settings_value, 0, 2), settings_value[4], 3);
    wait_quiet(8000);
    check_counters();
  endtask

  // Eight resets, each with a sync at its own sym offset, then a packet whose first beats must
  // leave all chains together at the same latency as before.
  task automatic test_sync_offsets();
    int reference_low;
    int reference_high;
    int offset;
    int shift;
    longint base_edge;
    int first;
    int half_phase [4];
    int first_beat [4];
    int latency [4];

    load_coefficients(COEF_DATA_FIRST, COEF_DATA_LAST);
    write_settings(0, 1, 0, 1);
    queue_packet(0, 1, 2);
    wait_quiet(8000);
    reference_low = min_latency;
    reference_high = max_latency;
    $display("SYNC  e0 is the sym edge that captures sync. Each phase is the sym edge of the last change,");
    $display("SYNC  counted from e0 modulo 4 (cb_phase) or 2 (tx_phase, tx0 to tx3), and must be 0.");
    $display("SYNC  reset  offset  moved  cb_phase  tx_phase  tx0 tx1 tx2 tx3   first beat after e0 (half)   latency");

    for (int index = 0; index < 8; index++) begin
      if (index % 2 == 1) begin
        queue_packet(0, 1, 3);
        wait_symbols(symbols_checked + 1);
      end
      core_reset_assert();
      next_quarter_edge();
      base_edge = cycle;
      offset = 12 + 5 * index;
      sym_step(offset - 1);
      shift = int'((cycle + 1 - base_edge) % 4);
      send_sync(1);
      sym_step(DIVIDER_SETTLE + 8);
      core_reset_release();
      sym_step(2);
      write_settings(0, 1, 0, 1);
      min_latency = 1 << 30;
      max_latency = -(1 << 30);
      for (int chain = 0; chain < 4; chain++) first_rise[chain] = -1;
      first = symbols.size();
      queue_packet(0, 1, 2);
      wait_quiet(8000);
      for (int chain = 0; chain < 4; chain++) begin
        half_phase[chain] = phase_of(tx_change[chain]) % 2;
        first_beat[chain] = int'((first_rise[chain] - sync_edge) / 2);
        latency[chain] = first < symbols.size() ? int'((first_rise[chain] - symbols[first].last_edge) / 2) : -1;
        if (half_phase[chain] != 0 || first_rise[chain] < 0 || first_rise[chain] != first_rise[0]) begin
          fail($sformatf("sync: tx%0d after reset %0d changed at phase %0d, first beat at sym edge %0d, tx0's at %0d",
                         chain, index, half_phase[chain], first_rise[chain], first_rise[0]));
        end
      end
      $display("SYNC  %5d  %6d  %5d  %8d  %8d  %3d %3d %3d %3d   %6d %6d %6d %6d   %3d %3d %3d %3d", index, offset,
               shift, phase_of(cb_phase_change), phase_of(tx_phase_change) % 2, half_phase[0], half_phase[1],
               half_phase[2], half_phase[3], first_beat[0], first_beat[1], first_beat[2], first_beat[3],
               latency[0], latency[1], latency[2], latency[3]);
      if (min_latency != reference_low || max_latency != reference_high) begin
        fail($sformatf("sync: latency %0d to %0d after reset %0d, %0d to %0d before", min_latency, max_latency,
                       index, reference_low, reference_high));
      end
      reg_expect(ADDR_STATUS, 32'h2, "STATUS after a sync in reset");
    end

    // syncs outside reset re-phase by stretching, visible on cb_phase and tx_phase
    for (int index = 1; index < 4; index++) begin
      next_quarter_edge();
      sym_step(index);
      send_sync(1);
      sym_step(DIVIDER_SETTLE + 12);
    end
    queue_packet(0, 1, 2);
    wait_quiet(8000);

    // a sync inside a packet is ignored and counted
    write_settings(1, 0, 2, 2);
    queue_packet(1, 0, 3);
    wait_symbols(symbols_checked + 1);
    sym_step(3);
    send_sync(0);
    wait_quiet(8000);
    check_counters();
  endtask

  // Gaps on the link: absorbed, underrun, between symbols and at packet ends.
  task automatic test_link_gaps();
    link_queue_t beats;
    int boundary;
    int gap_beat;

    load_coefficients(COEF_DATA_FIRST, COEF_DATA_LAST);
    write_settings(0, 0, 1, 1);

    // short gaps inside symbols are absorbed
    for (int index = 0; index < 4; index++) begin
      make_symbol(0, 0, index == 3, beats);
      beats[2 + 2 * index].gap = 1;
      if (index == 3) beats[beats.size() - 1].gap = 1;
      queue_beats(beats);
    end
    wait_quiet(8000);

    // a long gap inside a symbol is an underrun, and the symbols after it are exact
    gap_beat = -1;
    for (int beat = 3; beat < model.beats_per_symbol(0, 0) - 1 && gap_beat < 0; beat++) begin
      if (group_boundary(0, 0, beat) >= 0) gap_beat = beat;
    end
    if (gap_beat < 0) fail("bench: no beat boundary of a QPSK symbol falls between groups");
    boundary = group_boundary(0, 0, gap_beat);
    $display("%t: underrun from group %0d, gap before beat %0d", $realtime, boundary, gap_beat);
    for (int index = 0; index < 5; index++) begin
      make_symbol(0, 0, index == 4, beats);
      if (index == 1) begin
        beats[gap_beat].gap = 100;
        beats[gap_beat].null_from = boundary;
      end
      if (index == 3) beats[0].gap = 60;
      queue_beats(beats);
    end
    wait_quiet(12000);

    // a long gap in the last symbol of a packet, then a packet straight after
    for (int index = 0; index < 2; index++) begin
      make_symbol(0, 0, index == 1, beats);
      if (index == 1) begin
        beats[gap_beat].gap = 100;
        beats[gap_beat].null_from = boundary;
      end
      queue_beats(beats);
    end
    queue_packet(0, 0, 2);
    wait_quiet(12000);

    // the first symbol of a paired packet underruns, both channels alike
    write_settings(2, 1, 2, 2);
    gap_beat = -1;
    for (int beat = 4; beat < model.beats_per_symbol(2, 1) - 1 && gap_beat < 0; beat++) begin
      if (group_boundary(2, 1, beat) >= 0) gap_beat = beat;
    end
    if (gap_beat < 0) fail("bench: no beat boundary of a paired 64-QAM symbol falls between groups");
    boundary = group_boundary(2, 1, gap_beat);
    for (int index = 0; index < 3; index++) begin
      make_symbol(2, 1, index == 2, beats);
      if (index == 0) begin
        beats[gap_beat].gap = 100;
        beats[gap_beat].null_from = boundary;
      end
      queue_beats(beats);
    end
    wait_quiet(12000);
    check_counters();
  endtask

  // cb_last off its beat, cb_end off the last beat, and packets switching settings at cb_end.
  task automatic test_framing();
    link_queue_t beats;

    load_coefficients(COEF_DATA_FIRST, COEF_DATA_LAST);
    write_settings(1, 0, 0, 1);
    for (int index = 0; index < 4; index++) begin
      make_symbol(1, 0, index == 3, beats);
      if (index == 1) beats[5].last = 1;
      if (index == 2) beats[beats.size() - 1].last = 0;
      if (index == 2) beats[3].packet_end = 1;
      queue_beats(beats);
    end
    wait_quiet(8000);
    check_counters();

    // The next packet follows cb_end at once with other settings. The last symbol of the
    // first packet must still leave with its own prefix and window.
    write_settings(2, 0, 2, 2);
    queue_packet(2, 0, 3);
    wait_packet_accepted(packet_count + 1);
    write_settings(0, 1, 0, 0);
    queue_packet(0, 1, 3);
    wait_packet_accepted(packet_count + 1);
    write_settings(1, 0, 2, 2);
    queue_packet(1, 0, 2);
    wait_quiet(10000);
    check_counters();
  endtask

  // Packets that meet every clock gate closed: after a long idle time at each prefix, and as
  // the first packet after each reset. Every beat is compared with the model, and all symbols
  // of one setting must leave all four chains on one half edge at one latency.
  task automatic wake_packet(string after, int modulation, bit pairing, int prefix_code, int window_code,
                             bit write);
    int first;
    int count;
    int key;
    int reference;
    int latency [4];
    longint rise;

    if (write) write_settings(modulation, pairing, prefix_code, window_code);
    if (settings_value !== settings_word(modulation, pairing, prefix_code, window_code)) begin
      fail($sformatf("bench: SETTINGS 0x%08h before the packet after %s", settings_value, after));
    end
    first = symbols.size();
    count = symbols_checked;
    queue_packet(modulation, pairing, WAKE_SYMBOLS);
    wait_quiet(8000);
    count = symbols_checked - count;
    if (count != WAKE_SYMBOLS || symbols.size() != first + WAKE_SYMBOLS) begin
      fail($sformatf("wake: %0d of %0d symbols checked after %s", count, WAKE_SYMBOLS, after));
      return;
    end

    // the later symbols of the packet leave while every unit is busy, and set the reference
    key = settings_word(modulation, pairing, prefix_code, window_code);
    if (!wake_latency.exists(key)) wake_latency[key] = symbols[first + 1].latency;
    reference = wake_latency[key];
    for (int id = first; id < first + WAKE_SYMBOLS; id++) begin
      if (symbols[id].latency != reference) begin
        fail($sformatf("wake: symbol %0d after %s left at latency %0d, not %0d", id - first, after,
                       symbols[id].latency, reference));
      end
    end
    rise = symbols[first].start_edge;
    for (int chain = 0; chain < 4; chain++) begin
      latency[chain] = int'((valid_rise[chain] - symbols[first].last_edge) / 2);
      if (valid_rise[chain] != rise || latency[chain] != reference) begin
        fail($sformatf("wake: tx%0d_valid rose at sym edge %0d (latency %0d) after %s, expected %0d (latency %0d)",
                       chain, valid_rise[chain], latency[chain], after, rise, reference));
      end
    end
    $display("WAKE  %s  %s  %0d  %3d  %2d  %3d %3d %3d %3d", pad(after, 12), pad(modulation_name(modulation), 6),
             pairing, prefix_samples(prefix_code), window_samples(window_code), latency[0], latency[1], latency[2],
             latency[3]);
  endtask

  task automatic test_wake();
    load_coefficients(COEF_DATA_FIRST, COEF_DATA_LAST);
    $display("WAKE  after         mode    pairing  P   V   latency of tx0 to tx3 (half cycles)");

    // a long idle time, then a packet at once, at each prefix
    for (int prefix_code = 0; prefix_code < 3; prefix_code++) begin
      write_settings(prefix_code, 1'(prefix_code == 1), prefix_code, 2 - prefix_code);
      sym_step(WAKE_IDLE);
      wake_packet("idle", prefix_code, 1'(prefix_code == 1), prefix_code, 2 - prefix_code, 0);
    end

    // the first packet after each reset, at the shortest prefix
    for (int index = 0; index < 4; index++) begin
      sym_step(WAKE_IDLE);
      if (index % 2 == 0) begin
        core_reset_assert();
        sym_step(RESET_RESPONSE + 20);
        core_reset_release();
        if (index == 0) begin
          wake_packet("rst_n", 0, 0, 0, 0, 0);
          continue;
        end
        sym_step(PHASE_RESTART);
      end else begin
        fabric_reset_assert();
        repeat (8) fabric_drive();
        fabric_reset_release(FABRIC_RESET_EXIT + 1);
      end
      wake_packet(index % 2 == 0 ? "rst_n" : "rst_fabric_n", index % 3, 1'(index == 3), 0, index == 2 ? 1 : 2, 1);
    end

    // and after a long idle time at the shortest prefix, with both overlaps
    for (int window_code = 1; window_code < 3; window_code++) begin
      write_settings(2 * window_code - 2, 1'(window_code == 2), 0, window_code);
      sym_step(WAKE_IDLE);
      wake_packet("idle", 2 * window_code - 2, 1'(window_code == 2), 0, window_code, 0);
    end
    check_counters();
  endtask

  // ==========================================================================
  // Start-up and run selection
  // ==========================================================================

  // Each test runs in a process of its own, seeded from +seed. Called from one process, every
  // test would be compiled into one function of several megabytes, which took minutes to build.
  localparam string TEST_NAMES [13] = '{"workload", "qpsk", "qam16", "qam64", "prefixes", "registers", "core_reset",
                                        "fabric_reset", "sync_offsets", "link_gaps", "framing", "wake", "idle"};

  bit             test_go;
  bit             test_done;

  initial begin : run_workload
    wait (test_go);
    if (test_name == "workload") begin
      void'($urandom(seed));
      test_workload();
      test_done = 1;
    end
  end

  initial begin : run_qpsk
    wait (test_go);
    if (test_name == "qpsk") begin
      void'($urandom(seed));
      test_modulation(0);
      test_done = 1;
    end
  end

  initial begin : run_qam16
    wait (test_go);
    if (test_name == "qam16") begin
      void'($urandom(seed));
      test_modulation(1);
      test_done = 1;
    end
  end

  initial begin : run_qam64
    wait (test_go);
    if (test_name == "qam64") begin
      void'($urandom(seed));
      test_modulation(2);
      test_full_scale();
      test_done = 1;
    end
  end

  initial begin : run_prefixes
    wait (test_go);
    if (test_name == "prefixes") begin
      void'($urandom(seed));
      test_prefixes();
      test_done = 1;
    end
  end

  initial begin : run_registers
    wait (test_go);
    if (test_name == "registers") begin
      void'($urandom(seed));
      test_registers();
      test_done = 1;
    end
  end

  initial begin : run_core_reset
    wait (test_go);
    if (test_name == "core_reset") begin
      void'($urandom(seed));
      test_core_reset();
      test_done = 1;
    end
  end

  initial begin : run_fabric_reset
    wait (test_go);
    if (test_name == "fabric_reset") begin
      void'($urandom(seed));
      test_fabric_reset();
      test_done = 1;
    end
  end

  initial begin : run_sync_offsets
    wait (test_go);
    if (test_name == "sync_offsets") begin
      void'($urandom(seed));
      test_sync_offsets();
      test_done = 1;
    end
  end

  initial begin : run_link_gaps
    wait (test_go);
    if (test_name == "link_gaps") begin
      void'($urandom(seed));
      test_link_gaps();
      test_done = 1;
    end
  end

  initial begin : run_framing
    wait (test_go);
    if (test_name == "framing") begin
      void'($urandom(seed));
      test_framing();
      test_done = 1;
    end
  end

  initial begin : run_wake
    wait (test_go);
    if (test_name == "wake") begin
      void'($urandom(seed));
      test_wake();
      test_done = 1;
    end
  end

  // Clocks running with no packet and no access, for the idle power figure.
  // It is not one of the bench's sign-off runs.
  initial begin : run_idle
    wait (test_go);
    if (test_name == "idle") begin
      sym_step(20000);
      test_done = 1;
    end
  end

  initial begin : main
    int watchdog_us;

    errors = 0;
    finished = 0;
    cycle = 0;
    phase_known = 0;
    sync_edge = 0;
    settle_until = 0;
    judging = 0;
    core_reset_held = 1;
    reset_fall_cycle = 0;
    reset_rise_cycle = 0;
    flushing = 1;
    fabric_reset_held = 1;
    fabric_edge = 0;
    fabric_fall_edge = 0;
    fabric_rise_edge = 0;
    slave_data_phase = 0;
    previous_cb_phase = 1'b0;
    previous_tx_phase = 1'b0;
    for (int chain = 0; chain < 4; chain++) begin
      previous_tx[chain] = '0;
      in_symbol[chain] = 0;
      expected[chain].delete();
    end
    quarter_running = 0;
    half_running = 0;
    cb_phase_change = 0;
    tx_phase_change = 0;
    for (int chain = 0; chain < 4; chain++) begin
      tx_change[chain] = 0;
      valid_rise[chain] = 0;
      first_rise[chain] = -1;
    end
    digesting = 0;
    sym_digest = DIGEST_BASIS;
    fabric_digest = DIGEST_BASIS;
    link_queue.delete();
    presenting = 0;
    gap_left = -1;
    packet_open = 0;
    packet_count = 0;
    packet_modulation = 0;
    packet_pairing = 0;
    packet_prefix = 0;
    packet_window = 0;
    packet_beats = 0;
    symbol_in_packet = 0;
    symbol_beats.delete();
    symbol_expected = 0;
    symbols.delete();
    chains_match = 0;
    beats_checked = 0;
    symbols_checked = 0;
    run_max_latency = -(1 << 30);
    max_latency = -(1 << 30);
    min_latency = 1 << 30;
    packet_latency_low = 1 << 30;
    packet_latency_high = -(1 << 30);
    measure_interval = 0;
    max_interval = 0;
    previous_start_edge = 0;
    previous_start_packet = -1;
    settings_value = '0;
    expect_underruns = 0;
    expect_framing = 0;
    expect_syncs_ignored = 0;
    expect_packets = 0;
    coef_race_pending = 0;
    fabric_drive_time = -1.0;

    // inputs at their start-up levels
    clk_sym = 1'b0;
    clk_fabric = 1'b0;
    clk_scan = 1'b0;
    sync = 1'b0;
    rst_n = 1'b0;
    rst_fabric_n = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    cb_data = '0;
    cb_valid = 1'b0;
    cb_last = 1'b0;
    cb_end = 1'b0;
    hsel = 1'b0;
    haddr = '0;
    htrans = TRANS_IDLE;
    hwrite = 1'b0;
    hsize = SIZE_WORD;
    hburst = 3'b000;
    hprot = 4'b0011;
    hwdata = '0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    test_go = 0;
    test_done = 1;
    foreach (TEST_NAMES[index]) begin
      if (test_name == TEST_NAMES[index]) test_done = 0;
    end
    if (test_done) fail($sformatf("unknown test %s", test_name));
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.909;

    // Every clock gate takes scan_en on its test enable, and the RTL has no other use for it,
    // so +gates_open runs the RTL with every gate open. Netlists shift their scan flops on it.
    gates_open = $test$plusargs("gates_open");
    scan_en = gates_open;
    void'($urandom(seed));
    sym_high = period_ns / 2.0;
    sym_low = period_ns - sym_high;
    sym_drive = period_ns / 4.0;
    reset_offset = period_ns * 0.37;
    model = new(WORD_LENGTH);
    for (int channel = 0; channel < 2; channel++) begin
      for (int word = 0; word < 64; word++) coef_image[channel][word] = '0;
    end
    $timeformat(-9, 1, " ns", 0);
    $display("test %s, seed %0d, sym period %0.3f ns%s", test_name, seed, period_ns,
             gates_open ? ", clock gates held open" : "");

    fork
      forever begin
        #(sym_low);
        clk_sym = 1'b1;
        #(sym_high);
        clk_sym = 1'b0;
      end
      forever begin
        #(FABRIC_HALF);
        clk_fabric = 1'b1;
        #(FABRIC_HALF);
        clk_fabric = 1'b0;
      end
    join_none

    watchdog_us = 400;
    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: run still going after %0d us", watchdog_us));
        finish_run();
      end
    join_none

    // clocks running with both resets low, one sync, then release
    sym_step(4);
    send_sync(1);
    reset_fall_cycle = sync_edge + DIVIDER_SETTLE;
    sym_step(DIVIDER_SETTLE + RESET_RESPONSE);
    judging = 1;
    sym_step(16);
    fabric_reset_release(1);
    #(reset_offset);
    core_reset_release();
    digesting = 1;
    sym_step(8);
    fabric_wait_edge(FABRIC_RESET_EXIT + 1);

    test_go = 1;
    wait (test_done);

    if (run_max_latency > -(1 << 30)) $display("FIGURE latency %0d", run_max_latency);
    finish_run();
  end

endmodule
