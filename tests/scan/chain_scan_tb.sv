// ============================================================================
// chain_scan_tb.sv    Scan shift of the chain partition netlist
// ============================================================================

module chain_scan_tb;

  logic        clk_scan;
  logic [11:0] scan_in;
  logic [11:0] scan_out;

  // In shift mode the top passes clk_scan to the chain's clk_sym pin.
  otx_chain dut (
    .clk_sym        (clk_scan),
    .sync           (1'b0),
    .rst_sync       (1'b0),
    .strobe         (1'b0),
    .scan_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .cfg_modulation (2'd0),
    .cfg_prefix     (2'd0),
    .cfg_window     (2'd0),
    .tone_lab0      (64'd0),
    .tone_lab1      (64'd0),
    .tone_coef      (128'd0),
    .tone_valid     (1'b0),
    .tone_first     (1'b0),
    .tone_packet    (1'b0),
    .tone_pilot     (1'b0),
    .tx_iq          (),
    .tx_valid       ()
  );

  scan_shift_checker #(
    .CHAINS (12),
    .LEVEL  ("otx_chain")
  ) u_checker (
    .clk_scan (clk_scan),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
