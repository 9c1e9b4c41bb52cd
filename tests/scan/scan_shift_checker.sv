// ============================================================================
// scan_shift_checker.sv    Shift driver and checker for scan chains
// ============================================================================

module scan_shift_checker #(
  parameter int    CHAINS     = 12,
  parameter int    MAX_LENGTH = 4096,
  parameter int    EXTRA      = 64,
  parameter string LEVEL      = "otx_chain"
) (
  output logic              clk_scan,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam int  MAX_CYCLES = MAX_LENGTH + EXTRA;
  localparam real PERIOD_NS  = 10.0;

  int   lengths [CHAINS];
  logic stimulus [CHAINS][MAX_CYCLES];
  logic response [CHAINS][MAX_CYCLES];

  // ==========================================================================
  // Expected chain lengths
  // ==========================================================================

  // One length a line, in hex, for scan port 0 upwards.
  function automatic void read_lengths();
    string path;
    int    handle;
    int    value;
    if (!$value$plusargs("lengths=%s", path)) begin
      $fatal(1, "scan shift: no +lengths=FILE");
    end
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $fatal(1, "scan shift: cannot read %s", path);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($fscanf(handle, "%h", value) != 1) begin
        $fatal(1, "scan shift: %s has fewer than %0d lengths", path, CHAINS);
      end
      if (value < 1 || value > MAX_LENGTH) begin
        $fatal(1, "scan shift: length %0d of port %0d out of range", value, chain);
      end
      lengths[chain] = value;
    end
    $fclose(handle);
  endfunction

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // Each port gets a different xorshift sequence, so that a chain joined to
  // the wrong port shows as a mismatch too.
  function automatic void make_stimulus();
    logic [31:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9E37_79B9 ^ (32'(chain + 1) * 32'h0101_0101);
      for (int cycle = 0; cycle < MAX_CYCLES; cycle++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        stimulus[chain][cycle] = state[0];
      end
    end
  endfunction

  // ==========================================================================
  // Check
  // ==========================================================================

  // Every stage is a scan flop with only QN, so a bit leaves a chain of
  // length L inverted when L is odd.
  function automatic bit fits(int chain, int lag, int cycles, logic invert);
    for (int cycle = 0; cycle + lag < cycles; cycle++) begin
      if (response[chain][cycle + lag] !== (stimulus[chain][cycle] ^ invert)) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // the lag and polarity that fit, for the report of a failing chain
  function automatic string measure(int chain, int cycles);
    for (int lag = 1; lag < cycles - 16; lag++) begin
      if (fits(chain, lag, cycles, 1'b0)) begin
        return $sformatf("data arrives after %0d shifts, not inverted", lag);
      end
      if (fits(chain, lag, cycles, 1'b1)) begin
        return $sformatf("data arrives after %0d shifts, inverted", lag);
      end
    end
    return "no shift length fits the data";
  endfunction

  // ==========================================================================
  // Shift
  // ==========================================================================

  initial begin
    int cycles;
    int longest;
    int failures;
    int unknown;

    clk_scan = 1'b0;
    scan_in  = '0;
    read_lengths();
    make_stimulus();

    longest = 0;
    foreach (lengths[chain]) begin
      longest = (lengths[chain] > longest) ? lengths[chain] : longest;
    end
    cycles = longest + EXTRA;

    // Inputs change a quarter period after the falling edge, and outputs
    // are sampled just before the rising edge.
    #(PERIOD_NS);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(PERIOD_NS / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = stimulus[chain][cycle];
      end
      #(PERIOD_NS / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        response[chain][cycle] = scan_out[chain];
      end
      clk_scan = 1'b1;
      #(PERIOD_NS / 2);
      clk_scan = 1'b0;
    end

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic invert;
      invert = 1'(lengths[chain] % 2);
      if (fits(chain, lengths[chain], cycles, invert)) begin
        $display("scan port %0d: length %0d, %0d bits checked", chain, lengths[chain],
                 cycles - lengths[chain]);
      end else begin
        unknown = 0;
        for (int cycle = lengths[chain]; cycle < cycles; cycle++) begin
          unknown += (response[chain][cycle] === 1'bx || response[chain][cycle] === 1'bz) ? 1 : 0;
        end
        $display("scan port %0d: length %0d expected, %0d unknown bits, %s", chain, lengths[chain],
                 unknown, measure(chain, cycles));
        failures++;
      end
    end

    if (failures == 0) begin
      $display("PASS scan_shift %s: %0d chains, each at its recorded length, %0d shift cycles",
               LEVEL, CHAINS, cycles);
    end else begin
      $display("FAIL scan_shift %s: %0d of %0d chains", LEVEL, failures, CHAINS);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
