// ============================================================================
// otx_coef.sv    Precoding memory with register-port access
// ============================================================================

module otx_coef (
  input  logic         clk_half,
  input  logic         reset_half,
  input  logic         read_enable,
  input  logic [5:0]   read_address,
  output logic [255:0] read_data,
  input  logic         access_start,
  input  logic         access_write,
  input  logic [5:0]   access_address,
  input  logic [2:0]   access_lane,
  input  logic [31:0]  access_write_data,
  output logic         access_done,
  output logic [31:0]  access_read_data
);

  // ==========================================================================
  // Read-modify-write sequence
  // ==========================================================================

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_READ,
    ACCESS_MODIFY
  } access_state_t;

  access_state_t access_state;
  logic [255:0]  modified;

  always_ff @(posedge clk_half) begin
    if (reset_half) begin
      access_state <= ACCESS_IDLE;
      access_done  <= 1'b0;
    end else begin
      access_done <= 1'b0;
      case (access_state)
        ACCESS_IDLE: begin
          if (access_start) begin
            access_state <= ACCESS_READ;
          end
        end
        ACCESS_READ: begin
          access_state <= ACCESS_MODIFY;
        end
        default: begin
          access_state <= ACCESS_IDLE;
          access_done  <= 1'b1;
        end
      endcase
    end
  end

  // Address, lane and data are held by the register block during the access.
  // The word read in ACCESS_READ is on read_data during ACCESS_MODIFY.
  // The lane is selected by comparing against each lane in turn rather than
  // by a variable part-select, because one front end rewrites the
  // part-select as a shift with a negative index that simulates differently.
  logic [31:0] lane_read;

  always_comb begin
    lane_read = read_data[31:0];
    for (int lane = 0; lane < 8; lane++) begin
      if (access_lane == 3'(lane)) begin
        modified[32 * lane +: 32] = access_write_data;
        lane_read = read_data[32 * lane +: 32];
      end else begin
        modified[32 * lane +: 32] = read_data[32 * lane +: 32];
      end
    end
  end

  always_ff @(posedge clk_half) begin
    if (access_state == ACCESS_MODIFY) begin
      access_read_data <= lane_read;
    end
  end

  // ==========================================================================
  // Memory port
  // ==========================================================================

  // Register accesses to this memory are refused while a packet is active,
  // so the reader and the access sequence never meet on the port.
  logic         memory_enable;
  logic         memory_write;
  logic [5:0]   memory_address;

  assign memory_enable  = read_enable || (access_state == ACCESS_READ)
                       || (access_state == ACCESS_MODIFY && access_write);
  assign memory_write   = (access_state == ACCESS_MODIFY) && access_write;
  assign memory_address = (access_state == ACCESS_IDLE) ? read_address : access_address;

  otx_ram_64x256 u_memory (
    .clk          (clk_half),
    .enable       (memory_enable),
    .write_enable (memory_write),
    .address      (memory_address),
    .write_data   (modified),
    .read_data    (read_data)
  );

endmodule
