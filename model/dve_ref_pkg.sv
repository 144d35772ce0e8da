// ============================================================================
// dve_ref_pkg.sv   Bit-exact reference model of the estimator
// ============================================================================

package dve_ref_pkg;

  localparam int SLOTS   = 32;
  localparam int GROUPS  = 64;
  localparam int PAIRS   = 4;
  localparam int STREAMS = 256;
  localparam int BINS    = 32;

  localparam int ALPHA_RESET = 16'h4000;
  localparam int BETA_RESET  = 16'h0800;

  typedef struct {
    int          alpha;
    int          beta;
    logic [255:0] mask;
  } dve_config_t;

  // ==========================================================================
  // Rounding and saturation
  // ==========================================================================

  // Signed RNE(value / 2^shift)
  function automatic longint rne_shift(longint value, int shift);
    longint quotient;
    longint remainder;
    longint half;
    quotient  = value >>> shift;
    remainder = value - (quotient <<< shift);
    half      = longint'(1) <<< (shift - 1);
    if (remainder > half || (remainder == half && quotient[0])) begin
      quotient = quotient + 1;
    end
    return quotient;
  endfunction

  // RNE(numerator / denominator) of non-negative operands
  function automatic longint unsigned rne_divide(longint unsigned numerator, longint unsigned denominator);
    longint unsigned quotient;
    longint unsigned remainder;
    quotient  = numerator / denominator;
    remainder = numerator - quotient * denominator;
    if (2 * remainder > denominator || (2 * remainder == denominator && quotient[0])) begin
      quotient = quotient + 1;
    end
    return quotient;
  endfunction

  function automatic longint saturate(longint value, int bits);
    longint upper;
    longint lower;
    upper = (longint'(1) <<< (bits - 1)) - 1;
    lower = -(longint'(1) <<< (bits - 1));
    if (value > upper) begin
      return upper;
    end
    if (value < lower) begin
      return lower;
    end
    return value;
  endfunction

  function automatic int round_real(real value);
    if (value >= 0.0) begin
      return $rtoi(value + 0.5);
    end
    return -$rtoi(0.5 - value);
  endfunction

  // ==========================================================================
  // Tables
  // ==========================================================================

  function automatic int seed_entry(int index);
    int divisor;
    divisor = 129 + 2 * index;
    return ((1 << 23) + divisor) / (2 * divisor);
  endfunction

  function automatic int hann_entry(int n);
    return round_real(32768.0 * (1.0 - $cos(2.0 * 3.14159265358979323846 * n / 32.0)) / 2.0);
  endfunction

  function automatic int twiddle_cos(int m);
    return round_real(16384.0 * $cos(2.0 * 3.14159265358979323846 * m / 32.0));
  endfunction

  function automatic int twiddle_sin(int m);
    return round_real(-16384.0 * $sin(2.0 * 3.14159265358979323846 * m / 32.0));
  endfunction

  // Computed once; class methods keep the simulator from inlining them at every use
  class dve_tables;
    static bit ready = 0;
    static int seed [64];
    static int hann [32];
    static int cos_value [16];
    static int sin_value [16];

    static function void build();
      for (int index = 0; index < 64; index++) begin
        seed[index] = seed_entry(index);
      end
      for (int index = 0; index < 32; index++) begin
        hann[index] = hann_entry(index);
      end
      for (int index = 0; index < 16; index++) begin
        cos_value[index] = twiddle_cos(index);
        sin_value[index] = twiddle_sin(index);
      end
      ready = 1;
    endfunction
  endclass

  function automatic int bit_reverse5(int value);
    int result;
    result = 0;
    for (int position = 0; position < 5; position++) begin
      result = result | (((value >> position) & 1) << (4 - position));
    end
    return result;
  endfunction

  // ==========================================================================
  // Ratio unit
  // ==========================================================================

  function automatic int scale_component(longint numerator, int shift, longint reciprocal);
    longint scaled;
    if (shift >= 0) begin
      scaled = numerator >>> shift;
    end else begin
      scaled = numerator <<< (-shift);
    end
    if (scaled > 65535 || scaled < -65536) begin
      return (numerator > 0) ? 32767 : -32768;
    end
    return int'(saturate(rne_shift(scaled * reciprocal, 15), 16));
  endfunction

  // Chain a divided by chain b, Q5.11
  function automatic void ratio_quotient(input int a_i, input int a_q, input int b_i, input int b_q,
                                         output int quotient_i, output int quotient_q);
    longint product_real;
    longint product_imag;
    longint denominator;
    longint mantissa;
    longint seed;
    longint error;
    longint reciprocal;
    int     exponent;

    product_real = longint'(a_i) * b_i + longint'(a_q) * b_q;
    product_imag = longint'(a_q) * b_i - longint'(a_i) * b_q;
    denominator  = longint'(b_i) * b_i + longint'(b_q) * b_q;

    if (denominator == 0) begin
      quotient_i = 32767;
      quotient_q = 0;
      return;
    end

    // Normalize
    exponent = 0;
    while ((denominator >> (exponent + 1)) != 0) begin
      exponent++;
    end
    if (exponent <= 15) begin
      mantissa = denominator << (15 - exponent);
    end else begin
      mantissa = denominator >> (exponent - 15);
    end

    // Seed and one Newton step
    if (!dve_tables::ready) begin
      dve_tables::build();
    end
    seed       = dve_tables::seed[(mantissa >> 9) & 63];
    error      = (longint'(1) << 31) - mantissa * seed;
    reciprocal = (seed * (error >>> 15)) >>> 15;

    quotient_i = scale_component(product_real, exponent - 11, reciprocal);
    quotient_q = scale_component(product_imag, exponent - 11, reciprocal);
  endfunction

  // Four pair quotients of one beat, pair p at [32p+31:32p] with I low
  function automatic logic [127:0] beat_quotients(logic [127:0] beat);
    logic [127:0] result;
    int           chain_i [4];
    int           chain_q [4];
    int           quotient_i;
    int           quotient_q;
    for (int chain = 0; chain < 4; chain++) begin
      chain_i[chain] = int'($signed(beat[32 * chain +: 16]));
      chain_q[chain] = int'($signed(beat[32 * chain + 16 +: 16]));
    end
    for (int pair = 0; pair < 4; pair++) begin
      ratio_quotient(chain_i[pair], chain_q[pair], chain_i[(pair + 1) % 4], chain_q[(pair + 1) % 4],
                     quotient_i, quotient_q);
      result[32 * pair +: 16]      = quotient_i[15:0];
      result[32 * pair + 16 +: 16] = quotient_q[15:0];
    end
    return result;
  endfunction

  // ==========================================================================
  // Doppler lane
  // ==========================================================================

  class dve_lane;
    int                re [BINS];
    int                im [BINS];
    longint unsigned   power [BINS];

    // Window, FFT and power of re/im; power is in natural bin order
    function void run();
      int     span;
      int     offset;
      int     twiddle;
      int     sum_re;
      int     sum_im;
      longint diff_re;
      longint diff_im;
      longint cos_value;
      longint sin_value;
      int     position;

      if (!dve_tables::ready) begin
        dve_tables::build();
      end

      /* verilator unroll_disable */
      for (int n = 0; n < BINS; n++) begin
        re[n] = int'(rne_shift(longint'(re[n]) * dve_tables::hann[n], 15));
        im[n] = int'(rne_shift(longint'(im[n]) * dve_tables::hann[n], 15));
      end

      /* verilator unroll_disable */
      for (int stage = 0; stage < 5; stage++) begin
        span = 16 >> stage;
        /* verilator unroll_disable */
        for (int j = 0; j < BINS; j++) begin
          offset = j % (2 * span);
          if (offset < span) begin
            twiddle   = offset << stage;
            cos_value = dve_tables::cos_value[twiddle];
            sin_value = dve_tables::sin_value[twiddle];
            sum_re    = int'(rne_shift(longint'(re[j]) + re[j + span], 1));
            sum_im    = int'(rne_shift(longint'(im[j]) + im[j + span], 1));
            diff_re   = longint'(re[j]) - re[j + span];
            diff_im   = longint'(im[j]) - im[j + span];
            re[j]        = sum_re;
            im[j]        = sum_im;
            re[j + span] = int'(saturate(rne_shift(diff_re * cos_value - diff_im * sin_value, 15), 16));
            im[j + span] = int'(saturate(rne_shift(diff_re * sin_value + diff_im * cos_value, 15), 16));
          end
        end
      end

      /* verilator unroll_disable */
      for (int bin = 0; bin < BINS; bin++) begin
        position   = bit_reverse5(bin);
        power[bin] = longint'(re[position]) * re[position] + longint'(im[position]) * im[position];
      end
    endfunction
  endclass

  // ==========================================================================
  // Window of one sweep
  // ==========================================================================

  // Stream powers of a captured window; the configuration is applied later
  class dve_window;
    int              oldest;
    logic [31:0]     valid;
    int              valid_count;
    longint unsigned power [STREAMS][BINS];
  endclass

  // ==========================================================================
  // Ingest and history
  // ==========================================================================

  class dve_history;
    logic [127:0] quotients [SLOTS][GROUPS];
    logic [31:0]  valid;
    int           slot;
    int           group;
    bit           packet_ended;
    bit           packet_good;
    int           packets;
    int           malformed;

    function new();
      reset();
    endfunction

    function void reset();
      valid     = '0;
      slot      = 0;
      group     = 0;
      packets   = 0;
      malformed = 0;
    endfunction

    // One accepted beat; returns the captured window at a hop end, else null
    function dve_window accept(logic [127:0] data, logic last, logic user);
      dve_window window;
      window       = null;
      packet_ended = 0;
      packet_good  = 0;

      if (group == 0) begin
        valid[slot] = 1'b0;
      end
      quotients[slot][group] = beat_quotients(data);

      if (last || group == GROUPS - 1) begin
        packet_ended = 1;
        packet_good  = last && group == GROUPS - 1;
        packets++;
        if (packet_good) begin
          valid[slot] = 1'b1;
        end else begin
          malformed++;
        end
        if (last && user) begin
          window = capture((slot + 1) % SLOTS);
        end
        slot  = (slot + 1) % SLOTS;
        group = 0;
      end else begin
        group++;
      end
      return window;
    endfunction

    function dve_window capture(int oldest);
      dve_window window;
      dve_lane   lane;
      int        stream_slot;
      int        word;
      window             = new();
      lane               = new();
      window.oldest      = oldest;
      window.valid       = valid;
      window.valid_count = $countones(valid);
      for (int stream = 0; stream < STREAMS; stream++) begin
        /* verilator unroll_disable */
        for (int n = 0; n < BINS; n++) begin
          stream_slot = (oldest + n) % SLOTS;
          word        = stream % PAIRS;
          if (valid[stream_slot]) begin
            lane.re[n] = int'($signed(quotients[stream_slot][stream / PAIRS][32 * word +: 16]));
            lane.im[n] = int'($signed(quotients[stream_slot][stream / PAIRS][32 * word + 16 +: 16]));
          end else begin
            lane.re[n] = 0;
            lane.im[n] = 0;
          end
        end
        lane.run();
        for (int bin = 0; bin < BINS; bin++) begin
          window.power[stream][bin] = lane.power[bin];
        end
      end
      return window;
    endfunction
  endclass

  // ==========================================================================
  // Sweep result
  // ==========================================================================

  class dve_result;
    longint unsigned profile [BINS];
    int              sweep_number;
    int              valid_count;
    int              peak_bin;
    longint unsigned peak_power;
    int              fraction;
    int              position;
    int              velocity;
    int              rate;
    logic [63:0]     beats [4];

    function void combine(dve_window window, logic [255:0] mask);
      for (int bin = 0; bin < BINS; bin++) begin
        profile[bin] = 0;
      end
      for (int stream = 0; stream < STREAMS; stream++) begin
        if (mask[stream]) begin
          for (int bin = 0; bin < BINS; bin++) begin
            profile[bin] += window.power[stream][bin];
          end
        end
      end
      valid_count = window.valid_count;
    endfunction

    // Peak search over Doppler bins -16 to 15 and three-point interpolation
    function void find_peak();
      longint unsigned left;
      longint unsigned right;
      longint unsigned rise;
      longint unsigned fall;
      longint unsigned magnitude;
      longint unsigned step;
      peak_bin   = -16;
      peak_power = profile[16];
      /* verilator unroll_disable */
      for (int doppler = -15; doppler < 16; doppler++) begin
        if (profile[doppler & 31] > peak_power) begin
          peak_bin   = doppler;
          peak_power = profile[doppler & 31];
        end
      end
      left  = profile[(peak_bin - 1) & 31];
      right = profile[(peak_bin + 1) & 31];
      rise  = peak_power - left;
      fall  = peak_power - right;
      if (rise + fall == 0) begin
        step = 0;
      end else begin
        magnitude = (rise >= fall) ? rise - fall : fall - rise;
        step      = rne_divide(magnitude << 14, rise + fall);
      end
      fraction = (rise >= fall) ? int'(step) : -int'(step);
      position = peak_bin * 32768 + fraction;
    endfunction

    function void pack();
      beats[0] = '0;
      beats[1] = '0;
      beats[2] = '0;
      beats[3] = '0;
      beats[0][15:0]  = sweep_number[15:0];
      beats[0][23:16] = peak_bin[7:0];
      beats[0][31:24] = valid_count[7:0];
      beats[0][47:32] = fraction[15:0];
      beats[1][39:0]  = peak_power[39:0];
      beats[2][31:0]  = position;
      beats[2][63:32] = velocity;
      beats[3][31:0]  = rate;
    endfunction
  endclass

  // ==========================================================================
  // Alpha-beta tracker
  // ==========================================================================

  class dve_tracker;
    bit started;
    int velocity;
    int rate;

    function new();
      reset();
    endfunction

    function void reset();
      started  = 0;
      velocity = 0;
      rate     = 0;
    endfunction

    // Next state for a measured position, without taking it
    function void predict(int position, int alpha, int beta, output int next_velocity, output int next_rate);
      longint predicted;
      longint residual;
      if (!started) begin
        next_velocity = position;
        next_rate     = 0;
        return;
      end
      predicted     = saturate(longint'(velocity) + rate, 32);
      residual      = saturate(longint'(position) - predicted, 32);
      next_velocity = int'(saturate(predicted + rne_shift(longint'(alpha) * residual, 16), 32));
      next_rate     = int'(saturate(longint'(rate) + rne_shift(longint'(beta) * residual, 16), 32));
    endfunction

    function void take(int next_velocity, int next_rate);
      started  = 1;
      velocity = next_velocity;
      rate     = next_rate;
    endfunction
  endclass

  // Expected record of a window under one setting and tracker state
  function automatic dve_result sweep_result(dve_window window, dve_config_t settings, dve_tracker tracker,
                                             int sweep_number);
    dve_result result;
    result = new();
    result.combine(window, settings.mask);
    result.find_peak();
    result.sweep_number = sweep_number & 16'hFFFF;
    tracker.predict(result.position, settings.alpha, settings.beta, result.velocity, result.rate);
    result.pack();
    return result;
  endfunction

  function automatic dve_config_t reset_config();
    dve_config_t settings;
    settings.alpha = ALPHA_RESET;
    settings.beta  = BETA_RESET;
    settings.mask  = '1;
    return settings;
  endfunction

  // ==========================================================================
  // Self-check against floating point
  // ==========================================================================

  class dve_self_check;

    // Returns the number of failed checks
    static function int run(int samples);
      int      failures;
      int      a_i;
      int      a_q;
      int      b_i;
      int      b_q;
      int      quotient_i;
      int      quotient_q;
      real     denominator;
      real     ideal_i;
      real     ideal_q;
      real     tolerance;
      real     angle;
      real     ideal_re;
      real     ideal_im;
      real     magnitude;
      dve_lane lane;
      longint unsigned best;
      int      best_bin;

      failures = 0;

      // Tables
      if (seed_entry(0) != 32514 || seed_entry(63) != 16448) begin
        $display("model: seed table end points %0d %0d", seed_entry(0), seed_entry(63));
        failures++;
      end
      if (hann_entry(0) != 0 || hann_entry(8) != 16384 || hann_entry(16) != 32768) begin
        $display("model: window table end points");
        failures++;
      end
      if (twiddle_cos(0) != 16384 || twiddle_sin(8) != -16384 || twiddle_cos(8) != 0) begin
        $display("model: twiddle table end points");
        failures++;
      end

      // Quotient against the float ratio
      for (int sample = 0; sample < samples; sample++) begin
        a_i = $signed(16'($urandom()));
        a_q = $signed(16'($urandom()));
        b_i = $signed(16'($urandom())) >>> ($urandom() % 12);
        b_q = $signed(16'($urandom())) >>> ($urandom() % 12);
        ratio_quotient(a_i, a_q, b_i, b_q, quotient_i, quotient_q);
        denominator = real'(b_i) * b_i + real'(b_q) * b_q;
        if (denominator == 0.0) begin
          if (quotient_i != 32767 || quotient_q != 0) begin
            failures++;
          end
          continue;
        end
        ideal_i   = (real'(a_i) * b_i + real'(a_q) * b_q) * 2048.0 / denominator;
        ideal_q   = (real'(a_q) * b_i - real'(a_i) * b_q) * 2048.0 / denominator;
        ideal_i   = (ideal_i > 32767.0) ? 32767.0 : (ideal_i < -32768.0) ? -32768.0 : ideal_i;
        ideal_q   = (ideal_q > 32767.0) ? 32767.0 : (ideal_q < -32768.0) ? -32768.0 : ideal_q;
        tolerance = 2.0 + 2.0e-4 * ((ideal_i < 0 ? -ideal_i : ideal_i) + (ideal_q < 0 ? -ideal_q : ideal_q));
        if (quotient_i - ideal_i > tolerance || ideal_i - quotient_i > tolerance ||
            quotient_q - ideal_q > tolerance || ideal_q - quotient_q > tolerance) begin
          $display("model: quotient (%0d,%0d)/(%0d,%0d) = (%0d,%0d), float (%f,%f)",
                   a_i, a_q, b_i, b_q, quotient_i, quotient_q, ideal_i, ideal_q);
          failures++;
        end
      end

      // A pure tone peaks at its bin and matches the float transform
      lane = new();
      /* verilator unroll_disable */
      for (int tone = 0; tone < BINS; tone += 5) begin
        /* verilator unroll_disable */
        for (int n = 0; n < BINS; n++) begin
          angle      = 2.0 * 3.14159265358979323846 * tone * n / 32.0;
          lane.re[n] = round_real(12000.0 * $cos(angle));
          lane.im[n] = round_real(12000.0 * $sin(angle));
        end
        lane.run();
        best     = 0;
        best_bin = -1;
        /* verilator unroll_disable */
        for (int bin = 0; bin < BINS; bin++) begin
          if (lane.power[bin] > best) begin
            best     = lane.power[bin];
            best_bin = bin;
          end
          ideal_re = 0.0;
          ideal_im = 0.0;
          /* verilator unroll_disable */
          for (int n = 0; n < BINS; n++) begin
            angle     = 2.0 * 3.14159265358979323846 * (tone - bin) * n / 32.0;
            ideal_re += 12000.0 * hann_entry(n) / 32768.0 * $cos(angle) / 32.0;
            ideal_im += 12000.0 * hann_entry(n) / 32768.0 * $sin(angle) / 32.0;
          end
          magnitude = $sqrt(ideal_re * ideal_re + ideal_im * ideal_im);
          if ($sqrt(real'(lane.power[bin])) - magnitude > 8.0 || magnitude - $sqrt(real'(lane.power[bin])) > 8.0) begin
            $display("model: tone %0d bin %0d amplitude %f, float %f", tone, bin, $sqrt(real'(lane.power[bin])), magnitude);
            failures++;
          end
        end
        if (best_bin != tone) begin
          $display("model: tone %0d peaks at bin %0d", tone, best_bin);
          failures++;
        end
      end
      return failures;
    endfunction

  endclass

endpackage
