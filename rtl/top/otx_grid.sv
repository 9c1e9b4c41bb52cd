// ============================================================================
// otx_grid.sv    Symbol grid, two buffers of 64 label words
// ============================================================================

module otx_grid (
  input  logic        clk_sym,
  input  logic        clk_half,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic        write_upper,
  input  logic [23:0] write_labels,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data
);

  logic [63:0] write_mask;
  logic [31:0] write_group;

  // one four-tone group per write, in its half of the word, labels with
  // bits [7:6] zero
  assign write_group = {2'b00, write_labels[23:18], 2'b00, write_labels[17:12],
                        2'b00, write_labels[11:6], 2'b00, write_labels[5:0]};
  assign write_mask  = write_upper ? {32'hFFFF_FFFF, 32'h0} : {32'h0, 32'hFFFF_FFFF};

  otx_regfile_128x64 u_memory (
    .write_clk     (clk_sym),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    ({write_group, write_group}),
    .write_mask    (write_mask),
    .read_clk      (clk_half),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data)
  );

endmodule
