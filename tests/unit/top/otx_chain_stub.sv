// ============================================================================
// otx_chain_stub.sv    Timing stand-in for the chain partition
// ============================================================================

// Same ports as the chain. It keeps the chain's clocking (own half divider
// fed from its sync capture register) and sends each symbol's P/8 + 64 beats
// from the first one at Es + 2 * latency sym edges, where Es is the strobe
// edge and the latency per prefix is the chain's measured one. Sample words
// carry the symbol count and beat number.
module otx_chain #(
  parameter int W = 12
) (
  input  logic         clk_sym,
  input  logic         sync,
  input  logic         rst_sync,
  input  logic         strobe,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out,
  input  logic [1:0]   cfg_modulation,
  input  logic [1:0]   cfg_prefix,
  input  logic [1:0]   cfg_window,
  input  logic [63:0]  tone_lab0,
  input  logic [63:0]  tone_lab1,
  input  logic [127:0] tone_coef,
  input  logic         tone_valid,
  input  logic         tone_first,
  input  logic         tone_packet,
  input  logic         tone_pilot,
  output logic [159:0] tx_iq,
  output logic         tx_valid
);

  logic sync_capture;
  logic strobe_capture;
  logic reset_sym;
  logic clk_half_divided;
  logic clk_half;
  logic reset_half;

  assign scan_out = '0;

  always_ff @(posedge clk_sym) begin
    sync_capture   <= sync;
    strobe_capture <= strobe;
    reset_sym      <= rst_sync;
  end

  otx_clock_divider #(
    .RATIO      (2),
    .SYNC_DELAY (2)
  ) u_half_divider (
    .clk_sym    (clk_sym),
    .sync_pulse (sync_capture),
    .clk_div    (clk_half_divided)
  );

  otx_clock_mux u_half_mux (
    .clk_func    (clk_half_divided),
    .clk_scan    (clk_sym),
    .select_scan (scan_mode),
    .clk_out     (clk_half)
  );

  always_ff @(posedge clk_half) begin
    reset_half <= reset_sym;
  end

  // emission schedule in half cycles, counted from the first tone word
  int  countdown [4];
  int  symbols;
  int  beat;
  int  beats;
  int  current;
  int  latency;

  assign latency = (cfg_prefix == 2'd0) ? 143 : 141;

  always_ff @(posedge clk_half) begin
    if (reset_half) begin
      for (int i = 0; i < 4; i++) begin
        countdown[i] <= -1;
      end
      symbols  <= 0;
      beat     <= 0;
      beats    <= 0;
      current  <= 0;
      tx_valid <= 1'b0;
      tx_iq    <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (countdown[i] > 0) begin
          countdown[i] <= countdown[i] - 1;
        end else if (countdown[i] == 0) begin
          countdown[i] <= -1;
        end
      end
      // tone_first is launched at Es + 2 and seen here at Es + 4
      if (tone_first) begin
        countdown[symbols % 4] <= latency - 3;
        symbols                <= symbols + 1;
      end
      tx_valid <= 1'b0;
      tx_iq    <= '0;
      if (beat < beats) begin
        tx_valid <= 1'b1;
        tx_iq    <= {128'h0, 16'(current), 16'(beat)};
        beat     <= beat + 1;
      end
      for (int i = 0; i < 4; i++) begin
        if (countdown[i] == 0) begin
          beats    <= (cfg_prefix == 2'd0 ? 6 : cfg_prefix == 2'd1 ? 12 : 24) + 64;
          beat     <= 1;
          current  <= i;
          tx_valid <= 1'b1;
          tx_iq    <= {128'h0, 16'(i), 16'h0};
        end
      end
    end
  end

endmodule
