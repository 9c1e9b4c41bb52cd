// ============================================================================
// otx_clock_gate.sv    Integrated clock gate, open in scan shift
// ============================================================================

module otx_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // kit cell, so that synthesis keeps it and the timer checks its enable
  ICGx2_ASAP7_75t_R u_gate (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
