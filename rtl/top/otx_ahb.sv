// ============================================================================
// otx_ahb.sv    AHB-Lite slave and request side of the core handshake
// ============================================================================

module otx_ahb (
  input  logic        clk_fabric,
  input  logic        reset_fabric,
  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  input  logic        core_reset,
  output logic        request,
  output logic [12:2] request_address,
  output logic        request_write,
  output logic [31:0] request_write_data,
  input  logic        acknowledge,
  input  logic        response_error,
  input  logic [31:0] response_data
);

  localparam logic [31:0] ID_VALUE = 32'h4F54_5801;

  // ==========================================================================
  // Synchronizers from the core
  // ==========================================================================

  logic acknowledge_sync;
  logic core_reset_sync;
  logic reset_bus;

  // The fabric reset synchronizer's output rises asynchronously with
  // rst_fabric_n. Every register here takes it through two more flops, so
  // that the bus outputs change only at fabric edges.
  otx_bit_sync u_reset_bus_sync (
    .clk      (clk_fabric),
    .data_in  (reset_fabric),
    .data_out (reset_bus)
  );

  otx_bit_sync u_acknowledge_sync (
    .clk      (clk_fabric),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  otx_bit_sync u_core_reset_sync (
    .clk      (clk_fabric),
    .data_in  (core_reset),
    .data_out (core_reset_sync)
  );

  // ==========================================================================
  // Address phase decode
  // ==========================================================================

  logic address_phase;
  logic target_id;
  logic target_register;
  logic target_memory;
  logic transfer_bad;

  assign address_phase   = hsel && hready && htrans[1];
  assign target_id       = (haddr[15:2] == 14'h0);
  assign target_register = (haddr[15:5] == 11'h0) && (haddr[4:2] != 3'd0) && (haddr[4:2] != 3'd7);
  assign target_memory   = (haddr[15:12] == 4'h1);
  assign transfer_bad    = (hsize != 3'd2) || (haddr[1:0] != 2'b00)
                        || !(target_id || target_register || target_memory);

  // ==========================================================================
  // Data phase
  // ==========================================================================

  // A core access first waits a few cycles for the synchronized rst_n state
  // to settle. Still in reset then, it gets ERROR without a request, which
  // also answers while the divided clocks have not started.
  //
  // While the fabric reset holds the slave, every transfer that the bus
  // takes gets ERROR and an access of its own that is still open ends with
  // ERROR, so no transfer is answered OKAY and lost. With no data phase of
  // its own open, hreadyout stays 1.

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_ERROR_FIRST,
    PHASE_ERROR_SECOND,
    PHASE_CORE_DATA,
    PHASE_CORE_CHECK,
    PHASE_CORE_REQUEST,
    PHASE_CORE_WAIT
  } phase_t;

  phase_t      phase;
  logic [1:0]  check_count;
  logic        hreadyout_register;
  logic        hresp_register;
  logic [31:0] hrdata_register;
  logic        data_phase_open;

  // hreadyout high ends a data phase, so a new address phase is taken here
  assign data_phase_open = (phase == PHASE_IDLE) || (phase == PHASE_ERROR_SECOND);

  always_ff @(posedge clk_fabric) begin
    if (reset_bus) begin
      request <= 1'b0;
      case (phase)
        PHASE_CORE_DATA, PHASE_CORE_CHECK, PHASE_CORE_REQUEST, PHASE_CORE_WAIT: begin
          phase          <= PHASE_ERROR_FIRST;
          hresp_register <= 1'b1;
        end
        PHASE_ERROR_FIRST: begin
          phase              <= PHASE_ERROR_SECOND;
          hreadyout_register <= 1'b1;
        end
        default: begin
          hrdata_register    <= 32'h0;
          hresp_register     <= 1'b0;
          hreadyout_register <= 1'b1;
          phase              <= PHASE_IDLE;
          if (data_phase_open && address_phase) begin
            phase              <= PHASE_ERROR_FIRST;
            hreadyout_register <= 1'b0;
            hresp_register     <= 1'b1;
          end
        end
      endcase
    end else begin
      case (phase)
        PHASE_CORE_DATA: begin
          phase       <= PHASE_CORE_CHECK;
          check_count <= 2'd0;
        end
        PHASE_CORE_CHECK: begin
          if (!core_reset_sync) begin
            phase <= PHASE_CORE_REQUEST;
          end else if (check_count == 2'd2) begin
            phase          <= PHASE_ERROR_FIRST;
            hresp_register <= 1'b1;
          end else begin
            check_count <= check_count + 1'b1;
          end
        end
        PHASE_CORE_REQUEST: begin
          if (!acknowledge_sync) begin
            request <= 1'b1;
            phase   <= PHASE_CORE_WAIT;
          end
        end
        PHASE_CORE_WAIT: begin
          if (acknowledge_sync) begin
            request <= 1'b0;
            if (response_error) begin
              phase <= PHASE_ERROR_FIRST;
              hresp_register <= 1'b1;
            end else begin
              phase              <= PHASE_IDLE;
              hreadyout_register <= 1'b1;
              hrdata_register    <= request_write ? 32'h0 : response_data;
            end
          end
        end
        PHASE_ERROR_FIRST: begin
          phase              <= PHASE_ERROR_SECOND;
          hreadyout_register <= 1'b1;
        end
        default: begin
          hrdata_register    <= 32'h0;
          hresp_register     <= 1'b0;
          hreadyout_register <= 1'b1;
          phase              <= PHASE_IDLE;
          if (data_phase_open && address_phase) begin
            if (transfer_bad) begin
              phase              <= PHASE_ERROR_FIRST;
              hreadyout_register <= 1'b0;
              hresp_register     <= 1'b1;
            end else if (target_id) begin
              hrdata_register <= hwrite ? 32'h0 : ID_VALUE;
            end else begin
              phase              <= PHASE_CORE_DATA;
              hreadyout_register <= 1'b0;
            end
          end
        end
      endcase
    end
  end

  // Request payload, held while the request is up. It has no reset, so a
  // fabric reset never changes it under an access still running in the core.
  always_ff @(posedge clk_fabric) begin
    if (data_phase_open && address_phase && !reset_bus) begin
      request_address <= haddr[12:2];
      request_write   <= hwrite;
    end
  end

  always_ff @(posedge clk_fabric) begin
    if (phase == PHASE_CORE_DATA && !reset_bus) begin
      request_write_data <= hwdata;
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  // registers only, so the bus outputs change only at fabric edges
  assign hreadyout = hreadyout_register;
  assign hresp     = hresp_register;
  assign hrdata    = hrdata_register;

endmodule
