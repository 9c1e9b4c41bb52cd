// ============================================================================
// otx_xform_delay.sv    Register delay line
// ============================================================================

module otx_xform_delay #(
  parameter int WIDTH = 24,
  parameter int DEPTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] in_data,
  output logic [WIDTH-1:0] out_data
);

  generate
    if (DEPTH == 0) begin : g_wire

      assign out_data = in_data;

    end else begin : g_line

      // Each register takes the complement of the one before. The kit's
      // flip-flops have an inverting output only, so the line needs no
      // inverters between them.
      logic [WIDTH-1:0] line [DEPTH];

      always_ff @(posedge clk) begin
        line[0] <= ~in_data;
        for (int position = 1; position < DEPTH; position++) begin
          line[position] <= ~line[position-1];
        end
      end

      if (DEPTH % 2 == 1) begin : g_odd
        assign out_data = ~line[DEPTH-1];
      end else begin : g_even
        assign out_data = line[DEPTH-1];
      end

    end
  endgenerate

endmodule
