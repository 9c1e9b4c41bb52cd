// ============================================================================
// otx_clock_divider.sv    Sym-clocked divider, phase set by sync
// ============================================================================

module otx_clock_divider #(
  parameter int RATIO      = 2,
  parameter int SYNC_DELAY = 1
) (
  input  logic clk_sym,
  input  logic sync_pulse,
  output logic clk_div
);

  localparam int WIDTH  = $clog2(RATIO);
  localparam int TARGET = (SYNC_DELAY + 1) % RATIO;

  logic [WIDTH-1:0] phase_ref;
  logic [WIDTH-1:0] phase_ref_next;
  logic [WIDTH-1:0] count;
  logic [WIDTH-1:0] count_step;
  logic [WIDTH-1:0] count_next;

  // reference phase, counted from the sync
  assign phase_ref_next = sync_pulse ? WIDTH'(TARGET) : phase_ref + 1'b1;

  always_ff @(posedge clk_sym) begin
    phase_ref <= phase_ref_next;
  end

  // output count follows the reference by pausing only
  // A misaligned count holds its value, so the current output level is
  // stretched and no pulse is ever shorter than nominal. The else branch
  // also resolves an unknown start state in four-state simulation.
  assign count_step = count + 1'b1;

  always_comb begin
    if (count_step != phase_ref_next) begin
      count_next = count;
    end else begin
      count_next = phase_ref_next;
    end
  end

  always_ff @(posedge clk_sym) begin
    count <= count_next;
  end

  // registered clock output, high for the first half of the count
  always_ff @(posedge clk_sym) begin
    clk_div <= (count_next < WIDTH'(RATIO / 2));
  end

endmodule
