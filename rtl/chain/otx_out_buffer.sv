// ============================================================================
// otx_out_buffer.sv    Four-bank output buffer and beat assembly
// ============================================================================

module otx_out_buffer #(
  parameter int W = 11
) (
  input  logic            clk_sym,
  input  logic            clk_half,
  input  logic            clk_beat,
  input  logic            half_first,
  input  logic            write_enable,
  input  logic [6:0]      write_address,
  input  logic [1:0]      write_rotate,
  input  logic [16*W-1:0] word_data,
  input  logic            read_enable,
  input  logic            read_slot,
  input  logic [5:0]      read_base,
  output logic [16*W-1:0] beat_data
);

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------

  // Word layout: sample n in [31:0] and sample n+64 in [63:32], each as
  // sign-extended 16-bit I in the low half and Q in the high half.
  // Sample n sits in bank (n + n/128) mod 4 at address {slot, n mod 64}.
  logic [63:0] bank_write_data [4];
  logic [6:0]  bank_read_address [4];
  logic [63:0] bank_read_data [4];

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic [1:0]     word_select;
    logic [4*W-1:0] word;
    logic [1:0]     lane_offset;

    // write: bank b takes word q = (b - p') mod 4
    assign word_select = 2'(bank) - write_rotate;
    assign word        = word_data[4*W*word_select +: 4*W];

    assign bank_write_data[bank] = {
      {(16-W){word[4*W-1]}}, word[3*W +: W],
      {(16-W){word[3*W-1]}}, word[2*W +: W],
      {(16-W){word[2*W-1]}}, word[W +: W],
      {(16-W){word[W-1]}},   word[0 +: W]
    };

    // read: lanes 0 to 3 of a beat on the first sym cycle, 4 to 7 on the second
    assign lane_offset = 2'(bank) - read_base[5:4];

    assign bank_read_address[bank] = {read_slot, read_base[2:0], !half_first, lane_offset};

    // The macro clock pins stay on the ungated clocks, where the layout
    // places them beside a leaf of each tree. Both enables are low while the
    // output is idle, so the banks stop with the gated registers.
    otx_regfile_128x64 u_bank (
      .write_clk     (clk_half),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (bank_write_data[bank]),
      .write_mask    ({64{1'b1}}),
      .read_clk      (clk_sym),
      .read_enable   (read_enable),
      .read_address  (bank_read_address[bank]),
      .read_data     (bank_read_data[bank])
    );
  end

  // --------------------------------------------------------------------------
  // Beat assembly
  // --------------------------------------------------------------------------

  // Read data arrive on every sym edge. The first four lanes wait in
  // read_hold, and the whole beat moves between half edges.
  logic [2:0]     select;
  logic [8*W-1:0] read_lanes;
  logic [8*W-1:0] read_hold;

  always_ff @(posedge clk_beat) begin
    select <= read_base[5:3];
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [1:0]  bank_select;
    logic [63:0] word;
    logic [31:0] sample;

    assign bank_select = 2'(lane) + select[2:1];
    assign word        = bank_read_data[bank_select];
    assign sample      = select[0] ? word[63:32] : word[31:0];

    assign read_lanes[2*W*lane +: W]     = sample[W-1:0];
    assign read_lanes[2*W*lane + W +: W] = sample[16 +: W];
  end

  always_ff @(posedge clk_beat) begin
    if (!half_first) begin
      read_hold <= read_lanes;
    end
  end

  always_ff @(posedge clk_beat) begin
    if (half_first) begin
      beat_data <= {read_lanes, read_hold};
    end
  end

endmodule
