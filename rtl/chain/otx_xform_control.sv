// ============================================================================
// otx_xform_control.sv    Sample index at one transform pipeline point
// ============================================================================

module otx_xform_control #(
  parameter int LATENCY = 1,
  parameter bit EARLY   = 1
) (
  input  logic       clk,
  input  logic       reset,
  input  logic       start,
  input  logic       start_early,
  output logic [6:0] index,
  output logic [6:0] index_next,
  output logic [6:0] index_ahead,
  output logic       active,
  output logic       start_out,
  output logic       start_ahead
);

  // The counter runs on after the last sample, so a symbol keeps draining in
  // the right phase while the next one has not started.
  generate
    if (EARLY) begin : g_early

      // start marks sample 0 arriving in the next cycle, start_early in two
      assign index_next  = start ? 7'd0 : index + 7'd1;
      assign index_ahead = start_early ? 7'd0 : (start ? 7'd1 : index + 7'd2);

      always_ff @(posedge clk) begin
        if (reset) begin
          index <= 7'd0;
        end else begin
          index <= index_next;
        end
      end

      always_ff @(posedge clk) begin
        if (reset) begin
          active <= 1'b0;
        end else begin
          active <= start | (active & (index != 7'd127));
        end
      end

    end else begin : g_now

      // start marks sample 0 in this cycle
      logic [6:0] count;
      logic       running;

      assign index       = start ? 7'd0 : count;
      assign index_next  = index + 7'd1;
      assign index_ahead = index + 7'd2;
      assign active      = start | running;

      always_ff @(posedge clk) begin
        if (reset) begin
          count <= 7'd0;
        end else begin
          count <= index_next;
        end
      end

      always_ff @(posedge clk) begin
        if (reset) begin
          running <= 1'b0;
        end else begin
          running <= active & (index != 7'd127);
        end
      end

      // symbols start at least 128 cycles apart
`ifndef SYNTHESIS
      // Judged once a reset has acted: from a random start the counter and
      // the strobe hold any value until then.
      bit reset_seen = 1'b0;
      always @(posedge clk) if (reset) reset_seen <= 1'b1;
      start_spacing: assert property (@(posedge clk) disable iff (reset || !reset_seen) start |-> !running);
`endif

    end
  endgenerate

  // sample 0 reaches the point LATENCY cycles on in one or in two cycles
  assign start_out   = active & (index == 7'(LATENCY - 1));
  assign start_ahead = active & (index == 7'(LATENCY - 2));

endmodule
