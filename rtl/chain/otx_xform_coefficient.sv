// ============================================================================
// otx_xform_coefficient.sv    Registered twiddle coefficient lookup
// ============================================================================

module otx_xform_coefficient #(
  parameter int W      = 11,
  parameter int BLOCK  = 128,
  parameter int LANE   = 0,
  parameter int COPIES = 1
) (
  input  logic                     clk,
  input  logic [6:0]               index,
  output logic [COPIES-1:0][W+1:0] cosine,
  output logic [COPIES-1:0][W+1:0] sine
);

  import otx_xform_table_pkg::*;

  localparam int CW = W + 2;

  // BLOCK = 0 selects the lane twiddle of lane LANE
  function automatic int angle_of(input int t);
    int quarter;
    int local_index;
    int turn;
    if (BLOCK == 0) begin
      angle_of = LANE * bit_reverse7(t);
    end else begin
      quarter     = BLOCK / 4;
      local_index = t % BLOCK;
      case (local_index / quarter)
        0:       turn = 0;
        1:       turn = 2;
        2:       turn = 1;
        default: turn = 3;
      endcase
      angle_of = turn * (local_index % quarter) * (512 / BLOCK);
    end
  endfunction

  function automatic logic [127:0][2*CW-1:0] build_table();
    for (int t = 0; t < 128; t++) begin
      build_table[t][CW-1:0]    = CW'(twiddle_cosine(W, angle_of(t)));
      build_table[t][2*CW-1:CW] = CW'(twiddle_sine(W, angle_of(t)));
    end
  endfunction

  localparam logic [127:0][2*CW-1:0] TABLE = build_table();

  // One copy for each lane that reads it, to keep the fan-out off the
  // multiplier's path. Synthesis must keep equal registers apart, or the
  // copies are joined again.
  always_ff @(posedge clk) begin
    for (int copy = 0; copy < COPIES; copy++) begin
      cosine[copy] <= TABLE[index][CW-1:0];
      sine[copy]   <= TABLE[index][2*CW-1:CW];
    end
  end

endmodule
