// ------------------------------------------------------------------------------
// touba_model_pkg.sv : bit-true reference model of the demodulator datapath
// ------------------------------------------------------------------------------

package touba_model_pkg;

  // ============================================================================
  // Sizes
  // ============================================================================

  localparam int SLOT_SYMBOLS = 128;
  localparam int PILOTS       = 4;
  localparam int DATA_SYMBOLS = 124;
  localparam int ANCHORS      = 16;
  localparam int TAPS         = 16;
  localparam int CLASSES      = 5;
  localparam int POINTS       = 32;
  localparam int MAX_SLOTS    = 256;

  localparam int SLOT_DATA    = 0;
  localparam int SLOT_MARKER  = 1;

  // round(256 log2(1 + i / 64))
  localparam int LOG2_TABLE [64] = '{
      0,   6,  11,  17,  22,  28,  33,  38,  44,  49,  54,  59,  63,  68,  73,  78,
     82,  87,  92,  96, 100, 105, 109, 113, 118, 122, 126, 130, 134, 138, 142, 146,
    150, 154, 157, 161, 165, 169, 172, 176, 179, 183, 186, 190, 193, 197, 200, 203,
    207, 210, 213, 216, 220, 223, 226, 229, 232, 235, 238, 241, 244, 247, 250, 253
  };

  // ============================================================================
  // Small helpers
  // ============================================================================

  function automatic longint sign_extend(longint value, int width);
    longint mask;
    mask = (64'sd1 <<< width) - 1;
    value = value & mask;
    if (value[width-1])
      value = value - (64'sd1 <<< width);
    return value;
  endfunction

  function automatic longint saturate(longint value, int width);
    longint top;
    longint bottom;
    top    = (64'sd1 <<< (width - 1)) - 1;
    bottom = -(64'sd1 <<< (width - 1));
    if (value > top)
      return top;
    if (value < bottom)
      return bottom;
    return value;
  endfunction

  function automatic int leading_one(longint value);
    int position;
    position = 0;
    for (int b = 0; b < 63; b++)
      if (value[b])
        position = b;
    return position;
  endfunction

  // Six bits below the leading one, padded with zeros when it is below bit 6
  function automatic int fraction_bits(longint value, int msb);
    if (msb >= 6)
      return int'((value >> (msb - 6)) & 63);
    return int'((value << (6 - msb)) & 63);
  endfunction

  function automatic int pilot_real(int k);
    return (k == 0 || k == 3) ? 1 : -1;
  endfunction

  function automatic int pilot_imag(int k);
    return (k < 2) ? 1 : -1;
  endfunction

  // ============================================================================
  // Pilot estimate and noise
  // ============================================================================

  function automatic void pilot_estimate(input int yi [PILOTS], input int yq [PILOTS],
                                         output int ei, output int eq);
    longint sum_i;
    longint sum_q;
    sum_i = 0;
    sum_q = 0;
    for (int k = 0; k < PILOTS; k++) begin
      sum_i += yi[k] * pilot_real(k) + yq[k] * pilot_imag(k);
      sum_q += yq[k] * pilot_real(k) - yi[k] * pilot_imag(k);
    end
    ei = int'(sign_extend(sum_i, 16));
    eq = int'(sign_extend(sum_q, 16));
  endfunction

  function automatic longint block_noise(int yi [PILOTS], int yq [PILOTS], int ei, int eq);
    longint power;
    power = 0;
    for (int k = 0; k < PILOTS; k++) begin
      longint rotated_i;
      longint rotated_q;
      longint residual_i;
      longint residual_q;
      rotated_i  = longint'(ei) * pilot_real(k) - longint'(eq) * pilot_imag(k);
      rotated_q  = longint'(ei) * pilot_imag(k) + longint'(eq) * pilot_real(k);
      residual_i = (8 * longint'(yi[k]) - rotated_i) >>> 3;
      residual_q = (8 * longint'(yq[k]) - rotated_q) >>> 3;
      power += residual_i * residual_i + residual_q * residual_q;
    end
    return (power >> 2) & 64'h0FFF_FFFF;
  endfunction

  function automatic longint update_variance(longint variance, longint noise, bit first);
    if (first)
      return noise & 64'h0FFF_FFFF;
    return (variance - (variance >> 3) + (noise >> 3)) & 64'h0FFF_FFFF;
  endfunction

  function automatic void reciprocal(input longint variance, output int inv, output int msb);
    longint value;
    int idx;
    value = (variance == 0) ? 1 : variance;
    msb   = leading_one(value);
    idx   = fraction_bits(value, msb);
    inv   = (1 << 19) / (64 + idx);
  endfunction

  // ============================================================================
  // Anchors and interpolation
  // ============================================================================

  function automatic int anchor_value(int taps [TAPS], int window [TAPS]);
    longint sum;
    sum = 0;
    for (int j = 0; j < TAPS; j++)
      sum += longint'(taps[j]) * longint'(window[j]);
    return int'(saturate((sum + (64'sd1 <<< 14)) >>> 15, 16));
  endfunction

  function automatic int interpolate(int anchor_here, int anchor_next, int group, int offset);
    if (group == ANCHORS - 1 || offset == 0)
      return anchor_here;
    return anchor_here + (((anchor_next - anchor_here) * offset) >>> 3);
  endfunction

  // ============================================================================
  // Metrics and LLRs
  // ============================================================================

  function automatic logic [29:0] demap(int yi, int yq, int hi, int hq, bit apsk,
                                        int point_i [POINTS], int point_q [POINTS],
                                        int inv, int msb);
    longint zi;
    longint zq;
    longint zsi;
    longint zsq;
    longint gain;
    longint metric [POINTS];
    int     used;
    int     bits;
    logic [29:0] word;

    zi   = longint'(yi) * hi + longint'(yq) * hq;
    zq   = longint'(yq) * hi - longint'(yi) * hq;
    zsi  = zi >>> 12;
    zsq  = zq >>> 12;
    gain = (longint'(hi) * hi + longint'(hq) * hq) >> 16;

    used = apsk ? 32 : 16;
    bits = apsk ? 5 : 4;
    for (int k = 0; k < used; k++) begin
      longint energy;
      energy    = point_i[k] * point_i[k] + point_q[k] * point_q[k];
      metric[k] = gain * energy - 128 * (zsi * point_i[k] + zsq * point_q[k]);
    end

    word = '0;
    for (int b = 0; b < bits; b++) begin
      longint min0;
      longint min1;
      longint difference;
      longint scaled;
      bit     have0;
      bit     have1;
      have0 = 0;
      have1 = 0;
      min0  = 0;
      min1  = 0;
      for (int k = 0; k < used; k++) begin
        if (k[b] == 1'b0) begin
          if (!have0 || metric[k] < min0)
            min0 = metric[k];
          have0 = 1;
        end else begin
          if (!have1 || metric[k] < min1)
            min1 = metric[k];
          have1 = 1;
        end
      end
      difference = (min1 - min0) >>> 8;
      scaled     = (difference * inv + (64'sd1 <<< (7 + msb))) >>> (8 + msb);
      word[6*b +: 6] = 6'(saturate(scaled, 6));
    end
    return word;
  endfunction

  // ============================================================================
  // SNR report
  // ============================================================================

  function automatic int log2q(longint value);
    int msb;
    if (value == 0)
      return 0;
    msb = leading_one(value);
    return 256 * msb + LOG2_TABLE[fraction_bits(value, msb)];
  endfunction

  function automatic int snr_q88(longint signal, longint noise);
    longint difference;
    difference = longint'(log2q(signal) - log2q(noise));
    return int'(saturate((difference * 771 + 128) >>> 8, 16));
  endfunction

  // ============================================================================
  // Configuration seen by the datapath
  // ============================================================================

  class demod_config;
    int point_i [2][POINTS];
    int point_q [2][POINTS];
    int taps    [CLASSES][ANCHORS][TAPS];

    // Table word {Sq[7:0], Si[7:0]}
    function void set_point(int table_index, int k, logic [31:0] word);
      point_i[table_index][k] = int'(sign_extend(longint'(word[7:0]), 8));
      point_q[table_index][k] = int'(sign_extend(longint'(word[15:8]), 8));
    endfunction

    // Coefficient word W = 128 c + 8 a + m
    function void set_coefficient(int word_index, logic [31:0] word);
      int class_index;
      int anchor;
      int m;
      class_index = word_index / 128;
      anchor      = (word_index / 8) % 16;
      m           = word_index % 8;
      taps[class_index][anchor][2*m]     = int'(sign_extend(longint'(word[15:0]), 16));
      taps[class_index][anchor][2*m + 1] = int'(sign_extend(longint'(word[31:16]), 16));
    endfunction
  endclass

  // ============================================================================
  // One burst of one carrier
  // ============================================================================

  class demod_burst;
    // Stimulus: symbols as the framer takes them, in burst order
    int carrier;
    bit apsk;
    int burst_len;
    int sym_i [$];
    int sym_q [$];
    int slot_class [MAX_SLOTS];

    // Expected results
    int          blocks;
    int          est_i [$];
    int          est_q [$];
    longint      noise_var [$];
    int          slot_kind [$];
    logic [29:0] llr [$];
    bit          snr_valid;
    int          snr;
    longint      final_variance;

    function new(int carrier_index, bit modulation_apsk, int slots);
      carrier   = carrier_index;
      apsk      = modulation_apsk;
      burst_len = (slots == 0) ? MAX_SLOTS : slots;
      foreach (slot_class[n])
        slot_class[n] = 0;
    endfunction

    function void add_symbol(int i_value, int q_value);
      sym_i.push_back(i_value);
      sym_q.push_back(q_value);
    endfunction

    function int symbols();
      return sym_i.size();
    endfunction

    // Words expected for slot n (124 data words, or one marker)
    function logic [29:0] word(int slot, int d);
      return llr[slot * DATA_SYMBOLS + d];
    endfunction
  endclass

  // Estimates and noise variance of every complete pilot block, and the
  // burst's sums for the SNR report
  function automatic void demod_burst_pilots(demod_burst burst, output longint signal_sum,
                                             output longint noise_sum);
    int     count;
    int     complete_blocks;
    longint variance;

    count = burst.symbols();
    complete_blocks = 0;
    for (int s = 0; s < burst.burst_len; s++)
      if (SLOT_SYMBOLS * s + PILOTS <= count)
        complete_blocks = s + 1;
    burst.blocks = complete_blocks;

    burst.est_i.delete();
    burst.est_q.delete();
    burst.noise_var.delete();

    variance   = 0;
    signal_sum = 0;
    noise_sum  = 0;
    for (int m = 0; m < complete_blocks; m++) begin
      int     yi [PILOTS];
      int     yq [PILOTS];
      int     ei;
      int     eq;
      longint noise;
      for (int k = 0; k < PILOTS; k++) begin
        yi[k] = burst.sym_i[SLOT_SYMBOLS * m + k];
        yq[k] = burst.sym_q[SLOT_SYMBOLS * m + k];
      end
      pilot_estimate(yi, yq, ei, eq);
      noise    = block_noise(yi, yq, ei, eq);
      variance = update_variance(variance, noise, m == 0);
      burst.est_i.push_back(ei);
      burst.est_q.push_back(eq);
      burst.noise_var.push_back(variance);
      signal_sum += (longint'(ei) * ei + longint'(eq) * eq) >> 6;
      noise_sum  += noise;
    end
    burst.final_variance = variance;
  endfunction

  // Runs the whole burst through the model: estimates, variance, windows,
  // anchors, LLRs of every closed slot, and the SNR report.
  function automatic void demod_burst_run(demod_config cfg, demod_burst burst);
    int     count;
    int     complete_blocks;
    longint signal_sum;
    longint noise_sum;

    demod_burst_pilots(burst, signal_sum, noise_sum);
    count           = burst.symbols();
    complete_blocks = burst.blocks;
    burst.slot_kind.delete();
    burst.llr.delete();

    // Slots, in closing order
    for (int n = 0; n < complete_blocks; n++) begin
      int     last;
      int     inv;
      int     msb;
      int     window_i [TAPS];
      int     window_q [TAPS];
      int     anchor_i [ANCHORS];
      int     anchor_q [ANCHORS];
      int     class_index;
      int     table_index;

      if (SLOT_SYMBOLS * (n + 1) > count) begin
        burst.slot_kind.push_back(SLOT_MARKER);
        for (int d = 0; d < DATA_SYMBOLS; d++)
          burst.llr.push_back('0);
        continue;
      end
      burst.slot_kind.push_back(SLOT_DATA);

      last = (n + 8 < complete_blocks) ? n + 8 : complete_blocks - 1;
      reciprocal(burst.noise_var[last], inv, msb);

      for (int j = 0; j < TAPS; j++) begin
        int block;
        block = n - 7 + j;
        if (block < 0)
          block = 0;
        if (block > last)
          block = last;
        window_i[j] = burst.est_i[block];
        window_q[j] = burst.est_q[block];
      end

      class_index = burst.slot_class[n];
      for (int a = 0; a < ANCHORS; a++) begin
        anchor_i[a] = anchor_value(cfg.taps[class_index][a], window_i);
        anchor_q[a] = anchor_value(cfg.taps[class_index][a], window_q);
      end

      table_index = burst.apsk ? 1 : 0;
      for (int d = 0; d < DATA_SYMBOLS; d++) begin
        int group;
        int offset;
        int hi;
        int hq;
        int position;
        group    = d >> 3;
        offset   = d & 7;
        hi       = interpolate(anchor_i[group], (group < ANCHORS - 1) ? anchor_i[group + 1] : 0,
                               group, offset);
        hq       = interpolate(anchor_q[group], (group < ANCHORS - 1) ? anchor_q[group + 1] : 0,
                               group, offset);
        position = SLOT_SYMBOLS * n + PILOTS + d;
        burst.llr.push_back(demap(burst.sym_i[position], burst.sym_q[position], hi, hq,
                                  burst.apsk, cfg.point_i[table_index],
                                  cfg.point_q[table_index], inv, msb));
      end
    end

    // SNR report
    burst.snr_valid = (complete_blocks > 0);
    burst.snr       = burst.snr_valid ? snr_q88(signal_sum, noise_sum) : 0;
  endfunction

endpackage
