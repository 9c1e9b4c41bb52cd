// ============================================================================
// otx_gear_in.sv    Two tone groups per half cycle to one per sym
// ============================================================================

module otx_gear_in #(
  parameter int W = 11
) (
  input  logic            clk_sym,
  input  logic            reset_sym,
  input  logic            scan_en,
  input  logic            half_first,
  input  logic            strobe,
  input  logic [16*W-1:0] tone_data,
  input  logic            tone_busy,
  output logic            start,
  output logic [8*W-1:0]  group_data
);

  // The front presents word w from half edge Es+8+2w. Its first group is
  // taken on the sym edge after it and its second group on the next half
  // edge, so the transform sees group 0 at Es+10 together with start.
  localparam int START_DELAY = 8;

  // strobe capture and delay to the first group
  logic                   strobe_capture;
  logic [START_DELAY-1:0] strobe_delay;

  always_ff @(posedge clk_sym) begin
    if (reset_sym) begin
      strobe_capture <= 1'b0;
      strobe_delay   <= '0;
    end else begin
      strobe_capture <= strobe;
      strobe_delay   <= {strobe_delay[START_DELAY-2:0], strobe_capture};
    end
  end

  assign start = strobe_delay[START_DELAY-1];

  // clock gate
  logic [1:0] reset_delay;
  logic       clock_enable;
  logic       clk_group;

  always_ff @(posedge clk_sym) begin
    reset_delay <= {reset_delay[0], reset_sym};
  end

  assign clock_enable = reset_sym || (|reset_delay) || tone_busy;

  otx_clock_gate u_clock_gate (
    .clk         (clk_sym),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_group)
  );

  enable_in_reset : assert property (@(posedge clk_sym) reset_sym |-> clock_enable);

  // group select by half phase
  always_ff @(posedge clk_group) begin
    if (half_first) begin
      group_data <= tone_data[8*W-1:0];
    end else begin
      group_data <= tone_data[16*W-1:8*W];
    end
  end

endmodule
