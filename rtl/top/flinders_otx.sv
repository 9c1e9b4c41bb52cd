// ============================================================================
// flinders_otx.sv    Four-chain OFDM transmit baseband, top level
// ============================================================================

module flinders_otx #(
  parameter int LAG_QPSK         = 16,
  parameter int LAG_QPSK_PAIRED  = 16,
  parameter int LAG_16QAM        = 16,
  parameter int LAG_16QAM_PAIRED = 16,
  parameter int LAG_64QAM        = 24,
  parameter int LAG_64QAM_PAIRED = 16,
  parameter int CHAIN_LATENCY_48  = 143,
  parameter int CHAIN_LATENCY_96  = 141,
  parameter int CHAIN_LATENCY_192 = 141
) (
  input  logic         clk_sym,
  input  logic         clk_fabric,
  input  logic         clk_scan,
  input  logic         sync,
  input  logic         rst_n,
  input  logic         rst_fabric_n,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [55:0]  scan_in,
  output logic [55:0]  scan_out,
  input  logic [255:0] cb_data,
  input  logic         cb_valid,
  input  logic         cb_last,
  input  logic         cb_end,
  output logic         cb_ready,
  output logic         cb_phase,
  input  logic         hsel,
  input  logic [15:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [2:0]   hburst,
  input  logic [3:0]   hprot,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic [31:0]  hrdata,
  output logic         hreadyout,
  output logic         hresp,
  output logic [159:0] tx0_iq,
  output logic [159:0] tx1_iq,
  output logic [159:0] tx2_iq,
  output logic [159:0] tx3_iq,
  output logic         tx0_valid,
  output logic         tx1_valid,
  output logic         tx2_valid,
  output logic         tx3_valid,
  output logic         tx_phase
);

  // ==========================================================================
  // Clocks, sync, strobe and resets
  // ==========================================================================

  logic clk_sym_root;
  logic clk_fabric_root;
  logic clk_half;
  logic clk_quarter;
  logic sync_distribute;
  logic rst_distribute;
  logic strobe;
  logic reset_sym;
  logic reset_half;
  logic reset_quarter;
  logic reset_fabric;
  logic reset_pin;
  logic reset_pin_half;
  logic half_rise_now;
  logic quarter_rise_now;
  logic phase_set;
  logic sync_ignored_toggle;
  logic packet_active;
  logic strobe_request;

  otx_clocks u_clocks (
    .clk_sym             (clk_sym),
    .clk_fabric          (clk_fabric),
    .clk_scan            (clk_scan),
    .scan_mode           (scan_mode),
    .sync                (sync),
    .rst_n               (rst_n),
    .rst_fabric_n        (rst_fabric_n),
    .packet_active       (packet_active),
    .strobe_request      (strobe_request),
    .clk_sym_root        (clk_sym_root),
    .clk_fabric_root     (clk_fabric_root),
    .clk_half            (clk_half),
    .clk_quarter         (clk_quarter),
    .sync_distribute     (sync_distribute),
    .rst_distribute      (rst_distribute),
    .strobe              (strobe),
    .reset_sym           (reset_sym),
    .reset_half          (reset_half),
    .reset_quarter       (reset_quarter),
    .reset_fabric        (reset_fabric),
    .reset_pin           (reset_pin),
    .reset_pin_half      (reset_pin_half),
    .half_rise_now       (half_rise_now),
    .quarter_rise_now    (quarter_rise_now),
    .phase_set           (phase_set),
    .sync_ignored_toggle (sync_ignored_toggle),
    .cb_phase            (cb_phase),
    .tx_phase            (tx_phase)
  );

  // ==========================================================================
  // Coded-bit link
  // ==========================================================================

  logic [1:0]   settings_modulation;
  logic         settings_pairing;
  logic [1:0]   settings_prefix;
  logic [1:0]   settings_window;
  logic [1:0]   packet_modulation;
  logic         packet_pairing;
  logic [1:0]   packet_prefix;
  logic [1:0]   packet_window;
  logic         advance_request;
  logic [255:0] slot0;
  logic [255:0] slot1;
  logic [1:0]   queue_count;
  logic         accept_symbol_first;
  logic         accept_packet_first;
  logic         accept_end;
  logic [1:0]   started_count;
  logic [7:0]   pace_offset;
  logic         symbol_admit;
  logic         packet_active_next;
  logic         coef_claim;
  logic         framing_toggle;

  otx_cb_rx u_cb_rx (
    .clk_quarter         (clk_quarter),
    .reset_quarter       (reset_quarter),
    .cb_data             (cb_data),
    .cb_valid            (cb_valid),
    .cb_last             (cb_last),
    .cb_end              (cb_end),
    .cb_ready            (cb_ready),
    .settings_modulation (settings_modulation),
    .settings_pairing    (settings_pairing),
    .settings_prefix     (settings_prefix),
    .settings_window     (settings_window),
    .packet_modulation   (packet_modulation),
    .packet_pairing      (packet_pairing),
    .packet_prefix       (packet_prefix),
    .packet_window       (packet_window),
    .advance_request     (advance_request),
    .slot0               (slot0),
    .slot1               (slot1),
    .queue_count         (queue_count),
    .accept_symbol_first (accept_symbol_first),
    .accept_packet_first (accept_packet_first),
    .accept_end          (accept_end),
    .started_count       (started_count),
    .symbol_admit        (symbol_admit),
    .packet_active_next  (packet_active_next),
    .coef_claim          (coef_claim),
    .framing_toggle      (framing_toggle)
  );

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  logic [1:0] symbol_index;
  logic       symbol_first;
  logic       symbol_pilot;
  logic       packet_toggle;

  otx_seq #(
    .LAG_QPSK         (LAG_QPSK),
    .LAG_QPSK_PAIRED  (LAG_QPSK_PAIRED),
    .LAG_16QAM        (LAG_16QAM),
    .LAG_16QAM_PAIRED (LAG_16QAM_PAIRED),
    .LAG_64QAM        (LAG_64QAM),
    .LAG_64QAM_PAIRED (LAG_64QAM_PAIRED),
    .CHAIN_LATENCY_48  (CHAIN_LATENCY_48),
    .CHAIN_LATENCY_96  (CHAIN_LATENCY_96),
    .CHAIN_LATENCY_192 (CHAIN_LATENCY_192)
  ) u_seq (
    .clk_quarter         (clk_quarter),
    .reset_quarter       (reset_quarter),
    .accept_symbol_first (accept_symbol_first),
    .accept_packet_first (accept_packet_first),
    .accept_end          (accept_end),
    .packet_modulation   (packet_modulation),
    .packet_pairing      (packet_pairing),
    .packet_prefix       (packet_prefix),
    .strobe_request      (strobe_request),
    .symbol_index        (symbol_index),
    .symbol_first        (symbol_first),
    .symbol_pilot        (symbol_pilot),
    .symbol_admit        (symbol_admit),
    .pace_offset         (pace_offset),
    .packet_active       (packet_active),
    .packet_active_next  (packet_active_next),
    .packet_toggle       (packet_toggle)
  );

  // ==========================================================================
  // Mapper and grids
  // ==========================================================================

  logic         grid_write_enable;
  logic [6:0]   grid_write_address;
  logic         grid_write_upper;
  logic [95:0]  grid_write_labels;
  logic [1:0]   progress_symbol;
  logic [6:0]   progress_group;

  otx_mapper u_mapper (
    .clk_sym            (clk_sym_root),
    .reset_sym          (reset_sym),
    .scan_en            (scan_en),
    .quarter_rise_now   (quarter_rise_now),
    .half_rise_now      (half_rise_now),
    .packet_modulation  (packet_modulation),
    .packet_pairing     (packet_pairing),
    .slot0              (slot0),
    .slot1              (slot1),
    .queue_count        (queue_count),
    .packet_active      (packet_active),
    .advance_request    (advance_request),
    .started_count      (started_count),
    .pace_offset        (pace_offset),
    .grid_write_enable  (grid_write_enable),
    .grid_write_address (grid_write_address),
    .grid_write_upper   (grid_write_upper),
    .grid_write_labels  (grid_write_labels),
    .progress_symbol    (progress_symbol),
    .progress_group     (progress_group)
  );

  logic        grid_read_enable  [2];
  logic [6:0]  grid_read_address [2];
  logic [63:0] grid_read_data    [4];

  // The grid and precoding memories take the ungated sym and half clocks,
  // not the mapper's or a reader's gated clock, because the layout attaches
  // each memory clock pin beside a leaf of its domain's ungated tree.

  otx_grid u_grid0 (
    .clk_sym       (clk_sym_root),
    .clk_half      (clk_half),
    .write_enable  (grid_write_enable),
    .write_address (grid_write_address),
    .write_upper   (grid_write_upper),
    .write_labels  (grid_write_labels[23:0]),
    .read_enable   (grid_read_enable[0]),
    .read_address  (grid_read_address[0]),
    .read_data     (grid_read_data[0])
  );

  otx_grid u_grid1 (
    .clk_sym       (clk_sym_root),
    .clk_half      (clk_half),
    .write_enable  (grid_write_enable),
    .write_address (grid_write_address),
    .write_upper   (grid_write_upper),
    .write_labels  (grid_write_labels[47:24]),
    .read_enable   (grid_read_enable[0]),
    .read_address  (grid_read_address[0]),
    .read_data     (grid_read_data[1])
  );

  otx_grid u_grid2 (
    .clk_sym       (clk_sym_root),
    .clk_half      (clk_half),
    .write_enable  (grid_write_enable),
    .write_address (grid_write_address),
    .write_upper   (grid_write_upper),
    .write_labels  (grid_write_labels[71:48]),
    .read_enable   (grid_read_enable[1]),
    .read_address  (grid_read_address[1]),
    .read_data     (grid_read_data[2])
  );

  otx_grid u_grid3 (
    .clk_sym       (clk_sym_root),
    .clk_half      (clk_half),
    .write_enable  (grid_write_enable),
    .write_address (grid_write_address),
    .write_upper   (grid_write_upper),
    .write_labels  (grid_write_labels[95:72]),
    .read_enable   (grid_read_enable[1]),
    .read_address  (grid_read_address[1]),
    .read_data     (grid_read_data[3])
  );

  // ==========================================================================
  // Precoding memories
  // ==========================================================================

  logic         coef_read_enable  [2];
  logic [5:0]   coef_read_address [2];
  logic [255:0] coef_read_data    [2];
  logic [1:0]   coef_start;
  logic         coef_write;
  logic [5:0]   coef_address;
  logic [2:0]   coef_lane;
  logic [31:0]  coef_write_data;
  logic [1:0]   coef_done;
  logic [31:0]  coef_access_data [2];

  otx_coef u_coef0 (
    .clk_half          (clk_half),
    .reset_half        (reset_half),
    .read_enable       (coef_read_enable[0]),
    .read_address      (coef_read_address[0]),
    .read_data         (coef_read_data[0]),
    .access_start      (coef_start[0]),
    .access_write      (coef_write),
    .access_address    (coef_address),
    .access_lane       (coef_lane),
    .access_write_data (coef_write_data),
    .access_done       (coef_done[0]),
    .access_read_data  (coef_access_data[0])
  );

  otx_coef u_coef1 (
    .clk_half          (clk_half),
    .reset_half        (reset_half),
    .read_enable       (coef_read_enable[1]),
    .read_address      (coef_read_address[1]),
    .read_data         (coef_read_data[1]),
    .access_start      (coef_start[1]),
    .access_write      (coef_write),
    .access_address    (coef_address),
    .access_lane       (coef_lane),
    .access_write_data (coef_write_data),
    .access_done       (coef_done[1]),
    .access_read_data  (coef_access_data[1])
  );

  // ==========================================================================
  // Readers, one per channel
  // ==========================================================================

  logic [1:0]   cfg_modulation [2];
  logic [1:0]   cfg_prefix     [2];
  logic [1:0]   cfg_window     [2];
  logic [63:0]  tone_lab0      [2];
  logic [63:0]  tone_lab1      [2];
  logic [127:0] tone_coef      [4];
  logic         tone_valid     [2];
  logic         tone_first     [2];
  logic         tone_packet    [2];
  logic         tone_pilot     [2];
  logic [1:0]   underrun_event;

  otx_reader u_reader0 (
    .clk_half          (clk_half),
    .reset_half        (reset_half),
    .scan_en           (scan_en),
    .strobe_request    (strobe_request),
    .symbol_index      (symbol_index),
    .symbol_first      (symbol_first),
    .symbol_pilot      (symbol_pilot),
    .packet_modulation (packet_modulation),
    .packet_prefix     (packet_prefix),
    .packet_window     (packet_window),
    .progress_symbol   (progress_symbol),
    .progress_group    (progress_group),
    .grid_read_enable  (grid_read_enable[0]),
    .grid_read_address (grid_read_address[0]),
    .grid_read_data0   (grid_read_data[0]),
    .grid_read_data1   (grid_read_data[1]),
    .coef_read_enable  (coef_read_enable[0]),
    .coef_read_address (coef_read_address[0]),
    .coef_read_data    (coef_read_data[0]),
    .cfg_modulation    (cfg_modulation[0]),
    .cfg_prefix        (cfg_prefix[0]),
    .cfg_window        (cfg_window[0]),
    .tone_lab0         (tone_lab0[0]),
    .tone_lab1         (tone_lab1[0]),
    .tone_coef0        (tone_coef[0]),
    .tone_coef1        (tone_coef[1]),
    .tone_valid        (tone_valid[0]),
    .tone_first        (tone_first[0]),
    .tone_packet       (tone_packet[0]),
    .tone_pilot        (tone_pilot[0]),
    .underrun_event    (underrun_event[0])
  );

  otx_reader u_reader1 (
    .clk_half          (clk_half),
    .reset_half        (reset_half),
    .scan_en           (scan_en),
    .strobe_request    (strobe_request),
    .symbol_index      (symbol_index),
    .symbol_first      (symbol_first),
    .symbol_pilot      (symbol_pilot),
    .packet_modulation (packet_modulation),
    .packet_prefix     (packet_prefix),
    .packet_window     (packet_window),
    .progress_symbol   (progress_symbol),
    .progress_group    (progress_group),
    .grid_read_enable  (grid_read_enable[1]),
    .grid_read_address (grid_read_address[1]),
    .grid_read_data0   (grid_read_data[2]),
    .grid_read_data1   (grid_read_data[3]),
    .coef_read_enable  (coef_read_enable[1]),
    .coef_read_address (coef_read_address[1]),
    .coef_read_data    (coef_read_data[1]),
    .cfg_modulation    (cfg_modulation[1]),
    .cfg_prefix        (cfg_prefix[1]),
    .cfg_window        (cfg_window[1]),
    .tone_lab0         (tone_lab0[1]),
    .tone_lab1         (tone_lab1[1]),
    .tone_coef0        (tone_coef[2]),
    .tone_coef1        (tone_coef[3]),
    .tone_valid        (tone_valid[1]),
    .tone_first        (tone_first[1]),
    .tone_packet       (tone_packet[1]),
    .tone_pilot        (tone_pilot[1]),
    .underrun_event    (underrun_event[1])
  );

  // ==========================================================================
  // Register access
  // ==========================================================================

  logic        request;
  logic [12:2] request_address;
  logic        request_write;
  logic [31:0] request_write_data;
  logic        acknowledge;
  logic        response_error;
  logic [31:0] response_data;

  otx_ahb u_ahb (
    .clk_fabric         (clk_fabric_root),
    .reset_fabric       (reset_fabric),
    .hsel               (hsel),
    .haddr              (haddr),
    .htrans             (htrans),
    .hwrite             (hwrite),
    .hsize              (hsize),
    .hwdata             (hwdata),
    .hready             (hready),
    .hrdata             (hrdata),
    .hreadyout          (hreadyout),
    .hresp              (hresp),
    .core_reset         (reset_pin),
    .request            (request),
    .request_address    (request_address),
    .request_write      (request_write),
    .request_write_data (request_write_data),
    .acknowledge        (acknowledge),
    .response_error     (response_error),
    .response_data      (response_data)
  );

  // both readers see the same progress, so one underrun counts once
  otx_core_registers u_core_registers (
    .clk_half            (clk_half),
    .reset_half          (reset_half),
    .reset_pin_half      (reset_pin_half),
    .request             (request),
    .request_address     (request_address),
    .request_write       (request_write),
    .request_write_data  (request_write_data),
    .acknowledge         (acknowledge),
    .response_error      (response_error),
    .response_data       (response_data),
    .settings_modulation (settings_modulation),
    .settings_pairing    (settings_pairing),
    .settings_prefix     (settings_prefix),
    .settings_window     (settings_window),
    .packet_active       (packet_active),
    .phase_set           (phase_set),
    .cb_ready            (cb_ready),
    .underrun_event      (underrun_event[0]),
    .sync_ignored_toggle (sync_ignored_toggle),
    .framing_toggle      (framing_toggle),
    .packet_toggle       (packet_toggle),
    .coef_claim          (coef_claim),
    .coef_start          (coef_start),
    .coef_write          (coef_write),
    .coef_address        (coef_address),
    .coef_lane           (coef_lane),
    .coef_write_data     (coef_write_data),
    .coef_done           (coef_done),
    .coef_read_data0     (coef_access_data[0]),
    .coef_read_data1     (coef_access_data[1])
  );

  // ==========================================================================
  // Chains, north to south
  // ==========================================================================

  logic [159:0] tx_iq    [4];
  logic         tx_valid [4];

  // top scan chains are stitched in layout
  assign scan_out[55:48] = 8'h0;

  otx_chain u_chain0 (
    .clk_sym        (clk_sym_root),
    .sync           (sync_distribute),
    .rst_sync       (rst_distribute),
    .strobe         (strobe),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:0]),
    .scan_out       (scan_out[11:0]),
    .cfg_modulation (cfg_modulation[0]),
    .cfg_prefix     (cfg_prefix[0]),
    .cfg_window     (cfg_window[0]),
    .tone_lab0      (tone_lab0[0]),
    .tone_lab1      (tone_lab1[0]),
    .tone_coef      (tone_coef[0]),
    .tone_valid     (tone_valid[0]),
    .tone_first     (tone_first[0]),
    .tone_packet    (tone_packet[0]),
    .tone_pilot     (tone_pilot[0]),
    .tx_iq          (tx_iq[0]),
    .tx_valid       (tx_valid[0])
  );

  otx_chain u_chain1 (
    .clk_sym        (clk_sym_root),
    .sync           (sync_distribute),
    .rst_sync       (rst_distribute),
    .strobe         (strobe),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[23:12]),
    .scan_out       (scan_out[23:12]),
    .cfg_modulation (cfg_modulation[0]),
    .cfg_prefix     (cfg_prefix[0]),
    .cfg_window     (cfg_window[0]),
    .tone_lab0      (tone_lab0[0]),
    .tone_lab1      (tone_lab1[0]),
    .tone_coef      (tone_coef[1]),
    .tone_valid     (tone_valid[0]),
    .tone_first     (tone_first[0]),
    .tone_packet    (tone_packet[0]),
    .tone_pilot     (tone_pilot[0]),
    .tx_iq          (tx_iq[1]),
    .tx_valid       (tx_valid[1])
  );

  otx_chain u_chain2 (
    .clk_sym        (clk_sym_root),
    .sync           (sync_distribute),
    .rst_sync       (rst_distribute),
    .strobe         (strobe),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[35:24]),
    .scan_out       (scan_out[35:24]),
    .cfg_modulation (cfg_modulation[1]),
    .cfg_prefix     (cfg_prefix[1]),
    .cfg_window     (cfg_window[1]),
    .tone_lab0      (tone_lab0[1]),
    .tone_lab1      (tone_lab1[1]),
    .tone_coef      (tone_coef[2]),
    .tone_valid     (tone_valid[1]),
    .tone_first     (tone_first[1]),
    .tone_packet    (tone_packet[1]),
    .tone_pilot     (tone_pilot[1]),
    .tx_iq          (tx_iq[2]),
    .tx_valid       (tx_valid[2])
  );

  otx_chain u_chain3 (
    .clk_sym        (clk_sym_root),
    .sync           (sync_distribute),
    .rst_sync       (rst_distribute),
    .strobe         (strobe),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[47:36]),
    .scan_out       (scan_out[47:36]),
    .cfg_modulation (cfg_modulation[1]),
    .cfg_prefix     (cfg_prefix[1]),
    .cfg_window     (cfg_window[1]),
    .tone_lab0      (tone_lab0[1]),
    .tone_lab1      (tone_lab1[1]),
    .tone_coef      (tone_coef[3]),
    .tone_valid     (tone_valid[1]),
    .tone_first     (tone_first[1]),
    .tone_packet    (tone_packet[1]),
    .tone_pilot     (tone_pilot[1]),
    .tx_iq          (tx_iq[3]),
    .tx_valid       (tx_valid[3])
  );

  assign tx0_iq    = tx_iq[0];
  assign tx1_iq    = tx_iq[1];
  assign tx2_iq    = tx_iq[2];
  assign tx3_iq    = tx_iq[3];
  assign tx0_valid = tx_valid[0];
  assign tx1_valid = tx_valid[1];
  assign tx2_valid = tx_valid[2];
  assign tx3_valid = tx_valid[3];

endmodule
