// ------------------------------------------------------------------------------
// touba_stim_pkg.sv : channel and burst stimulus for the testbench
// ------------------------------------------------------------------------------

package touba_stim_pkg;

  import touba_model_pkg::*;

  localparam real TWO_PI = 6.283185307179586;

  int stuck_draws = 0;

  // ============================================================================
  // Random numbers
  // ============================================================================

  function automatic real uniform();
    return (real'($urandom) + 0.5) / 4294967296.0;
  endfunction

  function automatic int range(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic real gaussian();
    real u1;
    real u2;
    u1 = uniform();
    u2 = uniform();
    return $sqrt(-2.0 * $ln(u1)) * $cos(TWO_PI * u2);
  endfunction

  function automatic int clip12(real value);
    int rounded;
    rounded = int'(value);
    if (rounded > 2047)
      return 2047;
    if (rounded < -2048)
      return -2048;
    return rounded;
  endfunction

  // ============================================================================
  // Channel of one burst
  // ============================================================================

  // h(t) = gain exp(j (phase + rotation t)), t counted in the burst's own
  // symbols, with complex Gaussian noise of deviation sigma per component,
  // scaled slot by slot where a noise profile is set.
  class channel;
    real gain;
    real phase;
    real rotation;
    real sigma;
    real slot_noise [$];
    int  labels [$];

    function new(real gain_value, real phase_value, real rotation_value, real sigma_value);
      gain     = gain_value;
      phase    = phase_value;
      rotation = rotation_value;
      sigma    = sigma_value;
    endfunction

    // Noise deviation of each slot drawn log-uniformly over swing^-1 to
    // swing times sigma, alternately from the lower and the upper half of
    // that range so that the noise variance moves at every pilot block
    function void vary_noise(int slots, real swing);
      slot_noise.delete();
      for (int n = 0; n < slots; n++) begin
        real exponent;
        exponent = (n % 2 == 0) ? -uniform() : uniform();
        slot_noise.push_back($pow(swing, exponent));
      end
    endfunction

    function void receive(int t, real x_i, real x_q, output int y_i, output int y_q);
      real h_i;
      real h_q;
      real deviation;
      h_i       = gain * $cos(phase + rotation * t);
      h_q       = gain * $sin(phase + rotation * t);
      deviation = sigma;
      if (t / SLOT_SYMBOLS < slot_noise.size())
        deviation = sigma * slot_noise[t / SLOT_SYMBOLS];
      y_i = clip12(h_i * x_i - h_q * x_q + deviation * gaussian());
      y_q = clip12(h_i * x_q + h_q * x_i + deviation * gaussian());
    endfunction

    // A burst of `count` symbols (a whole burst is burst_len * 128) through
    // this channel, with random data and the labels sent kept for self-tests
    function demod_burst transmit(demod_config cfg, int carrier, bit apsk, int burst_len,
                                  int count);
      demod_burst burst;
      int         table_index;
      int         used;
      burst       = new(carrier, apsk, burst_len);
      table_index = apsk ? 1 : 0;
      used        = apsk ? 32 : 16;
      labels.delete();
      for (int t = 0; t < count; t++) begin
        int  position;
        int  y_i;
        int  y_q;
        real x_i;
        real x_q;
        position = t % SLOT_SYMBOLS;
        if (position < PILOTS) begin
          x_i = real'(pilot_real(position));
          x_q = real'(pilot_imag(position));
        end else begin
          int label;
          label = int'($urandom % used);
          labels.push_back(label);
          x_i = real'(cfg.point_i[table_index][label]) / 128.0;
          x_q = real'(cfg.point_q[table_index][label]) / 128.0;
        end
        receive(t, x_i, x_q, y_i, y_q);
        burst.add_symbol(y_i, y_q);
      end
      return burst;
    endfunction

    // With a swing above 1, the noise varies slot by slot, and the burst is
    // drawn again until no two neighbouring slots closed by a pilot block
    // share a reciprocal. stuck_draws counts the bursts that never get there.
    function demod_burst transmit_varied(demod_config cfg, int carrier, bit apsk, int burst_len,
                                         int count, real swing);
      demod_burst burst;
      if (swing <= 1.0)
        return transmit(cfg, carrier, apsk, burst_len, count);
      for (int draw = 0; draw < 20; draw++) begin
        longint signal_sum;
        longint noise_sum;
        int     inv [2];
        int     msb [2];
        bit     distinct;
        vary_noise((count + SLOT_SYMBOLS - 1) / SLOT_SYMBOLS, swing);
        burst = transmit(cfg, carrier, apsk, burst_len, count);
        demod_burst_pilots(burst, signal_sum, noise_sum);
        distinct = 1;
        for (int m = 8; m < burst.blocks; m++) begin
          reciprocal(burst.noise_var[m], inv[m % 2], msb[m % 2]);
          if (m > 8 && inv[0] == inv[1] && msb[0] == msb[1])
            distinct = 0;
        end
        if (distinct)
          return burst;
      end
      stuck_draws++;
      return burst;
    endfunction
  endclass

endpackage

