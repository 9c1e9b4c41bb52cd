// ============================================================================
// top_scan_tb.sv    Scan shift of the top netlist with its chains
// ============================================================================

module top_scan_tb;

  logic        clk_scan;
  logic [55:0] scan_in;
  logic [55:0] scan_out;

  // Functional clocks stay low, so only the scan muxes can move a register.
  flinders_otx dut (
    .clk_sym      (1'b0),
    .clk_fabric   (1'b0),
    .clk_scan     (clk_scan),
    .sync         (1'b0),
    .rst_n        (1'b1),
    .rst_fabric_n (1'b1),
    .scan_mode    (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .cb_data      (256'd0),
    .cb_valid     (1'b0),
    .cb_last      (1'b0),
    .cb_end       (1'b0),
    .cb_ready     (),
    .cb_phase     (),
    .hsel         (1'b0),
    .haddr        (16'd0),
    .htrans       (2'd0),
    .hwrite       (1'b0),
    .hsize        (3'd2),
    .hburst       (3'd0),
    .hprot        (4'd0),
    .hwdata       (32'd0),
    .hready       (1'b1),
    .hrdata       (),
    .hreadyout    (),
    .hresp        (),
    .tx0_iq       (),
    .tx0_valid    (),
    .tx1_iq       (),
    .tx1_valid    (),
    .tx2_iq       (),
    .tx2_valid    (),
    .tx3_iq       (),
    .tx3_valid    (),
    .tx_phase     ()
  );

  scan_shift_checker #(
    .CHAINS (56),
    .LEVEL  ("flinders_otx")
  ) u_checker (
    .clk_scan (clk_scan),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
