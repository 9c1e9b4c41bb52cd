// ============================================================================
// otx_clock_phase.sv    Sym-domain copy of a divider's phase
// ============================================================================

module otx_clock_phase #(
  parameter int RATIO      = 2,
  parameter int SYNC_DELAY = 1
) (
  input  logic clk_sym,
  input  logic sync_pulse,
  output logic rise_now
);

  localparam int WIDTH  = $clog2(RATIO);
  localparam int TARGET = (SYNC_DELAY + 1) % RATIO;

  logic [WIDTH-1:0] phase_ref;
  logic [WIDTH-1:0] phase_ref_next;
  logic [WIDTH-1:0] count;
  logic [WIDTH-1:0] count_step;
  logic [WIDTH-1:0] count_next;

  // same count as otx_clock_divider, fed by the same sync
  assign phase_ref_next = sync_pulse ? WIDTH'(TARGET) : phase_ref + 1'b1;
  assign count_step     = count + 1'b1;

  always_comb begin
    if (count_step != phase_ref_next) begin
      count_next = count;
    end else begin
      count_next = phase_ref_next;
    end
  end

  always_ff @(posedge clk_sym) begin
    phase_ref <= phase_ref_next;
    count     <= count_next;
  end

  // the coming sym edge is a rising edge of the divided clock
  assign rise_now = (count_next < WIDTH'(RATIO / 2)) && !(count < WIDTH'(RATIO / 2));

endmodule
