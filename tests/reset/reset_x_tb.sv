// ============================================================================
// reset_x_tb.sv    Control outputs known after reset from unknown
// ============================================================================

module reset_x_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime SYM_PERIOD      = 0.909;
  localparam realtime FABRIC_PERIOD   = 5.0;
  localparam realtime DRIVE_DELAY     = 0.2;
  localparam realtime SAMPLE_AHEAD    = 0.05;

  // Before the first sync the dividers, and so every half and quarter
  // register, are unknown. The reset response of 12 sym cycles therefore
  // counts from the end of the divider settling time, 8 sym cycles after the
  // sync edge.
  localparam int      SYNC_CYCLE      = 20;
  localparam int      DIVIDER_SETTLE  = 8;
  localparam int      RESET_RESPONSE  = 12;
  localparam int      FABRIC_RESPONSE = 3;
  localparam int      FABRIC_RELEASE  = 12;
  localparam int      CORE_RELEASE    = 80;
  localparam int      RUN_CYCLES      = 400;
  localparam int      ERROR_LIMIT     = 10;

  localparam logic [15:0] ADDR_ID       = 16'h0000;
  localparam logic [15:0] ADDR_SETTINGS = 16'h0004;
  localparam logic [31:0] ID_VALUE      = 32'h4F54_5801;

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
  logic [2:0]   hburst;
  logic [3:0]   hprot;
  logic [31:0]  hwdata;
  logic         hready;
  logic [31:0]  hrdata;
  logic         hreadyout;
  logic         hresp;
  logic [159:0] tx_iq [4];
  logic [3:0]   tx_valid;
  logic         tx_phase;

  flinders_otx dut (
    .clk_sym      (clk_sym),
    .clk_fabric   (clk_fabric),
    .clk_scan     (1'b0),
    .sync         (sync),
    .rst_n        (rst_n),
    .rst_fabric_n (rst_fabric_n),
    .scan_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (56'd0),
    .scan_out     (),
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
    .tx0_iq       (tx_iq[0]),
    .tx0_valid    (tx_valid[0]),
    .tx1_iq       (tx_iq[1]),
    .tx1_valid    (tx_valid[1]),
    .tx2_iq       (tx_iq[2]),
    .tx2_valid    (tx_valid[2]),
    .tx3_iq       (tx_iq[3]),
    .tx3_valid    (tx_valid[3]),
    .tx_phase     (tx_phase)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    clk_sym = 1'b0;
    forever begin
      #(SYM_PERIOD / 2) clk_sym = !clk_sym;
    end
  end

  initial begin
    clk_fabric = 1'b0;
    forever begin
      #(FABRIC_PERIOD / 2) clk_fabric = !clk_fabric;
    end
  end

  // Single bus master and slave: the bus ready is the slave's own. An
  // unknown hreadyout is reported below and taken as ready here, so that it
  // does not feed back into the slave.
  assign hready = (hreadyout === 1'b0) ? 1'b0 : 1'b1;

  // ==========================================================================
  // Checks
  // ==========================================================================

  int  errors;
  bit  core_checked;
  bit  fabric_checked;
  bit  core_in_reset;
  bit  fabric_in_reset;

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $display("%0.1f ns: %s", $realtime, message);
    end
  endfunction

  // sym-side outputs, sampled just before every sym edge
  always begin
    @(posedge clk_sym);
    #(SYM_PERIOD - SAMPLE_AHEAD);
    if (core_checked) begin
      if ($isunknown(cb_ready)) fail("cb_ready unknown");
      if ($isunknown(cb_phase)) fail("cb_phase unknown");
      if ($isunknown(tx_phase)) fail("tx_phase unknown");
      for (int chain = 0; chain < 4; chain++) begin
        if ($isunknown(tx_valid[chain])) begin
          fail($sformatf("tx%0d_valid unknown", chain));
        end else if (!tx_valid[chain] && tx_iq[chain] !== '0) begin
          fail($sformatf("tx%0d_iq %h while tx%0d_valid is 0", chain, tx_iq[chain], chain));
        end
      end
      if (core_in_reset) begin
        if (cb_ready !== 1'b0) fail("cb_ready not 0 in reset");
        if (tx_valid !== 4'b0000) fail("tx_valid not 0 in reset");
        if (cb_phase !== 1'b0) fail("cb_phase not 0 in reset");
        if (tx_phase !== 1'b0) fail("tx_phase not 0 in reset");
      end
    end
  end

  // fabric-side outputs, sampled just before every fabric edge
  always begin
    @(posedge clk_fabric);
    #(FABRIC_PERIOD - SAMPLE_AHEAD);
    if (fabric_checked) begin
      if ($isunknown(hreadyout)) fail("hreadyout unknown");
      if ($isunknown(hresp)) fail("hresp unknown");
      if (fabric_in_reset) begin
        if (hreadyout !== 1'b1) fail("hreadyout not 1 in fabric reset");
        if (hresp !== 1'b0) fail("hresp not OKAY in fabric reset");
        if (hrdata !== '0) fail("hrdata not 0 in fabric reset");
      end
    end
  end

  // ==========================================================================
  // AHB read
  // ==========================================================================

  // Signals change DRIVE_DELAY after a fabric edge and are judged just
  // before the next one.
  task automatic ahb_read(logic [15:0] address, logic [31:0] expected);
    int waits;

    @(posedge clk_fabric);
    #(DRIVE_DELAY);
    hsel   = 1'b1;
    htrans = 2'b10;
    haddr  = address;
    hwrite = 1'b0;
    hsize  = 3'd2;
    hburst = 3'd0;
    hprot  = 4'd0;

    // address phase, until the bus is ready
    waits = 0;
    forever begin
      #(FABRIC_PERIOD - DRIVE_DELAY - SAMPLE_AHEAD);
      if (hready === 1'b1) begin
        break;
      end
      waits++;
      if (waits > 200) begin
        fail($sformatf("read of 0x%04h never left its address phase", address));
        return;
      end
      @(posedge clk_fabric);
      #(DRIVE_DELAY);
    end

    // data phase, the next address phase idle
    @(posedge clk_fabric);
    #(DRIVE_DELAY);
    hsel   = 1'b0;
    htrans = 2'b00;
    haddr  = 'x;
    hwrite = 1'bx;
    hsize  = 'x;
    hburst = 'x;
    hprot  = 'x;
    waits  = 0;
    forever begin
      #(FABRIC_PERIOD - DRIVE_DELAY - SAMPLE_AHEAD);
      if (hreadyout === 1'b1) begin
        break;
      end
      waits++;
      if (waits > 200) begin
        fail($sformatf("no response to a read of 0x%04h", address));
        return;
      end
      @(posedge clk_fabric);
      #(DRIVE_DELAY);
    end
    if (hresp !== 1'b0 || hrdata !== expected) begin
      fail($sformatf("read of 0x%04h gave %h, response %b, expected %h OKAY", address, hrdata, hresp,
                     expected));
    end else begin
      $display("%0.1f ns: read of 0x%04h gave %h after %0d wait states", $realtime, address, hrdata,
               waits);
    end
    @(posedge clk_fabric);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // Data inputs stay unknown while their valid or select is low, as they may
  // on a real bus.
  initial begin
    errors          = 0;
    core_checked    = 0;
    fabric_checked  = 0;
    core_in_reset   = 1;
    fabric_in_reset = 1;
    sync            = 1'b0;
    rst_n           = 1'b0;
    rst_fabric_n    = 1'b0;
    cb_valid        = 1'b0;
    cb_data         = 'x;
    cb_last         = 1'bx;
    cb_end          = 1'bx;
    hsel            = 1'b0;
    htrans          = 2'b00;
    haddr           = 'x;
    hwrite          = 1'bx;
    hsize           = 'x;
    hburst          = 'x;
    hprot           = 'x;
    hwdata          = 'x;

    // fabric reset acts through its own asynchronous synchronizer
    repeat (FABRIC_RESPONSE) @(posedge clk_fabric);
    fabric_checked = 1;

    // one sync while rst_n is low; its capture edge is e0
    repeat (SYNC_CYCLE) @(posedge clk_sym);
    #(DRIVE_DELAY);
    sync = 1'b1;
    @(posedge clk_sym);
    #(DRIVE_DELAY);
    sync = 1'b0;

    repeat (DIVIDER_SETTLE + RESET_RESPONSE - 1) @(posedge clk_sym);
    core_checked = 1;

    repeat (FABRIC_RELEASE) @(posedge clk_sym);
    @(posedge clk_fabric);
    #(DRIVE_DELAY);
    rst_fabric_n    = 1'b1;
    fabric_in_reset = 0;

    repeat (CORE_RELEASE) @(posedge clk_sym);
    #(DRIVE_DELAY);
    rst_n         = 1'b1;
    core_in_reset = 0;

    // registers of the fabric domain and of the half domain after release
    repeat (64) @(posedge clk_sym);
    ahb_read(ADDR_ID, ID_VALUE);
    ahb_read(ADDR_SETTINGS, 32'd0);

    repeat (RUN_CYCLES) @(posedge clk_sym);
    if (errors == 0) begin
      $display("PASS reset_x flinders_otx: control outputs known from %0d sym cycles after the sync",
               DIVIDER_SETTLE + RESET_RESPONSE);
    end else begin
      $display("FAIL reset_x flinders_otx: %0d errors", errors);
      $error("reset check failed");
    end
    $finish;
  end

  // watchdog
  initial begin
    #(20us);
    $display("FAIL reset_x flinders_otx: watchdog");
    $error("reset check timed out");
    $finish;
  end

endmodule
