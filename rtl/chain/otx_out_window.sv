// ============================================================================
// otx_out_window.sv    Window overlap, rounding and port registers
// ============================================================================

module otx_out_window #(
  parameter int W = 11
) (
  input  logic            clk_half,
  input  logic            clk_window,
  input  logic            reset_half,
  input  logic [1:0]      window,
  input  logic            beat_valid,
  input  logic [5:0]      beat_base,
  input  logic [1:0]      beat_lead,
  input  logic            beat_packet,
  input  logic [16*W-1:0] beat_data,
  output logic [159:0]    tx_iq,
  output logic            tx_valid,
  output logic            busy
);

  localparam int SUM_WIDTH = W + 11;
  localparam int SHIFT     = W - 2;

  // weight modes
  localparam logic [1:0] MODE_NONE    = 2'd0;
  localparam logic [1:0] MODE_8       = 2'd1;
  localparam logic [1:0] MODE_16_HEAD = 2'd2;
  localparam logic [1:0] MODE_16_TAIL = 2'd3;

  // rising weights round(256 * sin^2(pi * (i + 0.5) / (2V)))
  localparam logic [7:0] WEIGHT_8  [8]  = '{8'd2, 8'd22, 8'd57, 8'd103, 8'd153, 8'd199, 8'd234, 8'd254};
  localparam logic [7:0] WEIGHT_16 [16] = '{8'd1, 8'd6, 8'd15, 8'd29, 8'd47, 8'd68, 8'd91, 8'd115,
                                            8'd141, 8'd165, 8'd188, 8'd209, 8'd227, 8'd241, 8'd250, 8'd255};

  // --------------------------------------------------------------------------
  // Beat control, aligned with the buffer read
  // --------------------------------------------------------------------------

  logic       control_valid;
  logic [1:0] control_mode;
  logic       control_capture;
  logic       control_capture_high;
  logic       control_packet;

  always_ff @(posedge clk_window) begin
    if (reset_half) begin
      control_valid <= 1'b0;
    end else begin
      control_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk_window) begin
    if (beat_lead[0] && window == 2'd1) begin
      control_mode <= MODE_8;
    end else if (beat_lead[0] && window[1]) begin
      control_mode <= MODE_16_HEAD;
    end else if (beat_lead[1] && window[1]) begin
      control_mode <= MODE_16_TAIL;
    end else begin
      control_mode <= MODE_NONE;
    end
    control_capture      <= beat_base[5:1] == 5'd0;
    control_capture_high <= beat_base[0];
    control_packet       <= beat_packet;
  end

  // --------------------------------------------------------------------------
  // Window stage
  // --------------------------------------------------------------------------

  // The window is taken as y = (256*b + wu*(a - b) + 128) >>> 8, with the
  // difference formed on the way in. Outside the window the lanes carry a
  // itself, and the weight is 0.
  logic                mix_valid;
  logic                mix_window;
  logic                mix_previous_high;
  logic                mix_packet;
  logic                mix_capture;
  logic                mix_capture_high;
  logic [8*8-1:0]      mix_weight;
  logic [16*(W+1)-1:0] mix_difference;

  // body samples 0 to 15 of the last symbol, for the next one's window
  logic [32*W-1:0]     tail;

  always_ff @(posedge clk_window) begin
    if (reset_half) begin
      mix_valid <= 1'b0;
    end else begin
      mix_valid <= control_valid;
    end
  end

  always_ff @(posedge clk_window) begin
    mix_window        <= control_mode != MODE_NONE;
    mix_previous_high <= control_mode == MODE_16_TAIL;
    mix_packet        <= control_packet;
    mix_capture       <= control_valid && control_capture;
    mix_capture_high  <= control_capture_high;
  end

  for (genvar lane = 0; lane < 8; lane++) begin : g_mix
    always_ff @(posedge clk_window) begin
      case (control_mode)
        MODE_8:       mix_weight[8*lane +: 8] <= WEIGHT_8[lane];
        MODE_16_HEAD: mix_weight[8*lane +: 8] <= WEIGHT_16[lane];
        MODE_16_TAIL: mix_weight[8*lane +: 8] <= WEIGHT_16[lane + 8];
        default:      mix_weight[8*lane +: 8] <= 8'd0;
      endcase
    end

    for (genvar part = 0; part < 2; part++) begin : g_part
      localparam int INDEX = 2*lane + part;

      logic signed [W-1:0] current;
      logic signed [W-1:0] previous;

      assign current  = beat_data[INDEX*W +: W];
      assign previous = (control_mode == MODE_NONE || control_packet) ? '0
                      : control_mode == MODE_16_TAIL ? tail[(16+INDEX)*W +: W]
                      : tail[INDEX*W +: W];

      always_ff @(posedge clk_window) begin
        mix_difference[INDEX*(W+1) +: W+1] <= (W+1)'(current) - (W+1)'(previous);
      end
    end
  end

  // body beats are outside the window, so the differences hold the samples
  always_ff @(posedge clk_window) begin
    if (mix_capture) begin
      for (int index = 0; index < 16; index++) begin
        if (mix_capture_high) begin
          tail[(16+index)*W +: W] <= mix_difference[index*(W+1) +: W];
        end else begin
          tail[index*W +: W] <= mix_difference[index*(W+1) +: W];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Mixing, rounding to 10 bits and port registers
  // --------------------------------------------------------------------------

  // out = sat10((y + 2^(W-11)) >>> (W-10)) is taken together with the
  // window's own rounding as one sum and one shift, which gives the same result.
  logic [159:0] iq_next;

  assign busy = control_valid || mix_valid;

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    for (genvar part = 0; part < 2; part++) begin : g_part
      localparam int INDEX = 2*lane + part;

      logic signed [W-1:0]         previous;
      logic signed [W:0]           difference;
      logic signed [SUM_WIDTH-1:0] sum;
      logic signed [SUM_WIDTH-1:0] shifted;
      logic signed [9:0]           rounded;

      assign difference = mix_difference[INDEX*(W+1) +: W+1];
      assign previous   = !mix_window       ? difference[W-1:0]
                        : mix_packet        ? '0
                        : mix_previous_high ? tail[(16+INDEX)*W +: W]
                        : tail[INDEX*W +: W];

      assign sum = (SUM_WIDTH'(previous) <<< 8)
                 + $signed({1'b0, mix_weight[8*lane +: 8]}) * SUM_WIDTH'(difference)
                 + SUM_WIDTH'(128)
                 + (SUM_WIDTH'(1) <<< (W - 3));

      assign shifted = sum >>> SHIFT;

      // A W-bit y never rounds below -512, so only the top end saturates.
      assign rounded = (shifted > SUM_WIDTH'(511)) ? 10'sd511 : shifted[9:0];

      assign iq_next[20*lane + 10*part +: 10] = rounded;
    end
  end

  always_ff @(posedge clk_half) begin
    if (reset_half) begin
      tx_valid <= 1'b0;
      tx_iq    <= '0;
    end else begin
      tx_valid <= mix_valid;
      tx_iq    <= mix_valid ? iq_next : '0;
    end
  end

endmodule
