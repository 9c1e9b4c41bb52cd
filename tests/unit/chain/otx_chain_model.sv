// ============================================================================
// otx_chain_model.sv    Bit-exact chain reference for the unit testbench
// ============================================================================

package otx_chain_model;

  localparam int W = 11;

  // start cycle to out_first cycle of the transform in use
  localparam int XFORM_LATENCY = 144;

  typedef struct {
    int re;
    int im;
  } sample_t;

  typedef sample_t symbol_t [512];

  // --------------------------------------------------------------------------
  // Arithmetic helpers
  // --------------------------------------------------------------------------

  function automatic int saturate(longint value, int bits);
    longint top;
    top = (longint'(1) <<< (bits - 1)) - 1;
    if (value > top) return int'(top);
    if (value < -top - 1) return int'(-top - 1);
    return int'(value);
  endfunction

  function automatic int round_away(real value);
    if (value >= 0.0) return $rtoi(value + 0.5);
    return -$rtoi(-value + 0.5);
  endfunction

  function automatic int bit_reverse(int value, int bits);
    int result;
    result = 0;
    for (int i = 0; i < bits; i++) begin
      result = (result << 1) | ((value >> i) & 1);
    end
    return result;
  endfunction

  function automatic sample_t butterfly_sum(sample_t a, sample_t b, bit negate_b, bit scale);
    sample_t result;
    int re;
    int im;
    re = negate_b ? a.re - b.re : a.re + b.re;
    im = negate_b ? a.im - b.im : a.im + b.im;
    if (scale) begin
      result.re = (re + 1) >>> 1;
      result.im = (im + 1) >>> 1;
    end else begin
      result.re = saturate(re, W);
      result.im = saturate(im, W);
    end
    return result;
  endfunction

  function automatic sample_t times_j(sample_t a);
    sample_t result;
    result.re = saturate(-a.im, W);
    result.im = a.re;
    return result;
  endfunction

  function automatic sample_t rotate(sample_t a, real theta);
    sample_t result;
    longint c;
    longint s;
    longint half;
    c = round_away((2.0 ** W) * $cos(theta));
    s = round_away((2.0 ** W) * $sin(theta));
    half = longint'(1) <<< (W - 1);
    result.re = saturate((a.re * c - a.im * s + half) >>> W, W);
    result.im = saturate((a.re * s + a.im * c + half) >>> W, W);
    return result;
  endfunction

  // --------------------------------------------------------------------------
  // Transform: four 128-point radix-2^2 lanes and a four-point combine
  // --------------------------------------------------------------------------

  function automatic void transform(input symbol_t u, output symbol_t x);
    localparam real PI = 3.14159265358979323846;
    sample_t lane [4][128];
    sample_t value [4];
    sample_t a;
    sample_t b;
    sample_t sum0;
    sample_t sum1;
    sample_t sum2;
    sample_t sum3;
    int block;
    int quarter;
    int r;
    int i;
    int p;
    int stage;
    int rotation [4];

    rotation = '{0, 2, 1, 3};

    for (int band = 0; band < 4; band++) begin
      for (int index = 0; index < 128; index++) begin
        lane[band][index] = u[4 * index + band];
      end

      for (int pair = 0; pair < 3; pair++) begin
        block = 128 >> (2 * pair);
        quarter = block / 4;
        stage = 2 * pair + 1;
        for (int base = 0; base < 128; base += block) begin
          for (int k = 0; k < block / 2; k++) begin
            a = lane[band][base + k];
            b = lane[band][base + k + block / 2];
            lane[band][base + k]             = butterfly_sum(a, b, 1'b0, 1'b1);
            lane[band][base + k + block / 2] = butterfly_sum(a, b, 1'b1, 1'b1);
          end
          for (int t = 3 * quarter; t < block; t++) begin
            lane[band][base + t] = times_j(lane[band][base + t]);
          end
          for (int offset = 0; offset < block; offset += block / 2) begin
            for (int k = 0; k < quarter; k++) begin
              a = lane[band][base + offset + k];
              b = lane[band][base + offset + k + quarter];
              lane[band][base + offset + k]           = butterfly_sum(a, b, 1'b0, 1'b0);
              lane[band][base + offset + k + quarter] = butterfly_sum(a, b, 1'b1, 1'b0);
            end
          end
          for (int t = 0; t < block; t++) begin
            r = rotation[t / quarter];
            i = t % quarter;
            if (r * i != 0) begin
              lane[band][base + t] = rotate(lane[band][base + t], 2.0 * PI * r * i / block);
            end
          end
        end
      end

      for (int t = 0; t < 128; t += 2) begin
        a = lane[band][t];
        b = lane[band][t + 1];
        lane[band][t]     = butterfly_sum(a, b, 1'b0, 1'b1);
        lane[band][t + 1] = butterfly_sum(a, b, 1'b1, 1'b1);
      end
    end

    for (int t = 0; t < 128; t++) begin
      p = bit_reverse(t, 7);
      for (int band = 0; band < 4; band++) begin
        value[band] = lane[band][t];
        if (band * p != 0) begin
          value[band] = rotate(value[band], 2.0 * PI * band * p / 512.0);
        end
      end
      sum0 = butterfly_sum(value[0], value[2], 1'b0, 1'b1);
      sum2 = butterfly_sum(value[0], value[2], 1'b1, 1'b1);
      sum1 = butterfly_sum(value[1], value[3], 1'b0, 1'b1);
      sum3 = times_j(butterfly_sum(value[1], value[3], 1'b1, 1'b1));
      x[p]       = butterfly_sum(sum0, sum1, 1'b0, 1'b0);
      x[p + 256] = butterfly_sum(sum0, sum1, 1'b1, 1'b0);
      x[p + 128] = butterfly_sum(sum2, sum3, 1'b0, 1'b0);
      x[p + 384] = butterfly_sum(sum2, sum3, 1'b1, 1'b0);
    end

    for (int n = 1; n < 512; n += 2) begin
      x[n].re = saturate(-x[n].re, W);
      x[n].im = saturate(-x[n].im, W);
    end
  endfunction

  // largest and RMS distance from the exact inverse transform scaled by 1/32
  function automatic real float_distance(input symbol_t u, input symbol_t x, output real rms);
    localparam real PI = 3.14159265358979323846;
    real re;
    real im;
    real theta;
    real sign;
    real worst;
    worst = 0.0;
    rms = 0.0;
    for (int n = 0; n < 512; n++) begin
      re = 0.0;
      im = 0.0;
      for (int m = 0; m < 512; m++) begin
        theta = 2.0 * PI * ((m * n) % 512) / 512.0;
        re += u[m].re * $cos(theta) - u[m].im * $sin(theta);
        im += u[m].re * $sin(theta) + u[m].im * $cos(theta);
      end
      sign = n % 2 == 1 ? -1.0 : 1.0;
      re = sign * re / 32.0 - x[n].re;
      im = sign * im / 32.0 - x[n].im;
      rms += re * re + im * im;
      if (re < 0.0) re = -re;
      if (im < 0.0) im = -im;
      if (re > worst) worst = re;
      if (im > worst) worst = im;
    end
    rms = $sqrt(rms / 1024.0);
    return worst;
  endfunction

  // --------------------------------------------------------------------------
  // Tone map, points and precoding
  // --------------------------------------------------------------------------

  // 0 data, 1 zero, 2 pilot
  function automatic int tone_kind(int m, output int pilot_index);
    int k;
    int magnitude;
    k = m - 256;
    magnitude = k < 0 ? -k : k;
    pilot_index = -1;
    if (magnitude >= 178 || magnitude <= 1) return 1;
    if (magnitude >= 10 && magnitude <= 150 && (magnitude - 10) % 20 == 0) begin
      pilot_index = k < 0 ? (k + 150) / 20 : 8 + (k - 10) / 20;
      return 2;
    end
    return 0;
  endfunction

  function automatic int level(int bits, int count);
    int gray2 [4];
    int gray3 [8];
    gray2 = '{-3, -1, 3, 1};
    gray3 = '{-7, -5, -1, -3, 7, 5, 1, 3};
    case (count)
      1:       return (bits & 1) ? 1 : -1;
      2:       return gray2[bits & 3];
      default: return gray3[bits & 7];
    endcase
  endfunction

  // labels of one stream: 8 bits each; coef: H[a][s] as {Q, I} 16-bit pairs
  function automatic sample_t precode(int modulation, bit [7:0] label0, bit [7:0] label1,
                                      bit [63:0] coef);
    sample_t result;
    int count;
    int li [2];
    int lq [2];
    int hi [2];
    int hq [2];
    longint z_re;
    longint z_im;
    bit [7:0] labels [2];
    count = modulation == 0 ? 1 : modulation == 1 ? 2 : 3;
    labels[0] = label0;
    labels[1] = label1;
    z_re = 0;
    z_im = 0;
    for (int s = 0; s < 2; s++) begin
      li[s] = level(labels[s] & ((1 << count) - 1), count);
      lq[s] = level((labels[s] >> count) & ((1 << count) - 1), count);
      hi[s] = int'($signed(coef[32 * s +: 16]));
      hq[s] = int'($signed(coef[32 * s + 16 +: 16]));
      z_re += hi[s] * li[s] - hq[s] * lq[s];
      z_im += hi[s] * lq[s] + hq[s] * li[s];
    end
    result.re = saturate((z_re + (longint'(1) <<< (20 - W))) >>> (21 - W), W);
    result.im = saturate((z_im + (longint'(1) <<< (20 - W))) >>> (21 - W), W);
    return result;
  endfunction

  // --------------------------------------------------------------------------
  // Prefix, window and rounding to the port
  // --------------------------------------------------------------------------

  function automatic int window_rise(int index, int length);
    localparam real PI = 3.14159265358979323846;
    real s;
    s = $sin(PI * (index + 0.5) / (2.0 * length));
    return round_away(256.0 * s * s);
  endfunction

  function automatic int to_port(int value);
    return saturate((value + (1 <<< (W - 11))) >>> (W - 10), 10);
  endfunction

  // the P + 512 port samples of one symbol, I in [9:0] and Q in [19:10]
  function automatic void emit(input symbol_t x, input symbol_t previous, input int prefix,
                               input int overlap, input bit packet_first,
                               ref bit [19:0] samples [$]);
    sample_t s;
    int wu;
    int wd;
    int pre_re;
    int pre_im;
    samples.delete();
    for (int i = 0; i < prefix + 512; i++) begin
      s = i < prefix ? x[512 - prefix + i] : x[i - prefix];
      if (i < overlap) begin
        wu = window_rise(i, overlap);
        wd = 256 - wu;
        pre_re = packet_first ? 0 : previous[i].re;
        pre_im = packet_first ? 0 : previous[i].im;
        s.re = (wu * s.re + wd * pre_re + 128) >>> 8;
        s.im = (wu * s.im + wd * pre_im + 128) >>> 8;
      end
      samples.push_back({10'(to_port(s.im)), 10'(to_port(s.re))});
    end
  endfunction

endpackage
