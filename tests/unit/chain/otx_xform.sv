// ============================================================================
// otx_xform.sv    Behavioural transform stand-in for the unit testbench
// ============================================================================

module otx_xform #(
  parameter int W = 11
) (
  input  logic           clk,
  input  logic           reset,
  input  logic           scan_en,
  input  logic           start,
  input  logic [8*W-1:0] in_data,
  output logic           out_first,
  output logic           out_valid,
  output logic [8*W-1:0] out_data,
  output logic           clock_enable
);

  // no gate in the stand-in, so the units after it stay open
  assign clock_enable = 1'b1;

  import otx_chain_model::*;

  localparam int LATENCY = XFORM_LATENCY;

  symbol_t  input_symbol;
  symbol_t  result;
  symbol_t  pending [$];
  longint   pending_edge [$];
  longint   edge_count;
  int       input_count;
  int       output_count;
  symbol_t  current;

  initial begin
    edge_count   = 0;
    input_count  = 128;
    output_count = 128;
  end

  always @(posedge clk) begin
    edge_count = edge_count + 1;

    if (reset) begin
      input_count  = 128;
      output_count = 128;
      pending.delete();
      pending_edge.delete();
      out_first <= 1'b0;
      out_valid <= 1'b0;
      out_data  <= '0;
    end else begin
      // input: group a = 0 arrives with start
      if (start) begin
        input_count = 0;
      end
      if (input_count < 128) begin
        for (int b = 0; b < 4; b++) begin
          input_symbol[4 * input_count + b].re = int'($signed(in_data[2 * b * W +: W]));
          input_symbol[4 * input_count + b].im = int'($signed(in_data[(2 * b + 1) * W +: W]));
        end
        input_count = input_count + 1;
        if (input_count == 128) begin
          transform(input_symbol, result);
          pending.push_back(result);
          // start was sampled 127 edges ago; out_first rises LATENCY - 1 edges after that
          pending_edge.push_back(edge_count - 127 + LATENCY - 1);
        end
      end

      // output in bit-reversed order, four samples per cycle
      if (pending_edge.size() > 0 && pending_edge[0] == edge_count) begin
        current = pending.pop_front();
        void'(pending_edge.pop_front());
        output_count = 0;
      end
      if (output_count < 128) begin
        for (int q = 0; q < 4; q++) begin
          out_data[2 * q * W +: W]       <= W'(current[bit_reverse(output_count, 7) + 128 * q].re);
          out_data[(2 * q + 1) * W +: W] <= W'(current[bit_reverse(output_count, 7) + 128 * q].im);
        end
        out_first <= output_count == 0;
        out_valid <= 1'b1;
        output_count = output_count + 1;
      end else begin
        out_first <= 1'b0;
        out_valid <= 1'b0;
      end
    end
  end

endmodule
