// ============================================================================
// otx_reset_sync.sv    Reset synchronizer, asynchronous assert
// ============================================================================

module otx_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_mode,
  output logic reset
);

  logic [1:0] stage_n;

  // the only flops with an asynchronous clear
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage_n <= 2'b00;
    end else begin
      stage_n <= {stage_n[0], 1'b1};
    end
  end

  // shift mode holds the reset inactive
  assign reset = !stage_n[1] && !scan_mode;

endmodule
