// ============================================================================
// otx_model_test.sv    Self-test of the reference model
// ============================================================================

module otx_model_test;

  import otx_model_pkg::*;

  localparam real PI = 3.14159265358979323846;

  // Transform error bounds at W = 12, in transform LSB, against an exact
  // floating-point transform of the same input scaled by 1/32. Butterfly
  // scaling rounds halves up, about +0.25 LSB per scaled output on random
  // data, and these biases add up to about +8 LSB at n = 0 (DC_BIAS).
  localparam real DFT_MAX_ERROR = 12.0;
  localparam real DFT_RMS_ERROR = 1.5;
  localparam real DC_BIAS_LOW   = 6.0;
  localparam real DC_BIAS_HIGH  = 10.0;

  // Printed by transform_vectors.py, a separate implementation of the transform
  localparam longint TRANSFORM_CHECKSUM_SMALL = -1155974;
  localparam longint TRANSFORM_CHECKSUM_FULL  = -13563721;

  int failures;
  int checks;

  otx_model model;

  real cos_table[512];
  real sin_table[512];

  // ==========================================================================
  // Check helpers
  // ==========================================================================

  function automatic void expect_equal(string name, int actual, int expected);
    checks++;
    if (actual != expected) begin
      failures++;
      $display("FAIL %s: got %0d, expected %0d", name, actual, expected);
    end
  endfunction

  function automatic void expect_true(string name, bit condition);
    checks++;
    if (!condition) begin
      failures++;
      $display("FAIL %s", name);
    end
  endfunction

  function automatic int tone_m(int k);
    return k + 256;
  endfunction

  // ==========================================================================
  // Stimulus helpers
  // ==========================================================================

  // beats whose labels count up in link order, padding bits all ones
  function automatic void counting_beats(int modulation, bit pairing, int offset, ref logic [255:0] beats[$]);
    int bits;
    int per_beat;
    int beat_count;
    logic [255:0] beat;
    bits = label_bits(modulation);
    per_beat = labels_per_beat(modulation);
    beat_count = model.beats_per_symbol(modulation, pairing);
    beats.delete();
    for (int b = 0; b < beat_count; b++) begin
      beat = '1;
      for (int i = 0; i < per_beat; i++) begin
        for (int k = 0; k < bits; k++) begin
          beat[bits * i + k] = 1'((((b * per_beat + i + offset) % (1 << bits)) >> k) & 1);
        end
      end
      beats.push_back(beat);
    end
  endfunction

  function automatic void random_beats(int modulation, bit pairing, ref logic [255:0] beats[$]);
    logic [255:0] beat;
    beats.delete();
    for (int b = 0; b < model.beats_per_symbol(modulation, pairing); b++) begin
      for (int i = 0; i < 8; i++) begin
        beat[32 * i +: 32] = $urandom();
      end
      beats.push_back(beat);
    end
  endfunction

  // H[a][s] = scale on the diagonal, zero elsewhere, both channels
  function automatic void diagonal_coef(int scale);
    logic [255:0] word;
    word = '0;
    for (int half = 0; half < 2; half++) begin
      word[128 * half + 32 * 0 +: 16] = 16'(scale);
      word[128 * half + 32 * 3 +: 16] = 16'(scale);
    end
    for (int channel = 0; channel < 2; channel++) begin
      for (int w = 0; w < 64; w++) begin
        model.write_coef(channel, w, word);
      end
    end
  endfunction

  function automatic void random_coef();
    logic [255:0] word;
    for (int channel = 0; channel < 2; channel++) begin
      for (int w = 0; w < 64; w++) begin
        for (int i = 0; i < 16; i++) begin
          word[16 * i +: 16] = 16'($urandom_range(0, 16383) - 8192);
        end
        model.write_coef(channel, w, word);
      end
    end
  endfunction

  // ==========================================================================
  // Floating-point transform reference
  // ==========================================================================

  // x[n] = (-1)^n / 32 * sum_m u[m] e^{+j 2 pi m n / 512}
  function automatic void compare_dft(string name, int chain, output real max_error, output real rms_error, output real dc_error);
    real sum_re;
    real sum_im;
    real error_re;
    real error_im;
    real total;
    int index;
    max_error = 0.0;
    total = 0.0;
    for (int n = 0; n < 512; n++) begin
      sum_re = 0.0;
      sum_im = 0.0;
      for (int m = 0; m < 512; m++) begin
        if (model.u_re[chain][m] != 0 || model.u_im[chain][m] != 0) begin
          index = (m * n) % 512;
          sum_re += model.u_re[chain][m] * cos_table[index] - model.u_im[chain][m] * sin_table[index];
          sum_im += model.u_re[chain][m] * sin_table[index] + model.u_im[chain][m] * cos_table[index];
        end
      end
      if (n % 2 == 1) begin
        sum_re = -sum_re;
        sum_im = -sum_im;
      end
      error_re = model.x_re[chain][n] - sum_re / 32.0;
      error_im = model.x_im[chain][n] - sum_im / 32.0;
      if (n == 0) dc_error = (error_re + error_im) / 2.0;
      if (error_re < 0) error_re = -error_re;
      if (error_im < 0) error_im = -error_im;
      if (error_re > max_error) max_error = error_re;
      if (error_im > max_error) max_error = error_im;
      total += error_re * error_re + error_im * error_im;
    end
    rms_error = $sqrt(total / 1024.0);
    $display("%s: max error %0.3f LSB, rms %0.3f LSB, error at n=0 %0.3f LSB", name, max_error, rms_error, dc_error);
    checks++;
    if (max_error > DFT_MAX_ERROR || rms_error > DFT_RMS_ERROR) begin
      failures++;
      $display("FAIL %s: error over %0.2f max or %0.2f rms", name, DFT_MAX_ERROR, DFT_RMS_ERROR);
    end
  endfunction

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic test_tone_map();
    int data_count;
    int pilot_count;
    int dc_count;
    int guard_count;
    int first_group;
    int last_group;
    data_count = 0;
    pilot_count = 0;
    dc_count = 0;
    guard_count = 0;
    first_group = 127;
    last_group = 0;
    for (int m = 0; m < 512; m++) begin
      case (model.kind[m])
        TONE_DATA: begin
          data_count++;
          if (m / 4 < first_group) first_group = m / 4;
          if (m / 4 > last_group) last_group = m / 4;
        end
        TONE_PILOT: pilot_count++;
        TONE_DC: dc_count++;
        default: guard_count++;
      endcase
    end
    expect_equal("data tones", data_count, 336);
    expect_equal("pilot tones", pilot_count, 16);
    expect_equal("DC tones", dc_count, 3);
    expect_equal("guard tones", guard_count, 157);
    expect_equal("first data group", first_group, 19);
    expect_equal("last data group", last_group, 108);
    expect_equal("data index 0 tone", model.data_tone[0], tone_m(-177));
    expect_equal("data index 335 tone", model.data_tone[335], tone_m(177));
    expect_equal("data index at k=2", model.data_index[tone_m(2)], 168);
    expect_true("k=-150 pilot", model.kind[tone_m(-150)] == TONE_PILOT && model.pilot_sign[tone_m(-150)] == 1);
    expect_true("k=-130 pilot", model.kind[tone_m(-130)] == TONE_PILOT && model.pilot_sign[tone_m(-130)] == -1);
    expect_true("k=10 pilot", model.kind[tone_m(10)] == TONE_PILOT && model.pilot_sign[tone_m(10)] == 1);
    expect_true("k=150 pilot", model.kind[tone_m(150)] == TONE_PILOT && model.pilot_sign[tone_m(150)] == -1);
    expect_true("k=178 guard", model.kind[tone_m(178)] == TONE_GUARD && model.kind[tone_m(-178)] == TONE_GUARD);
  endtask

  task automatic test_gray();
    int axis2[4] = '{-3, -1, 3, 1};
    int axis3[8] = '{-7, -5, -1, -3, 7, 5, 1, 3};
    int level_i;
    int level_q;
    for (int label = 0; label < 4; label++) begin
      label_levels(label, 0, level_i, level_q);
      expect_equal($sformatf("QPSK %0d I", label), level_i, (label % 2 == 1) ? 1 : -1);
      expect_equal($sformatf("QPSK %0d Q", label), level_q, (label / 2 == 1) ? 1 : -1);
    end
    for (int label = 0; label < 16; label++) begin
      label_levels(label, 1, level_i, level_q);
      expect_equal($sformatf("16-QAM %0d I", label), level_i, axis2[label % 4]);
      expect_equal($sformatf("16-QAM %0d Q", label), level_q, axis2[label / 4]);
    end
    for (int label = 0; label < 64; label++) begin
      label_levels(label, 2, level_i, level_q);
      expect_equal($sformatf("64-QAM %0d I", label), level_i, axis3[label % 8]);
      expect_equal($sformatf("64-QAM %0d Q", label), level_q, axis3[label / 8]);
    end
  endtask

  task automatic test_polarity();
    bit expected[16] = '{0, 0, 0, 0, 1, 1, 1, 0, 1, 1, 1, 1, 0, 0, 1, 0};
    int ones;
    model.start_packet(0, 0, 0, 0);
    for (int i = 0; i < 16; i++) begin
      expect_equal($sformatf("polarity %0d", i), int'(model.advance_polarity()), int'(expected[i]));
    end
    model.start_packet(0, 0, 0, 0);
    ones = 0;
    for (int i = 0; i < 127; i++) begin
      ones += model.advance_polarity();
    end
    expect_equal("polarity ones in one period", ones, 64);
    expect_equal("polarity period 127", int'(model.polarity_state), 'h7f);
  endtask

  task automatic test_beats_per_symbol();
    int plain[3] = '{11, 21, 32};
    int paired[3] = '{6, 11, 16};
    for (int modulation = 0; modulation < 3; modulation++) begin
      expect_equal($sformatf("beats mod %0d", modulation), model.beats_per_symbol(modulation, 0), plain[modulation]);
      expect_equal($sformatf("beats mod %0d paired", modulation), model.beats_per_symbol(modulation, 1), paired[modulation]);
    end
  endtask

  task automatic test_window_weights();
    int weights8[8] = '{2, 22, 57, 103, 153, 199, 234, 254};
    int weights16[16] = '{1, 6, 15, 29, 47, 68, 91, 115, 141, 165, 188, 209, 227, 241, 250, 255};
    model.start_packet(0, 0, 0, 1);
    for (int i = 0; i < 8; i++) begin
      expect_equal($sformatf("window 8 weight %0d", i), model.window_up[i], weights8[i]);
    end
    model.start_packet(0, 0, 0, 2);
    for (int i = 0; i < 16; i++) begin
      expect_equal($sformatf("window 16 weight %0d", i), model.window_up[i], weights16[i]);
    end
  endtask

  task automatic test_rounding();
    int re;
    int im;

    // port rounding, W = 12: (y + 2) >>> 2, saturated to 10 bits
    expect_equal("round 5", model.output_rounding(5), 1);
    expect_equal("round 6", model.output_rounding(6), 2);
    expect_equal("round -5", model.output_rounding(-5), -1);
    expect_equal("round -6", model.output_rounding(-6), -1);
    expect_equal("round -7", model.output_rounding(-7), -2);
    expect_equal("round 2045", model.output_rounding(2045), 511);
    expect_equal("round 2047", model.output_rounding(2047), 511);
    expect_equal("round -2048", model.output_rounding(-2048), -512);

    // butterfly scaling and saturation
    expect_equal("halve 3", halve(3, 12), 2);
    expect_equal("halve -3", halve(-3, 12), -1);
    expect_equal("halve -4", halve(-4, 12), -2);
    expect_equal("halve 4095", halve(4095, 12), 2047);
    expect_equal("saturate 2048", saturate(2048, 12), 2047);
    expect_equal("saturate -2049", saturate(-2049, 12), -2048);

    // twiddle coefficients, round(4096 cos), round(4096 sin)
    expect_equal("cos pi/4", model.twiddle_cos[64], 2896);
    expect_equal("sin 2 pi/512", model.twiddle_sin[1], 50);
    expect_equal("cos pi/2", model.twiddle_cos[128], 0);
    expect_equal("sin pi", model.twiddle_sin[256], 0);

    // rotation by pi/4: (1000, 0) -> (1000 * 2896 + 2048) >>> 12 = 707
    re = 1000;
    im = 0;
    model.rotate(re, im, 64);
    expect_equal("rotate re", re, 707);
    expect_equal("rotate im", im, 707);
    re = -1000;
    im = 0;
    model.rotate(re, im, 64);
    expect_equal("rotate negative re", re, -707);
    re = 2047;
    im = 2047;
    model.rotate(re, im, 64);
    expect_equal("rotate saturates im", im, 2047);
  endtask

  // identity-like precoding, label levels and pilots reach u as expected
  task automatic test_precoding_and_pilots();
    logic [255:0] beats[$];
    int axis3[8] = '{-7, -5, -1, -3, 7, 5, 1, 3};
    int m;
    int label;
    bit all_zero;

    // H[0][0] = H[1][1] = 0.5, so u = (16384 L + 256) >>> 9 = 32 L
    diagonal_coef(16384);
    model.start_packet(2, 0, 0, 0);
    counting_beats(2, 0, 0, beats);
    model.push_symbol(beats);

    // link order and grids, 42 labels a beat, padding ignored
    expect_equal("label count", model.link_label_count, 1344);
    expect_equal("label 41", model.link_label[41], 41);
    expect_equal("label 42", model.link_label[42], 42);
    expect_equal("label 1343", model.link_label[1343], 1343 % 64);
    expect_equal("grid 3 of d=100", model.grid_label[3][model.data_tone[100]], (4 * 100 + 3) % 64);

    model.compute_symbol();
    for (int d = 0; d < 336; d += 7) begin
      m = model.data_tone[d];
      label = (4 * d) % 64;
      expect_equal($sformatf("chain 0 u re d=%0d", d), model.u_re[0][m], 32 * axis3[label % 8]);
      expect_equal($sformatf("chain 0 u im d=%0d", d), model.u_im[0][m], 32 * axis3[label / 8]);
      label = (4 * d + 3) % 64;
      expect_equal($sformatf("chain 3 u re d=%0d", d), model.u_re[3][m], 32 * axis3[label % 8]);
      expect_equal($sformatf("chain 3 u im d=%0d", d), model.u_im[3][m], 32 * axis3[label / 8]);
    end

    // rounding point: H = 16385 / 32768, so u = (16385 L + 256) >>> 9
    diagonal_coef(16385);
    model.start_packet(2, 0, 0, 0);
    counting_beats(2, 0, 1, beats);
    model.push_symbol(beats);
    model.compute_symbol();
    expect_equal("precoding rounding L=-5", model.u_re[0][model.data_tone[0]], -160);
    expect_equal("precoding rounding L=-7", model.u_im[0][model.data_tone[0]], -224);
    expect_equal("precoding rounding L=+5", model.u_re[0][model.data_tone[1]], 160);
    expect_equal("precoding rounding L=+3", model.u_im[0][model.data_tone[15]], 96);

    // pilots alternate from +512 at k=-150, first symbol positive
    expect_equal("pilot k=-150", model.u_re[0][tone_m(-150)], 512);
    expect_equal("pilot k=-130", model.u_re[1][tone_m(-130)], -512);
    expect_equal("pilot k=150", model.u_re[2][tone_m(150)], -512);
    expect_equal("pilot k=150 im", model.u_im[2][tone_m(150)], 0);

    // guard and DC are zero
    all_zero = 1;
    for (int m2 = 0; m2 < 512; m2++) begin
      if (model.kind[m2] == TONE_GUARD || model.kind[m2] == TONE_DC) begin
        if (model.u_re[1][m2] != 0 || model.u_im[1][m2] != 0) all_zero = 0;
      end
    end
    expect_true("guard and DC zero", all_zero);

    // fifth symbol has negative polarity
    for (int s = 1; s < 5; s++) begin
      model.push_symbol(beats);
      model.compute_symbol();
    end
    expect_equal("fifth symbol polarity", int'(model.pilot_polarity), 1);
    expect_equal("pilot k=-150 negated", model.u_re[0][tone_m(-150)], -512);
  endtask

  task automatic test_pairing_and_nulls();
    logic [255:0] beats[$];
    bit same;
    int group;
    bit zero;

    diagonal_coef(16384);
    model.start_packet(0, 1, 0, 0);
    counting_beats(0, 1, 0, beats);
    model.push_symbol(beats);
    expect_equal("paired label count", model.link_label_count, 672);
    same = 1;
    for (int m = 0; m < 512; m++) begin
      if (model.grid_label[0][m] != model.grid_label[2][m] || model.grid_label[1][m] != model.grid_label[3][m]) same = 0;
    end
    expect_true("pairing copies both channels", same);
    expect_equal("paired stream 1 of d=5", model.grid_label[1][model.data_tone[5]], (2 * 5 + 1) % 4);

    // an underrun in grid 1 nulls both chains of channel 0 only
    group = model.data_tone[40] / 4;
    model.null_group(1, group);
    model.compute_symbol();
    zero = 1;
    for (int b = 0; b < 4; b++) begin
      if (model.kind[4 * group + b] == TONE_DATA) begin
        if (model.u_re[0][4 * group + b] != 0 || model.u_re[1][4 * group + b] != 0) zero = 0;
      end
    end
    expect_true("nulled group zero on channel 0", zero);
    expect_true("nulled group intact on channel 1", model.u_re[2][model.data_tone[40]] != 0);
    expect_equal("null flag on tone_lab", int'(model.tone_labels(1, group / 2)[8 * (model.data_tone[40] % 8) + 7]), 1);
  endtask

  // prefix, body order, window blend and beat packing
  task automatic test_output();
    logic [255:0] beats[$];
    logic [159:0] tx[$];
    int previous_re[16];
    int previous_im[16];
    int prefix;
    int n;
    int expected_re;
    int expected_im;
    bit match;

    random_coef();
    model.start_packet(1, 0, 0, 2);
    prefix = 48;

    random_beats(1, 0, beats);
    model.push_symbol(beats);
    model.compute_symbol();
    for (int i = 0; i < 16; i++) begin
      previous_re[i] = model.x_re[2][i];
      previous_im[i] = model.x_im[2][i];
    end

    random_beats(1, 0, beats);
    model.push_symbol(beats);
    model.compute_symbol();
    model.get_beats(2, tx);
    expect_equal("tx beats at P=48", tx.size(), prefix / 8 + 64);

    match = 1;
    for (int s = 0; s < prefix + 512; s++) begin
      n = (s < prefix) ? 512 - prefix + s : s - prefix;
      expected_re = model.x_re[2][n];
      expected_im = model.x_im[2][n];
      if (s < 16) begin
        expected_re = (model.window_up[s] * expected_re + (256 - model.window_up[s]) * previous_re[s] + 128) >>> 8;
        expected_im = (model.window_up[s] * expected_im + (256 - model.window_up[s]) * previous_im[s] + 128) >>> 8;
      end
      expected_re = model.output_rounding(expected_re);
      expected_im = model.output_rounding(expected_im);
      if (int'($signed(tx[s / 8][20 * (s % 8) +: 10])) != expected_re) match = 0;
      if (int'($signed(tx[s / 8][20 * (s % 8) + 10 +: 10])) != expected_im) match = 0;
    end
    expect_true("prefix, window and body samples", match);

    // body sample 0 of chain 2 sits in beat P/8, bits [19:0]
    expect_equal("body start I", int'($signed(tx[prefix / 8][9:0])), model.output_rounding(model.x_re[2][0]));
  endtask

  task automatic test_transform();
    real max_error;
    real rms_error;
    real expected_re;
    real expected_im;
    real worst;
    real error;
    real dc_error;
    real dc_total;
    int k0;

    for (int k = 0; k < 512; k++) begin
      cos_table[k] = $cos(2.0 * PI * k / 512.0);
      sin_table[k] = $sin(2.0 * PI * k / 512.0);
    end

    // random input, no overflow at this amplitude
    dc_total = 0.0;
    for (int trial = 0; trial < 4; trial++) begin
      for (int m = 0; m < 512; m++) begin
        model.u_re[0][m] = $urandom_range(0, 511) - 256;
        model.u_im[0][m] = $urandom_range(0, 511) - 256;
      end
      model.run_transform(0);
      compare_dft($sformatf("random input %0d", trial), 0, max_error, rms_error, dc_error);
      dc_total += dc_error;
    end
    expect_true("rounding bias at n=0", dc_total / 4.0 >= DC_BIAS_LOW && dc_total / 4.0 <= DC_BIAS_HIGH);

    // a full 64-QAM symbol through random precoding
    random_coef();
    model.start_packet(2, 0, 0, 0);
    begin
      logic [255:0] beats[$];
      random_beats(2, 0, beats);
      model.push_symbol(beats);
    end
    model.compute_symbol();
    compare_dft("64-QAM symbol chain 1", 1, max_error, rms_error, dc_error);

    // tone k0 of amplitude 1024 gives 32 e^{+j 2 pi k0 n / 512}
    k0 = 37;
    for (int m = 0; m < 512; m++) begin
      model.u_re[0][m] = 0;
      model.u_im[0][m] = 0;
    end
    model.u_re[0][tone_m(k0)] = 1024;
    model.run_transform(0);
    worst = 0.0;
    for (int n = 0; n < 512; n++) begin
      expected_re = 32.0 * cos_table[(k0 * n) % 512];
      expected_im = 32.0 * sin_table[(k0 * n) % 512];
      error = model.x_re[0][n] - expected_re;
      if (error < 0) error = -error;
      if (error > worst) worst = error;
      error = model.x_im[0][n] - expected_im;
      if (error < 0) error = -error;
      if (error > worst) worst = error;
    end
    $display("tone k=%0d: max error %0.3f LSB", k0, worst);
    expect_true("single tone exponential", worst <= 1.5);
    expect_equal("single tone x[0] re", model.x_re[0][0], 32);

    // tone at DC gives a constant
    model.u_re[0][tone_m(k0)] = 0;
    model.u_re[0][tone_m(0)] = 1024;
    model.run_transform(0);
    expect_true("DC tone constant", model.x_re[0][0] == 32 && model.x_re[0][301] == 32 && model.x_im[0][77] == 0);
  endtask

  // same linear congruential input as transform_vectors.py
  function automatic void congruential_input(int seed, int amplitude);
    longint unsigned state;
    int values[2];
    state = longint'(seed);
    for (int m = 0; m < 512; m++) begin
      for (int part = 0; part < 2; part++) begin
        state = (state * 1103515245 + 12345) % (64'd1 << 31);
        values[part] = int'((state >> 8) % longint'(2 * amplitude)) - amplitude;
      end
      model.u_re[0][m] = values[0];
      model.u_im[0][m] = values[1];
    end
  endfunction

  function automatic longint transform_checksum();
    longint total;
    total = 0;
    for (int n = 0; n < 512; n++) begin
      total += longint'(model.x_re[0][n]) * (2 * n + 1) + longint'(model.x_im[0][n]) * (2 * n + 2);
    end
    return total;
  endfunction

  // bit-exact against the second implementation, with and without saturation
  task automatic test_transform_vectors();
    congruential_input(1, 256);
    model.run_transform(0);
    checks++;
    if (transform_checksum() != TRANSFORM_CHECKSUM_SMALL) begin
      failures++;
      $display("FAIL transform checksum, amplitude 256: got %0d, expected %0d", transform_checksum(), TRANSFORM_CHECKSUM_SMALL);
    end
    expect_equal("vector 1 x[0] re", model.x_re[0][0], 128);
    expect_equal("vector 1 x[511] im", model.x_im[0][511], 100);
    congruential_input(2, 2048);
    model.run_transform(0);
    checks++;
    if (transform_checksum() != TRANSFORM_CHECKSUM_FULL) begin
      failures++;
      $display("FAIL transform checksum, amplitude 2048: got %0d, expected %0d", transform_checksum(), TRANSFORM_CHECKSUM_FULL);
    end
    expect_equal("vector 2 x[511] re", model.x_re[0][511], 1610);
  endtask

  // a tone of amplitude 2^(W-2) gives 2^(W-7) e^{+j 2 pi k0 n / 512} at every W
  task automatic test_word_lengths();
    otx_model other;
    real expected;
    real error;
    real worst;
    int k0;
    k0 = -91;
    for (int width = 11; width <= 14; width++) begin
      other = new(width);
      other.u_re[0][tone_m(k0)] = 1 << (width - 2);
      other.run_transform(0);
      worst = 0.0;
      for (int n = 0; n < 512; n++) begin
        expected = (2.0 ** (width - 7)) * cos_table[((k0 + 512) * n) % 512];
        error = other.x_re[0][n] - expected;
        if (error < 0) error = -error;
        if (error > worst) worst = error;
        expected = (2.0 ** (width - 7)) * sin_table[((k0 + 512) * n) % 512];
        error = other.x_im[0][n] - expected;
        if (error < 0) error = -error;
        if (error > worst) worst = error;
      end
      $display("W=%0d tone k=%0d: max error %0.3f LSB", width, k0, worst);
      expect_true($sformatf("W=%0d single tone", width), worst <= 1.5);
    end
  endtask

  // ==========================================================================
  // Runtime workload
  // ==========================================================================

  task automatic run_workload(int symbols);
    logic [255:0] beats[$];
    logic [159:0] tx[$];
    longint checksum;
    random_coef();
    model.start_packet(2, 0, 2, 2);
    checksum = 0;
    for (int s = 0; s < symbols; s++) begin
      random_beats(2, 0, beats);
      model.push_symbol(beats);
      model.compute_symbol();
      for (int chain = 0; chain < 4; chain++) begin
        model.get_beats(chain, tx);
        checksum += longint'(tx[0][19:0]);
      end
    end
    $display("workload: %0d symbols of four chains, checksum %0d", symbols, checksum);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    int symbols;
    failures = 0;
    checks = 0;
    model = new(12);

    if ($value$plusargs("symbols=%d", symbols)) begin
      run_workload(symbols);
      $display("MODEL WORKLOAD DONE");
      $finish;
    end

    test_tone_map();
    test_gray();
    test_polarity();
    test_beats_per_symbol();
    test_window_weights();
    test_rounding();
    test_precoding_and_pilots();
    test_pairing_and_nulls();
    test_output();
    test_transform();
    test_transform_vectors();
    test_word_lengths();

    $display("%0d checks, %0d failed", checks, failures);
    if (failures == 0) begin
      $display("MODEL TEST PASS");
    end else begin
      $error("MODEL TEST FAIL");
    end
    $finish;
  end

endmodule
