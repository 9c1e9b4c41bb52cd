// ============================================================================
// otx_model_pkg.sv    Bit-exact reference model of the transmit path
// ============================================================================

package otx_model_pkg;

  // ==========================================================================
  // Tone map and sizes
  // ==========================================================================

  localparam int FFT_SIZE    = 512;
  localparam int LANE_SIZE   = 128;
  localparam int LANES       = 4;
  localparam int GROUPS      = 128;
  localparam int GRID_WORDS  = 64;
  localparam int DATA_TONES  = 336;
  localparam int CHAINS      = 4;
  localparam int GRIDS       = 4;
  localparam int CHANNELS    = 2;
  localparam int MAX_WINDOW  = 16;
  localparam int OUTPUT_BITS = 10;
  localparam int NULL_FLAG   = 'h80;

  typedef enum int {
    TONE_GUARD,
    TONE_DC,
    TONE_PILOT,
    TONE_DATA
  } tone_kind_t;

  // tone index k = m - 256
  function automatic tone_kind_t tone_kind(int m);
    int k;
    int magnitude;
    k = m - FFT_SIZE / 2;
    magnitude = (k < 0) ? -k : k;
    if (magnitude >= 178) return TONE_GUARD;
    if (magnitude <= 1) return TONE_DC;
    if (magnitude >= 10 && magnitude <= 150 && (magnitude % 20) == 10) return TONE_PILOT;
    return TONE_DATA;
  endfunction

  // ==========================================================================
  // Arithmetic primitives
  // ==========================================================================

  function automatic int saturate(int value, int width);
    int high;
    int low;
    high = (1 << (width - 1)) - 1;
    low = -(1 << (width - 1));
    if (value > high) return high;
    if (value < low) return low;
    return value;
  endfunction

  // butterfly output scaling, sat((v + 1) >>> 1)
  // The largest difference, 2^W - 1, rounds up to 2^(W-1), which has no
  // W-bit code, so the scaled result saturates like the others.
  function automatic int halve(int value, int width);
    return saturate((value + 1) >>> 1, width);
  endfunction

  function automatic int round_away(real value);
    if (value >= 0.0) return int'($floor(value + 0.5));
    return -int'($floor(-value + 0.5));
  endfunction

  function automatic int bit_reverse7(int value);
    int result;
    result = 0;
    for (int i = 0; i < 7; i++) begin
      result |= ((value >> i) & 1) << (6 - i);
    end
    return result;
  endfunction

  // ==========================================================================
  // Labels and constellation
  // ==========================================================================

  function automatic int label_bits(int modulation);
    return 2 * (modulation + 1);
  endfunction

  function automatic int labels_per_beat(int modulation);
    return 256 / label_bits(modulation);
  endfunction

  function automatic int labels_per_symbol(bit pairing);
    return pairing ? 2 * DATA_TONES : 4 * DATA_TONES;
  endfunction

  // Gray-coded axis level, odd integers in ascending code distance
  function automatic int gray_level(int code, int bits);
    int index;
    index = code;
    for (int shift = 1; shift < bits; shift++) begin
      index ^= code >> shift;
    end
    return 2 * index - ((1 << bits) - 1);
  endfunction

  // low half of the label gives I, high half gives Q
  function automatic void label_levels(int label, int modulation, output int level_i, output int level_q);
    int bits;
    bits = modulation + 1;
    level_i = gray_level(label & ((1 << bits) - 1), bits);
    level_q = gray_level((label >> bits) & ((1 << bits) - 1), bits);
  endfunction

  // ==========================================================================
  // Settings codes
  // ==========================================================================

  function automatic int prefix_samples(int prefix_code);
    case (prefix_code)
      0: return 48;
      1: return 96;
      2: return 192;
      default: return -1;
    endcase
  endfunction

  function automatic int window_samples(int window_code);
    case (window_code)
      0: return 0;
      1: return 8;
      2: return 16;
      default: return -1;
    endcase
  endfunction

  // ==========================================================================
  // Transmit path model
  // ==========================================================================
  //
  // Usage per packet: start_packet, then for every symbol push_symbol, optional
  // null_group calls, compute_symbol and get_beats for each chain. Coefficients
  // may be written at any time and are used from the next compute_symbol.
  //
  //   new(word_length)                   transform word length W (11..14)
  //   write_coef(channel, word, value)   one 256-bit precoding memory word
  //   start_packet(modulation, pairing, prefix_code, window_code)
  //   beats_per_symbol(modulation, pairing)
  //   push_symbol(beats)                 link beats of one symbol, cb_data values
  //   null_group(grid, group)            group reads as an underrun
  //   compute_symbol()                   all four chains, advances the polarity
  //   get_beats(chain, beats)            P/8 + 64 tx beats, earliest sample in [19:0]
  //
  // Helpers for unit benches:
  //   run_transform(chain)               x from u of that chain, nothing else
  //   tone_labels(grid, word)            tone_lab word as the top reader sends it
  //   tone_coef(chain, word)             tone_coef word of that chain
  //   output_rounding(value)             port rounding of one W-bit sample
  //   advance_polarity()                 next pilot polarity bit, as compute_symbol takes it
  //
  // State readable after each call:
  //   link_label[j]                      deframed labels in link order (push_symbol)
  //   grid_label[grid][m]                label per tone, bit 7 = null flag
  //   u_re, u_im [chain][m]              transform input in frequency order
  //   x_re, x_im [chain][n]              body samples after odd negation
  //   pilot_polarity, first_symbol       tone_pilot and tone_packet of the last symbol
  //   symbol_count                       symbols computed in this packet
  //   window_up[i]                       window rise weights of the packet
  //
  // A data tone goes in as zero when the label of either stream has the null flag.
  // Pilots are sent in every group, whether nulled or not.

  class otx_model;

    // settings
    int word_length;
    int modulation;
    bit pairing;
    int prefix_length;
    int window_length;

    // tone map
    tone_kind_t kind[FFT_SIZE];
    int data_index[FFT_SIZE];
    int data_tone[DATA_TONES];
    int pilot_sign[FFT_SIZE];

    // twiddle and window tables
    int twiddle_cos[FFT_SIZE];
    int twiddle_sin[FFT_SIZE];
    int window_up[MAX_WINDOW];

    // precoding memory image, decoded per group, antenna and stream
    logic [255:0] coef_memory[CHANNELS][GRID_WORDS];
    int coef_re[CHANNELS][GROUPS][2][2];
    int coef_im[CHANNELS][GROUPS][2][2];

    // symbol state
    int link_label[4 * DATA_TONES];
    int link_label_count;
    int grid_label[GRIDS][FFT_SIZE];
    bit [6:0] polarity_state;
    bit pilot_polarity;
    bit first_symbol;
    int symbol_count;
    int u_re[CHAINS][FFT_SIZE];
    int u_im[CHAINS][FFT_SIZE];
    int x_re[CHAINS][FFT_SIZE];
    int x_im[CHAINS][FFT_SIZE];
    int previous_re[CHAINS][MAX_WINDOW];
    int previous_im[CHAINS][MAX_WINDOW];
    logic [159:0] tx_beats[CHAINS][$];

    // transform work area
    int lane_re[LANES][LANE_SIZE];
    int lane_im[LANES][LANE_SIZE];

    // ========================================================================
    // Construction
    // ========================================================================

    function new(int word_length = 12);
      int data_count;
      int pilot_count;
      real angle;

      this.word_length = word_length;

      // tone map
      data_count = 0;
      pilot_count = 0;
      for (int m = 0; m < FFT_SIZE; m++) begin
        kind[m] = tone_kind(m);
        data_index[m] = -1;
        pilot_sign[m] = 0;
        if (kind[m] == TONE_DATA) begin
          data_index[m] = data_count;
          data_tone[data_count] = m;
          data_count++;
        end
        if (kind[m] == TONE_PILOT) begin
          pilot_sign[m] = (pilot_count % 2 == 0) ? 1 : -1;
          pilot_count++;
        end
      end

      // twiddles for angles 2 pi k / 512
      for (int k = 0; k < FFT_SIZE; k++) begin
        angle = 2.0 * 3.14159265358979323846 * k / FFT_SIZE;
        twiddle_cos[k] = round_away((2.0 ** word_length) * $cos(angle));
        twiddle_sin[k] = round_away((2.0 ** word_length) * $sin(angle));
      end

      for (int channel = 0; channel < CHANNELS; channel++) begin
        for (int word = 0; word < GRID_WORDS; word++) begin
          write_coef(channel, word, '0);
        end
      end

      start_packet(0, 0, 0, 0);
    endfunction

    // ========================================================================
    // Configuration
    // ========================================================================

    function void write_coef(int channel, int word, logic [255:0] value);
      logic [31:0] entry;
      coef_memory[channel][word] = value;
      for (int half = 0; half < 2; half++) begin
        for (int antenna = 0; antenna < 2; antenna++) begin
          for (int stream = 0; stream < 2; stream++) begin
            entry = value[128 * half + 32 * (2 * antenna + stream) +: 32];
            coef_re[channel][2 * word + half][antenna][stream] = int'($signed(entry[15:0]));
            coef_im[channel][2 * word + half][antenna][stream] = int'($signed(entry[31:16]));
          end
        end
      end
    endfunction

    function void start_packet(int modulation, bit pairing, int prefix_code, int window_code);
      real angle;
      if (modulation > 2 || prefix_samples(prefix_code) < 0 || window_samples(window_code) < 0) begin
        $error("otx_model: reserved settings code");
      end
      this.modulation = modulation;
      this.pairing = pairing;
      prefix_length = prefix_samples(prefix_code);
      window_length = window_samples(window_code);
      polarity_state = 7'h7f;
      symbol_count = 0;
      link_label_count = 0;

      // window rise weights
      for (int i = 0; i < MAX_WINDOW; i++) begin
        window_up[i] = 0;
        if (i < window_length) begin
          angle = 3.14159265358979323846 * (i + 0.5) / (2 * window_length);
          window_up[i] = round_away(256.0 * $sin(angle) * $sin(angle));
        end
      end

      for (int chain = 0; chain < CHAINS; chain++) begin
        for (int i = 0; i < MAX_WINDOW; i++) begin
          previous_re[chain][i] = 0;
          previous_im[chain][i] = 0;
        end
        tx_beats[chain].delete();
      end

      for (int grid = 0; grid < GRIDS; grid++) begin
        for (int m = 0; m < FFT_SIZE; m++) begin
          grid_label[grid][m] = 0;
        end
      end
    endfunction

    function int beats_per_symbol(int modulation, bit pairing);
      int per_beat;
      per_beat = labels_per_beat(modulation);
      return (labels_per_symbol(pairing) + per_beat - 1) / per_beat;
    endfunction

    // ========================================================================
    // Deframing
    // ========================================================================

    function void push_symbol(logic [255:0] beats[$]);
      int bits;
      int per_beat;
      int count;
      int d;
      bit [255:0] beat;

      if (beats.size() != beats_per_symbol(modulation, pairing)) begin
        $error("otx_model: %0d beats pushed, symbol has %0d", beats.size(), beats_per_symbol(modulation, pairing));
      end

      bits = label_bits(modulation);
      per_beat = labels_per_beat(modulation);
      count = labels_per_symbol(pairing);
      for (int j = 0; j < count; j++) begin
        beat = (j / per_beat < beats.size()) ? beats[j / per_beat] : '0;
        link_label[j] = int'((beat >> (bits * (j % per_beat))) & ((256'd1 << bits) - 1));
      end
      link_label_count = count;

      // labels to grids, grid = 2 * channel + stream
      for (int grid = 0; grid < GRIDS; grid++) begin
        for (int m = 0; m < FFT_SIZE; m++) begin
          grid_label[grid][m] = 0;
        end
      end
      for (int j = 0; j < count; j++) begin
        if (pairing) begin
          d = j / 2;
          grid_label[j % 2][data_tone[d]] = link_label[j];
          grid_label[2 + j % 2][data_tone[d]] = link_label[j];
        end else begin
          d = j / 4;
          grid_label[j % 4][data_tone[d]] = link_label[j];
        end
      end
    endfunction

    function void null_group(int grid, int group);
      for (int b = 0; b < 4; b++) begin
        grid_label[grid][4 * group + b] |= NULL_FLAG;
      end
    endfunction

    // ========================================================================
    // Tone words as the top reader sends them
    // ========================================================================

    function logic [63:0] tone_labels(int grid, int word);
      logic [63:0] value;
      for (int j = 0; j < 8; j++) begin
        value[8 * j +: 8] = 8'(grid_label[grid][8 * word + j]);
      end
      return value;
    endfunction

    function logic [127:0] tone_coef(int chain, int word);
      logic [255:0] memory_word;
      logic [127:0] value;
      int antenna;
      memory_word = coef_memory[chain / 2][word];
      antenna = chain % 2;
      for (int half = 0; half < 2; half++) begin
        value[64 * half +: 64] = memory_word[128 * half + 64 * antenna +: 64];
      end
      return value;
    endfunction

    // ========================================================================
    // Precoding, pilots and zeroing
    // ========================================================================

    function void build_input(int chain);
      int channel;
      int antenna;
      int group;
      int label;
      int level_i;
      int level_q;
      int h_re;
      int h_im;
      int z_re;
      int z_im;
      int rounding;
      int shift;
      bit nulled;

      channel = chain / 2;
      antenna = chain % 2;
      shift = 21 - word_length;
      rounding = 1 << (20 - word_length);

      for (int m = 0; m < FFT_SIZE; m++) begin
        u_re[chain][m] = 0;
        u_im[chain][m] = 0;
        group = m / 4;

        if (kind[m] == TONE_PILOT) begin
          u_re[chain][m] = pilot_sign[m] * (pilot_polarity ? -1 : 1) * (1 << (word_length - 3));
        end

        if (kind[m] == TONE_DATA) begin
          z_re = 0;
          z_im = 0;
          nulled = 0;
          for (int stream = 0; stream < 2; stream++) begin
            label = grid_label[2 * channel + stream][m];
            if ((label & NULL_FLAG) != 0) nulled = 1;
            label_levels(label & 'h3f, modulation, level_i, level_q);
            h_re = coef_re[channel][group][antenna][stream];
            h_im = coef_im[channel][group][antenna][stream];
            z_re += h_re * level_i - h_im * level_q;
            z_im += h_re * level_q + h_im * level_i;
          end
          if (!nulled) begin
            u_re[chain][m] = saturate((z_re + rounding) >>> shift, word_length);
            u_im[chain][m] = saturate((z_im + rounding) >>> shift, word_length);
          end
        end
      end
    endfunction

    // ========================================================================
    // Transform
    // ========================================================================

    // re' = sat((re c - im s + 2^(W-1)) >>> W), im' = sat((re s + im c + 2^(W-1)) >>> W)
    function void rotate(inout int re, inout int im, input int index);
      int c;
      int s;
      int rounding;
      int new_re;
      c = twiddle_cos[index];
      s = twiddle_sin[index];
      rounding = 1 << (word_length - 1);
      new_re = saturate((re * c - im * s + rounding) >>> word_length, word_length);
      im = saturate((re * s + im * c + rounding) >>> word_length, word_length);
      re = new_re;
    endfunction

    function void lane_butterfly(int lane, int top, int bottom, bit scale);
      int sum_re;
      int sum_im;
      int difference_re;
      int difference_im;
      sum_re = lane_re[lane][top] + lane_re[lane][bottom];
      sum_im = lane_im[lane][top] + lane_im[lane][bottom];
      difference_re = lane_re[lane][top] - lane_re[lane][bottom];
      difference_im = lane_im[lane][top] - lane_im[lane][bottom];
      if (scale) begin
        lane_re[lane][top] = halve(sum_re, word_length);
        lane_im[lane][top] = halve(sum_im, word_length);
        lane_re[lane][bottom] = halve(difference_re, word_length);
        lane_im[lane][bottom] = halve(difference_im, word_length);
      end else begin
        lane_re[lane][top] = saturate(sum_re, word_length);
        lane_im[lane][top] = saturate(sum_im, word_length);
        lane_re[lane][bottom] = saturate(difference_re, word_length);
        lane_im[lane][bottom] = saturate(difference_im, word_length);
      end
    endfunction

    // 128-point radix-2^2 decimation in frequency, output at bit-reversed positions
    function void lane_transform(int lane);
      int quarter_order[4] = '{0, 2, 1, 3};
      int half_span;
      int quarter_span;
      int swap;
      int r;
      int i;

      for (int block_size = LANE_SIZE; block_size >= 8; block_size /= 4) begin
        half_span = block_size / 2;
        quarter_span = block_size / 4;
        for (int base = 0; base < LANE_SIZE; base += block_size) begin

          // stage I, scaled
          for (int k = 0; k < half_span; k++) begin
            lane_butterfly(lane, base + k, base + k + half_span, 1);
          end

          // multiply by +j
          for (int t = 3 * quarter_span; t < block_size; t++) begin
            swap = lane_re[lane][base + t];
            lane_re[lane][base + t] = saturate(-lane_im[lane][base + t], word_length);
            lane_im[lane][base + t] = swap;
          end

          // stage II, saturated
          for (int offset = 0; offset < block_size; offset += half_span) begin
            for (int k = 0; k < quarter_span; k++) begin
              lane_butterfly(lane, base + offset + k, base + offset + k + quarter_span, 0);
            end
          end

          // twiddle
          for (int t = 0; t < block_size; t++) begin
            r = quarter_order[t / quarter_span];
            i = t % quarter_span;
            if (r * i != 0) begin
              rotate(lane_re[lane][base + t], lane_im[lane][base + t], r * i * (FFT_SIZE / block_size));
            end
          end
        end
      end

      // stage 7, scaled
      for (int t = 0; t < LANE_SIZE; t += 2) begin
        lane_butterfly(lane, t, t + 1, 1);
      end
    endfunction

    function void run_transform(int chain);
      int z_re[LANES];
      int z_im[LANES];
      int c1_re[4];
      int c1_im[4];
      int swap;
      int p;
      int n;

      // split m = 4a + b into lanes
      for (int b = 0; b < LANES; b++) begin
        for (int a = 0; a < LANE_SIZE; a++) begin
          lane_re[b][a] = u_re[chain][4 * a + b];
          lane_im[b][a] = u_im[chain][4 * a + b];
        end
        lane_transform(b);
      end

      for (int t = 0; t < LANE_SIZE; t++) begin
        p = bit_reverse7(t);

        // lane twiddle, lane 0 passes
        for (int b = 0; b < LANES; b++) begin
          z_re[b] = lane_re[b][t];
          z_im[b] = lane_im[b][t];
          if (b * p != 0) begin
            rotate(z_re[b], z_im[b], b * p);
          end
        end

        // combine stage 1, scaled
        c1_re[0] = halve(z_re[0] + z_re[2], word_length);
        c1_im[0] = halve(z_im[0] + z_im[2], word_length);
        c1_re[2] = halve(z_re[0] - z_re[2], word_length);
        c1_im[2] = halve(z_im[0] - z_im[2], word_length);
        c1_re[1] = halve(z_re[1] + z_re[3], word_length);
        c1_im[1] = halve(z_im[1] + z_im[3], word_length);
        c1_re[3] = halve(z_re[1] - z_re[3], word_length);
        c1_im[3] = halve(z_im[1] - z_im[3], word_length);
        swap = c1_re[3];
        c1_re[3] = saturate(-c1_im[3], word_length);
        c1_im[3] = swap;

        // combine stage 2, saturated
        x_re[chain][p] = saturate(c1_re[0] + c1_re[1], word_length);
        x_im[chain][p] = saturate(c1_im[0] + c1_im[1], word_length);
        x_re[chain][p + 256] = saturate(c1_re[0] - c1_re[1], word_length);
        x_im[chain][p + 256] = saturate(c1_im[0] - c1_im[1], word_length);
        x_re[chain][p + 128] = saturate(c1_re[2] + c1_re[3], word_length);
        x_im[chain][p + 128] = saturate(c1_im[2] + c1_im[3], word_length);
        x_re[chain][p + 384] = saturate(c1_re[2] - c1_re[3], word_length);
        x_im[chain][p + 384] = saturate(c1_im[2] - c1_im[3], word_length);

        // undo the half-band offset
        if (p % 2 == 1) begin
          for (int q = 0; q < 4; q++) begin
            n = p + 128 * q;
            x_re[chain][n] = saturate(-x_re[chain][n], word_length);
            x_im[chain][n] = saturate(-x_im[chain][n], word_length);
          end
        end
      end
    endfunction

    // ========================================================================
    // Prefix, window and port rounding
    // ========================================================================

    function int output_rounding(int value);
      return saturate((value + (1 << (word_length - 11))) >>> (word_length - 10), OUTPUT_BITS);
    endfunction

    function void build_output(int chain);
      int length;
      int n;
      int sample_re;
      int sample_im;
      logic [159:0] beat;

      tx_beats[chain].delete();
      length = prefix_length + FFT_SIZE;
      beat = '0;
      for (int s = 0; s < length; s++) begin
        n = (s < prefix_length) ? FFT_SIZE - prefix_length + s : s - prefix_length;
        sample_re = x_re[chain][n];
        sample_im = x_im[chain][n];
        if (s < window_length) begin
          sample_re = (window_up[s] * sample_re + (256 - window_up[s]) * previous_re[chain][s] + 128) >>> 8;
          sample_im = (window_up[s] * sample_im + (256 - window_up[s]) * previous_im[chain][s] + 128) >>> 8;
        end
        beat[20 * (s % 8) +: 10] = 10'(output_rounding(sample_re));
        beat[20 * (s % 8) + 10 +: 10] = 10'(output_rounding(sample_im));
        if (s % 8 == 7) begin
          tx_beats[chain].push_back(beat);
        end
      end

      for (int i = 0; i < MAX_WINDOW; i++) begin
        previous_re[chain][i] = x_re[chain][i];
        previous_im[chain][i] = x_im[chain][i];
      end
    endfunction

    // ========================================================================
    // Symbol
    // ========================================================================

    // polarity sequence x^7 + x^4 + 1, all ones at the packet's first symbol
    function bit advance_polarity();
      bit feedback;
      feedback = polarity_state[6] ^ polarity_state[3];
      polarity_state = {polarity_state[5:0], feedback};
      return feedback;
    endfunction

    function void compute_symbol();
      pilot_polarity = advance_polarity();
      first_symbol = (symbol_count == 0);

      for (int chain = 0; chain < CHAINS; chain++) begin
        build_input(chain);
        run_transform(chain);
        build_output(chain);
      end
      symbol_count++;
    endfunction

    function void get_beats(int chain, ref logic [159:0] beats[$]);
      beats = tx_beats[chain];
    endfunction

  endclass

endpackage
