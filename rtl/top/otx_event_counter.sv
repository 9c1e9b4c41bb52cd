// ============================================================================
// otx_event_counter.sv    16-bit saturating event counter, write clears
// ============================================================================

module otx_event_counter (
  input  logic        clk,
  input  logic        reset,
  input  logic        clear,
  input  logic        event_in,
  output logic [15:0] count
);

  // an event on the clearing edge is kept
  always_ff @(posedge clk) begin
    if (reset) begin
      count <= 16'h0;
    end else if (clear) begin
      count <= {15'h0, event_in};
    end else if (event_in && count != 16'hFFFF) begin
      count <= count + 1'b1;
    end
  end

endmodule
