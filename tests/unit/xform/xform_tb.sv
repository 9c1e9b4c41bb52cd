// ============================================================================
// xform_tb.sv    Transform unit testbench against reference vectors
// ============================================================================

module xform_tb;

  parameter int W = 12;

  localparam int    SYMBOLS_MAX = 64;
  localparam int    ROWS_MAX    = 128 * SYMBOLS_MAX;
  localparam real   PERIOD      = 0.909;
  localparam real   TOLERANCE   = 2.0;
  localparam real   PI          = 3.14159265358979323846;

  // ==========================================================================
  // Clock and unit
  // ==========================================================================

  logic           clk;
  logic           reset;
  logic           start;
  logic [8*W-1:0] in_data;
  logic           out_first;
  logic           out_valid;
  logic [8*W-1:0] out_data;

  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2.0) clk = ~clk;
  end

  otx_xform #(.W(W)) dut (
    .clk       (clk),
    .reset     (reset),
    .start     (start),
    .in_data   (in_data),
    .out_first (out_first),
    .out_valid (out_valid),
    .out_data  (out_data)
  );

  // ==========================================================================
  // Vectors
  // ==========================================================================

  logic [8*W-1:0] input_rows    [ROWS_MAX];
  logic [8*W-1:0] expected_rows [ROWS_MAX];
  logic [15:0]    gaps          [SYMBOLS_MAX];
  logic [15:0]    tones         [3*SYMBOLS_MAX];
  int             symbols;
  string          vectors;

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      $fatal(1, "no +vectors=DIR");
    end
    // the gap list ends at the first ffff
    foreach (gaps[index]) begin
      gaps[index] = 16'hffff;
    end
    $readmemh({vectors, "/input.hex"}, input_rows);
    $readmemh({vectors, "/expected.hex"}, expected_rows);
    $readmemh({vectors, "/gaps.hex"}, gaps);
    $readmemh({vectors, "/tones.hex"}, tones);
    symbols = 0;
    while (symbols < SYMBOLS_MAX && gaps[symbols] != 16'hffff) begin
      symbols++;
    end
    if (symbols < 4) begin
      $fatal(1, "too few symbols in %s", vectors);
    end
  end

  // ==========================================================================
  // Bookkeeping shared by driver and checker
  // ==========================================================================

  int cycle;
  int started_symbol [$];
  int started_cycle  [$];
  int errors;
  int checked_rows;
  int checked_symbols;
  int tone_rows;
  int aborted;
  int started;
  int lost;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  initial begin
    cycle           = 0;
    errors          = 0;
    checked_rows    = 0;
    checked_symbols = 0;
    tone_rows       = 0;
    aborted         = 0;
    started         = 0;
    lost            = 0;
  end

  // ==========================================================================
  // Driver
  // ==========================================================================

  // Inputs change a little after the rising edge. Idle cycles carry unknown
  // data, which must never reach a valid output.
  task automatic drive_idle(int count);
    repeat (count) begin
      @(posedge clk);
      #(PERIOD / 5.0);
      start   = 1'b0;
      in_data = 'x;
    end
  endtask

  task automatic drive_symbol(int symbol, int stop_after);
    for (int a = 0; a < 128; a++) begin
      @(posedge clk);
      #(PERIOD / 5.0);
      if (a == stop_after) begin
        return;
      end
      start   = (a == 0);
      in_data = input_rows[128 * symbol + a];
      if (a == 0) begin
        started_symbol.push_back(symbol);
        started_cycle.push_back(cycle);
        started++;
      end
    end
  endtask

  int resume;

  initial begin
    reset   = 1'b1;
    start   = 1'b0;
    in_data = 'x;
    #(PERIOD / 5.0);
    drive_idle(6);
    reset = 1'b0;
    drive_idle(3);

    // Symbols run with their gaps. Half way through, a symbol is cut by a
    // reset in its first half while earlier ones still drain, and then the
    // sequence goes on from that symbol.
    resume = symbols / 2;
    for (int symbol = 0; symbol < symbols; symbol++) begin
      if (symbol == resume && aborted == 0) begin
        drive_symbol(symbol, 40);
        start   = 1'b0;
        reset   = 1'b1;
        aborted = 1;
        drive_idle(3);
        reset = 1'b0;
        drive_idle(20);
      end
      drive_symbol(symbol, 128);
      drive_idle((symbol == resume - 1) ? 0 : gaps[symbol]);
    end
    drive_idle(dut.LATENCY + 10);

    if (checked_symbols != started - lost || lost < 2) begin
      $error("%0d symbols came out, %0d started, %0d lost in the reset", checked_symbols, started, lost);
      errors++;
    end
    if (tone_rows != 3 * 128) begin
      $error("tone check covered %0d rows", tone_rows);
      errors++;
    end
    $display("FIGURE xform_latency %0d", dut.LATENCY);
    $display("checked %0d symbols, %0d rows at W = %0d, %0d lost in the reset, %0d errors",
             checked_symbols, checked_rows, W, lost, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    #(PERIOD * 200.0 * (SYMBOLS_MAX + 4) * 2.0);
    $error("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  // ==========================================================================
  // Checker, just before each rising edge
  // ==========================================================================

  function automatic int bitrev7(int value);
    bitrev7 = 0;
    for (int position = 0; position < 7; position++) begin
      bitrev7 |= ((value >> position) & 1) << (6 - position);
    end
  endfunction

  function automatic int field(logic [8*W-1:0] row, int index);
    logic signed [W-1:0] value;
    value = row[index*W +: W];
    field = value;
  endfunction

  // single tone: x[n] = u[m] exp(j 2 pi (m - 256) n / 512) / 32
  task automatic check_tone(int symbol, int t, logic [8*W-1:0] row);
    int  m;
    real tone_re;
    real tone_im;
    real angle;
    real ideal_re;
    real ideal_im;
    int  n;
    m       = tones[3 * symbol];
    tone_re = $signed(tones[3 * symbol + 1]);
    tone_im = $signed(tones[3 * symbol + 2]);
    for (int q = 0; q < 4; q++) begin
      n        = bitrev7(t) + 128 * q;
      angle    = 2.0 * PI * (m - 256) * n / 512.0;
      ideal_re = (tone_re * $cos(angle) - tone_im * $sin(angle)) / 32.0;
      ideal_im = (tone_re * $sin(angle) + tone_im * $cos(angle)) / 32.0;
      if (ideal_re - field(row, 2 * q) > TOLERANCE || field(row, 2 * q) - ideal_re > TOLERANCE ||
          ideal_im - field(row, 2 * q + 1) > TOLERANCE || field(row, 2 * q + 1) - ideal_im > TOLERANCE) begin
        $error("tone %0d, n = %0d: got (%0d, %0d), ideal (%0.2f, %0.2f)", m, n,
               field(row, 2 * q), field(row, 2 * q + 1), ideal_re, ideal_im);
        errors++;
      end
    end
    tone_rows++;
  endtask

  int current_symbol;
  int current_row;

  initial begin
    current_symbol = -1;
    current_row    = 0;
  end

  always @(negedge clk) begin
    if (reset) begin
      // everything in flight is lost
      lost += started_symbol.size() + (current_symbol >= 0 ? 1 : 0);
      started_symbol.delete();
      started_cycle.delete();
      current_symbol = -1;
    end else begin
      if ($isunknown({out_first, out_valid})) begin
        $error("cycle %0d: unknown control output", cycle);
        errors++;
      end

      if (out_first) begin
        if (started_symbol.size() == 0) begin
          $error("cycle %0d: out_first with no symbol started", cycle);
          errors++;
        end else begin
          if (current_symbol >= 0) begin
            $error("cycle %0d: out_first after %0d rows of symbol %0d", cycle, current_row, current_symbol);
            errors++;
          end
          if (cycle - started_cycle[0] != dut.LATENCY) begin
            $error("cycle %0d: latency %0d, expected %0d", cycle, cycle - started_cycle[0], dut.LATENCY);
            errors++;
          end
          current_symbol = started_symbol.pop_front();
          void'(started_cycle.pop_front());
          current_row = 0;
        end
      end

      if (out_valid && current_symbol < 0) begin
        $error("cycle %0d: out_valid outside a symbol", cycle);
        errors++;
      end else if (!out_valid && current_symbol >= 0) begin
        $error("cycle %0d: out_valid fell after %0d rows", cycle, current_row);
        errors++;
        current_symbol = -1;
      end else if (out_valid) begin
        if (out_data !== expected_rows[128 * current_symbol + current_row]) begin
          $error("symbol %0d row %0d: got %h, expected %h", current_symbol, current_row, out_data,
                 expected_rows[128 * current_symbol + current_row]);
          errors++;
        end
        if (tones[3 * current_symbol] != 16'hffff) begin
          check_tone(current_symbol, current_row, out_data);
        end
        checked_rows++;
        current_row++;
        if (current_row == 128) begin
          checked_symbols++;
          current_symbol = -1;
        end
      end
    end
  end

endmodule
