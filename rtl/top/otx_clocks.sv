// ============================================================================
// otx_clocks.sv    Top clocks, sync, strobe and reset distribution
// ============================================================================

module otx_clocks (
  input  logic clk_sym,
  input  logic clk_fabric,
  input  logic clk_scan,
  input  logic scan_mode,
  input  logic sync,
  input  logic rst_n,
  input  logic rst_fabric_n,
  input  logic packet_active,
  input  logic strobe_request,
  output logic clk_sym_root,
  output logic clk_fabric_root,
  output logic clk_half,
  output logic clk_quarter,
  output logic sync_distribute,
  output logic rst_distribute,
  output logic strobe,
  output logic reset_sym,
  output logic reset_half,
  output logic reset_quarter,
  output logic reset_fabric,
  output logic reset_pin,
  output logic reset_pin_half,
  output logic half_rise_now,
  output logic quarter_rise_now,
  output logic phase_set,
  output logic sync_ignored_toggle,
  output logic cb_phase,
  output logic tx_phase
);

  // ==========================================================================
  // Clock roots and dividers
  // ==========================================================================

  logic half_divided;
  logic quarter_divided;

  otx_clock_mux u_sym_mux (
    .clk_func    (clk_sym),
    .clk_scan    (clk_scan),
    .select_scan (scan_mode),
    .clk_out     (clk_sym_root)
  );

  otx_clock_mux u_fabric_mux (
    .clk_func    (clk_fabric),
    .clk_scan    (clk_scan),
    .select_scan (scan_mode),
    .clk_out     (clk_fabric_root)
  );

  otx_clock_divider #(
    .RATIO      (2),
    .SYNC_DELAY (1)
  ) u_half_divider (
    .clk_sym    (clk_sym_root),
    .sync_pulse (sync_distribute),
    .clk_div    (half_divided)
  );

  otx_clock_mux u_half_mux (
    .clk_func    (half_divided),
    .clk_scan    (clk_scan),
    .select_scan (scan_mode),
    .clk_out     (clk_half)
  );

  otx_clock_divider #(
    .RATIO      (4),
    .SYNC_DELAY (1)
  ) u_quarter_divider (
    .clk_sym    (clk_sym_root),
    .sync_pulse (sync_distribute),
    .clk_div    (quarter_divided)
  );

  otx_clock_mux u_quarter_mux (
    .clk_func    (quarter_divided),
    .clk_scan    (clk_scan),
    .select_scan (scan_mode),
    .clk_out     (clk_quarter)
  );

  // Sym logic that feeds half or quarter registers changes only on sym edges
  // that are not rising edges of the capturing clock. These copies follow the
  // dividers' own counts, stretches included.
  otx_clock_phase #(
    .RATIO      (2),
    .SYNC_DELAY (1)
  ) u_half_phase (
    .clk_sym    (clk_sym_root),
    .sync_pulse (sync_distribute),
    .rise_now   (half_rise_now)
  );

  otx_clock_phase #(
    .RATIO      (4),
    .SYNC_DELAY (1)
  ) u_quarter_phase (
    .clk_sym    (clk_sym_root),
    .sync_pulse (sync_distribute),
    .rise_now   (quarter_rise_now)
  );

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic       reset_request;
  logic [3:0] reset_stretch;
  logic       reset_divided;
  logic       reset_pin_divided;

  otx_reset_sync u_reset_sync (
    .clk       (clk_sym_root),
    .reset_n   (rst_n),
    .scan_mode (scan_mode),
    .reset     (reset_request)
  );

  otx_reset_sync u_fabric_reset_sync (
    .clk       (clk_fabric_root),
    .reset_n   (rst_fabric_n),
    .scan_mode (scan_mode),
    .reset     (reset_fabric)
  );

  // stretch to at least 8 sym cycles
  always_ff @(posedge clk_sym_root) begin
    if (reset_request) begin
      reset_stretch <= 4'd8;
    end else if (reset_stretch != 4'd0) begin
      reset_stretch <= reset_stretch - 1'b1;
    end
  end

  // distribution register, one sym cycle to every chain
  always_ff @(posedge clk_sym_root) begin
    rst_distribute <= reset_request || (reset_stretch != 4'd0);
  end

  // own sym domain
  always_ff @(posedge clk_sym_root) begin
    reset_sym <= rst_distribute;
  end

  // half and quarter domains, launched between their edges
  always_ff @(posedge clk_sym_root) begin
    if (!half_rise_now && !quarter_rise_now) begin
      reset_divided <= rst_distribute;
    end
  end

  always_ff @(posedge clk_half) begin
    reset_half <= reset_divided;
  end

  always_ff @(posedge clk_quarter) begin
    reset_quarter <= reset_divided;
  end

  // Reset pin state without the stretch. The register block refuses
  // accesses while it is set, and holds them through the stretch after it.
  assign reset_pin = reset_request;

  always_ff @(posedge clk_sym_root) begin
    if (!half_rise_now) begin
      reset_pin_divided <= reset_request;
    end
  end

  always_ff @(posedge clk_half) begin
    reset_pin_half <= reset_pin_divided;
  end

  // ==========================================================================
  // Sync capture and distribution
  // ==========================================================================

  logic sync_capture;
  logic sync_ignored;
  logic sync_ignored_pending;
  logic phase_seen;

  // A sync during reset is always honoured, because no packet survives the
  // reset. This also lets the start-up sync through before the divided
  // domains have a defined packet state.
  always_ff @(posedge clk_sym_root) begin
    sync_capture    <= sync;
    sync_distribute <= sync_capture && !(packet_active && !reset_sym);
    sync_ignored    <= sync_capture && packet_active && !reset_sym;
  end

  // ignored syncs as a toggle towards the half-domain counter
  always_ff @(posedge clk_sym_root) begin
    if (reset_sym) begin
      sync_ignored_pending <= 1'b0;
      sync_ignored_toggle  <= 1'b0;
    end else if (!half_rise_now) begin
      sync_ignored_pending <= 1'b0;
      sync_ignored_toggle  <= sync_ignored_toggle ^ (sync_ignored_pending || sync_ignored);
    end else begin
      sync_ignored_pending <= sync_ignored_pending || sync_ignored;
    end
  end

  // Phase-set flag, deliberately without reset: rst_n must not clear it.
  always_ff @(posedge clk_sym_root) begin
    if (sync_distribute) begin
      phase_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk_sym_root) begin
    if (!half_rise_now) begin
      phase_set <= phase_seen;
    end
  end

  // ==========================================================================
  // Symbol strobe
  // ==========================================================================

  // Launched on the quarter rising edge that ends the request, so it reaches
  // every chain pin in exactly one sym cycle. Never add a stage here.
  always_ff @(posedge clk_sym_root) begin
    strobe <= strobe_request && quarter_rise_now;
  end

  // ==========================================================================
  // Phase outputs
  // ==========================================================================

  always_ff @(posedge clk_quarter) begin
    if (reset_quarter) begin
      cb_phase <= 1'b0;
    end else begin
      cb_phase <= !cb_phase;
    end
  end

  always_ff @(posedge clk_half) begin
    if (reset_half) begin
      tx_phase <= 1'b0;
    end else begin
      tx_phase <= !tx_phase;
    end
  end

endmodule
