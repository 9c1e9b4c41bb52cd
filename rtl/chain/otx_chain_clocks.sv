// ============================================================================
// otx_chain_clocks.sv    Chain half divider, sync and reset capture
// ============================================================================

module otx_chain_clocks (
  input  logic clk_sym,
  input  logic sync,
  input  logic rst_sync,
  input  logic scan_mode,
  output logic clk_half,
  output logic reset_sym,
  output logic reset_half,
  output logic half_first
);

  logic sync_capture;
  logic clk_half_divided;
  logic reset_launch;

  // sync capture and divider
  always_ff @(posedge clk_sym) begin
    sync_capture <= sync;
  end

  otx_clock_divider #(
    .RATIO      (2),
    .SYNC_DELAY (2)
  ) u_half_divider (
    .clk_sym    (clk_sym),
    .sync_pulse (sync_capture),
    .clk_div    (clk_half_divided)
  );

  // In shift mode the clk_sym pin already carries the scan clock.
  otx_clock_mux u_half_mux (
    .clk_func    (clk_half_divided),
    .clk_scan    (clk_sym),
    .select_scan (scan_mode),
    .clk_out     (clk_half)
  );

  // sym copy of the half phase
  // half_first is high in the first sym cycle of every half cycle. It follows
  // the divider's own reference count, which the same sync_capture loads.
  // Sym registers that feed half registers update only while it is high, so
  // they change on sym edges that are not half edges.
  always_ff @(posedge clk_sym) begin
    if (sync_capture) begin
      half_first <= 1'b0;
    end else begin
      half_first <= !half_first;
    end
  end

  // reset, sym domain
  always_ff @(posedge clk_sym) begin
    reset_sym <= rst_sync;
  end

  // reset, half domain
  always_ff @(posedge clk_sym) begin
    if (half_first) begin
      reset_launch <= rst_sync;
    end
  end

  always_ff @(posedge clk_half) begin
    reset_half <= reset_launch;
  end

endmodule
