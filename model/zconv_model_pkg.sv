// =============================================================================
// zconv_model_pkg.sv : bit-exact reference model of zconv
// =============================================================================

package zconv_model_pkg;

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------
  localparam int DELAY_A       = 57;
  localparam int DELAY_B       = 8;
  localparam int SAMPLES_A_FRAME = 16;
  localparam int SAMPLES_B_FRAME = 4;

  // setting timelines
  localparam int SET_NCO_A  = 0;
  localparam int SET_NCO_B  = 1;
  localparam int SET_CTRL   = 2;
  localparam int SET_TAPS_A = 3;
  localparam int SET_TAPS_B = 4;

  // halfband filters, terms a_1 .. a_K padded with zeros
  localparam int FILTER_HA  = 0;
  localparam int FILTER_HB1 = 1;
  localparam int FILTER_HB2 = 2;
  localparam int FILTER_HB3 = 3;

  localparam int HALFBAND_TERMS [4] = '{11, 2, 3, 5};

  localparam int HALFBAND_COEF [4][11] = '{
    '{41435, -13083, 7033, -4246, 2622, -1588, 918, -493, 238, -96, 28},
    '{37006,  -4238,    0,     0,    0,     0,   0,    0,   0,   0,  0},
    '{38762,  -6972,  978,     0,    0,     0,   0,    0,   0,   0,  0},
    '{40507, -10631, 3845, -1175,  222,     0,   0,    0,   0,   0,  0}
  };

  // ---------------------------------------------------------------------------
  // Narrowing, round half up and saturate
  // ---------------------------------------------------------------------------
  function automatic longint narrow(longint x, int shift, int width);
    longint rounded;
    longint top;
    longint bottom;
    rounded = (x + (64'sd1 <<< (shift - 1))) >>> shift;
    top     = (64'sd1 <<< (width - 1)) - 1;
    bottom  = -(64'sd1 <<< (width - 1));
    if (rounded > top)
      return top;
    if (rounded < bottom)
      return bottom;
    return rounded;
  endfunction

  // ---------------------------------------------------------------------------
  // Sine table
  // ---------------------------------------------------------------------------
  function automatic int quarter_sine(int index);
    real angle;
    angle = 3.14159265358979323846 * real'(index) / 2048.0;
    return int'($floor(32767.0 * $sin(angle) + 0.5));
  endfunction

  class zconv_sine;
    static int quarter[1025];
    static bit ready = 0;

    static function void build();
      if (ready)
        return;
      for (int i = 0; i <= 1024; i++)
        quarter[i] = quarter_sine(i);
      ready = 1;
    endfunction

    static function int sine(int p);
      build();
      if (p <= 1024)
        return quarter[p];
      if (p <= 2048)
        return quarter[2048 - p];
      if (p <= 3072)
        return -quarter[p - 2048];
      return -quarter[4096 - p];
    endfunction

    static function int cosine(int p);
      return sine((p + 1024) % 4096);
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Model
  // ---------------------------------------------------------------------------
  // Every sequence keeps one 128-bit word per index, with I and Q of antenna
  // (or receive antenna) 0 and 1 as four signed 32-bit fields. Verilator 5.046
  // loses queue elements when push_back indexes an array of queues with a
  // variable, so the model uses plain queues only.
  typedef bit [127:0] quad_t;

  typedef struct packed {
    int        which;
    int        frame;
    bit [31:0] value;
  } setting_t;

  typedef struct packed {
    int carrier;
    int frame;
  } snapshot_t;

  typedef struct packed {
    int coef_i;
    int coef_q;
    int delay;
  } tap_t;

  function automatic int field(quad_t word, int antenna, int part);
    return int'(signed'(word[32 * (2 * antenna + part) +: 32]));
  endfunction

  function automatic quad_t quad(int i0, int q0, int i1, int q1);
    return {q1, i1, q0, i0};
  endfunction

  class zconv_model;

    // settings in use from a frame on, in the order entered
    setting_t settings [$];

    // tap stores, entry 0 to 63 per carrier, and snapshots of the active sets
    int        tap_coef_i [2][64];
    int        tap_coef_q [2][64];
    int        tap_delay  [2][64];
    int        active_set [2];
    snapshot_t snapshots [$];
    tap_t      snapshot_taps [$];

    bit [63:0] input_beat [$];

    // mix phases and mixed samples per carrier
    bit [31:0] mix_phase [2];
    quad_t     mixed_a [$];
    quad_t     mixed_b [$];

    // history of both carriers and the first two carrier B stages
    quad_t     hist_a [$];
    quad_t     stage1 [$];
    quad_t     stage2 [$];
    quad_t     hist_b [$];

    // convolution results, per receive antenna
    quad_t     conv_a [$];
    quad_t     conv_b [$];

    // interpolation: carrier A, then carrier B stages HB3, HB2, HB1
    quad_t     interp_a [$];
    quad_t     interp3 [$];
    quad_t     interp2 [$];
    quad_t     interp1 [$];

    bit [31:0] remix_phase [2];
    bit [63:0] output_beat [$];

    function new(bit [31:0] nco_a = 0, bit [31:0] nco_b = 0, bit [1:0] ctrl = 2'b11,
                 bit [3:0] taps_a = 8, bit [2:0] taps_b = 4);
      zconv_sine::build();
      set_setting(SET_NCO_A, 0, nco_a);
      set_setting(SET_NCO_B, 0, nco_b);
      set_setting(SET_CTRL, 0, 32'(ctrl));
      set_setting(SET_TAPS_A, 0, 32'(taps_a));
      set_setting(SET_TAPS_B, 0, 32'(taps_b));
      for (int c = 0; c < 2; c++) begin
        for (int e = 0; e < 64; e++) begin
          tap_coef_i[c][e] = 0;
          tap_coef_q[c][e] = 0;
          tap_delay[c][e]  = 0;
        end
        active_set[c]  = 0;
        mix_phase[c]   = 0;
        remix_phase[c] = 0;
      end
      take_snapshot(0, 0);
      take_snapshot(1, 0);
    endfunction

    // -------------------------------------------------------------------------
    // Settings
    // -------------------------------------------------------------------------
    function void set_setting(int which, int frame, bit [31:0] value);
      setting_t entry;
      for (int i = settings.size() - 1; i >= 0; i--)
        if (settings[i].which == which) begin
          if (settings[i].frame > frame)
            $fatal(1, "model: setting %0d entered for frame %0d after frame %0d",
                   which, frame, settings[i].frame);
          break;
        end
      entry.which = which;
      entry.frame = frame;
      entry.value = value;
      settings.push_back(entry);
    endfunction

    // The latest entry for the frame wins, so a later write of the same frame replaces an earlier one.
    function bit [31:0] setting(int which, int frame);
      for (int i = settings.size() - 1; i >= 0; i--)
        if (settings[i].which == which && settings[i].frame <= frame)
          return settings[i].value;
      $fatal(1, "model: setting %0d has no value for frame %0d", which, frame);
      return 0;
    endfunction

    function int tap_count(int carrier, int frame);
      bit [31:0] count;
      count = setting(carrier == 0 ? SET_TAPS_A : SET_TAPS_B, frame);
      if (carrier == 0)
        return count > 8 ? 8 : int'(count);
      return count > 4 ? 4 : int'(count);
    endfunction

    // -------------------------------------------------------------------------
    // Tap link
    // -------------------------------------------------------------------------
    function void tap_word(bit [47:0] word, int frame);
      int carrier;
      int entry;
      if (word[47]) begin
        if (word[0]) begin
          active_set[0] = 1 - active_set[0];
          take_snapshot(0, frame);
        end
        if (word[1]) begin
          active_set[1] = 1 - active_set[1];
          take_snapshot(1, frame);
        end
        return;
      end
      carrier = int'(word[46]);
      entry   = 32 * (1 - active_set[carrier]) + int'(word[44:40]);
      tap_coef_i[carrier][entry] = int'(signed'(word[11:0]));
      tap_coef_q[carrier][entry] = int'(signed'(word[23:12]));
      tap_delay[carrier][entry]  = int'(word[33:24]);
    endfunction

    function void take_snapshot(int carrier, int frame);
      snapshot_t key;
      tap_t      tap;
      int        base;
      key.carrier = carrier;
      key.frame   = frame;
      snapshots.push_back(key);
      base = 32 * active_set[carrier];
      for (int e = 0; e < 32; e++) begin
        tap.coef_i = tap_coef_i[carrier][base + e];
        tap.coef_q = tap_coef_q[carrier][base + e];
        tap.delay  = tap_delay[carrier][base + e];
        snapshot_taps.push_back(tap);
      end
    endfunction

    // first entry of the set that the carrier uses in the frame
    function int snapshot_at(int carrier, int frame);
      for (int i = snapshots.size() - 1; i >= 0; i--)
        if (snapshots[i].carrier == carrier && snapshots[i].frame <= frame)
          return 32 * i;
      return 0;
    endfunction

    // -------------------------------------------------------------------------
    // Input and mix
    // -------------------------------------------------------------------------
    function void push_beat(bit [63:0] beat);
      input_beat.push_back(beat);
    endfunction

    function quad_t mix(int carrier, int k);
      int     p;
      longint sine;
      longint cosine;
      longint xi [2];
      longint xq [2];
      p      = int'(mix_phase[carrier][31:20]);
      sine   = longint'(zconv_sine::sine(p));
      cosine = longint'(zconv_sine::cosine(p));
      for (int a = 0; a < 2; a++) begin
        xi[a] = longint'(signed'(input_beat[k][32 * a +: 16]));
        xq[a] = longint'(signed'(input_beat[k][32 * a + 16 +: 16]));
      end
      mix_phase[carrier] += setting(carrier == 0 ? SET_NCO_A : SET_NCO_B, k / 32);
      return quad(int'(narrow(xi[0] * cosine + xq[0] * sine, 15, 16)),
                  int'(narrow(xq[0] * cosine - xi[0] * sine, 15, 16)),
                  int'(narrow(xi[1] * cosine + xq[1] * sine, 15, 16)),
                  int'(narrow(xq[1] * cosine - xi[1] * sine, 15, 16)));
    endfunction

    function void need_input(int index);
      if (index >= input_beat.size())
        $fatal(1, "model: input beat %0d needed, %0d given", index, input_beat.size());
    endfunction

    function void mix_a_to(int last);
      while (mixed_a.size() <= last) begin
        need_input(mixed_a.size());
        mixed_a.push_back(mix(0, mixed_a.size()));
      end
    endfunction

    function void mix_b_to(int last);
      while (mixed_b.size() <= last) begin
        need_input(mixed_b.size());
        mixed_b.push_back(mix(1, mixed_b.size()));
      end
    endfunction

    // -------------------------------------------------------------------------
    // Halfband filters
    // -------------------------------------------------------------------------
    function int coefficient(int filter, int index);
      int centre;
      int offset;
      centre = 2 * HALFBAND_TERMS[filter] - 1;
      offset = index > centre ? index - centre : centre - index;
      if (offset == 0)
        return 65536;
      if (offset % 2 == 0)
        return 0;
      return HALFBAND_COEF[filter][(offset + 1) / 2 - 1];
    endfunction

    function int length(int filter);
      return 4 * HALFBAND_TERMS[filter] - 1;
    endfunction

    // v[m] = sum h[i] u[2m + 1 - i], on the four fields at once
    function void decimate(int filter, ref quad_t samples[$], input int m, output longint sum [4]);
      for (int f = 0; f < 4; f++)
        sum[f] = 0;
      for (int i = 0; i < length(filter); i++) begin
        int index;
        int h;
        index = 2 * m + 1 - i;
        h     = coefficient(filter, i);
        if (index >= 0 && h != 0)
          for (int f = 0; f < 4; f++)
            sum[f] += longint'(h) * longint'(field(samples[index], f / 2, f % 2));
      end
    endfunction

    // z[q] = sum h[i] y'[q - i], y'[2n] = y[n]
    function void interpolate(int filter, ref quad_t samples[$], input int q, output longint sum [4]);
      for (int f = 0; f < 4; f++)
        sum[f] = 0;
      for (int i = 0; i < length(filter); i++) begin
        int index;
        int h;
        index = q - i;
        h     = coefficient(filter, i);
        if (index >= 0 && index % 2 == 0 && h != 0)
          for (int f = 0; f < 4; f++)
            sum[f] += longint'(h) * longint'(field(samples[index / 2], f / 2, f % 2));
      end
    endfunction

    function quad_t narrow_quad(longint sum [4], int shift, int width);
      return quad(int'(narrow(sum[0], shift, width)), int'(narrow(sum[1], shift, width)),
                  int'(narrow(sum[2], shift, width)), int'(narrow(sum[3], shift, width)));
    endfunction

    // -------------------------------------------------------------------------
    // History
    // -------------------------------------------------------------------------
    function void history_a_to(int last);
      longint sum [4];
      while (hist_a.size() <= last) begin
        mix_a_to(2 * hist_a.size() + 1);
        decimate(FILTER_HA, mixed_a, hist_a.size(), sum);
        hist_a.push_back(narrow_quad(sum, 21, 12));
      end
    endfunction

    function void history_b_to(int last);
      longint sum [4];
      while (hist_b.size() <= last) begin
        mix_b_to(8 * hist_b.size() + 7);
        while (stage1.size() <= 4 * hist_b.size() + 3) begin
          decimate(FILTER_HB1, mixed_b, stage1.size(), sum);
          stage1.push_back(narrow_quad(sum, 17, 16));
        end
        while (stage2.size() <= 2 * hist_b.size() + 1) begin
          decimate(FILTER_HB2, stage1, stage2.size(), sum);
          stage2.push_back(narrow_quad(sum, 17, 16));
        end
        decimate(FILTER_HB3, stage2, hist_b.size(), sum);
        hist_b.push_back(narrow_quad(sum, 21, 12));
      end
    endfunction

    // -------------------------------------------------------------------------
    // Convolution
    // -------------------------------------------------------------------------
    function quad_t convolve(int carrier, int n);
      int     offset;
      int     per_antenna;
      int     frame;
      int     count;
      int     base;
      longint acc [4];
      offset      = carrier == 0 ? DELAY_A : DELAY_B;
      per_antenna = carrier == 0 ? 8 : 4;
      frame       = n / (carrier == 0 ? SAMPLES_A_FRAME : SAMPLES_B_FRAME);
      count       = tap_count(carrier, frame);
      base        = snapshot_at(carrier, frame);
      for (int f = 0; f < 4; f++)
        acc[f] = 0;
      for (int r = 0; r < 2; r++)
        for (int a = 0; a < 2; a++)
          for (int k = 0; k < count; k++) begin
            tap_t   tap;
            int     index;
            quad_t  sample;
            longint si;
            longint sq;
            tap   = snapshot_taps[base + 2 * per_antenna * r + per_antenna * a + k];
            index = n - tap.delay - offset;
            if (index >= 0) begin
              sample = carrier == 0 ? hist_a[index] : hist_b[index];
              si     = longint'(field(sample, a, 0));
              sq     = longint'(field(sample, a, 1));
              acc[2 * r]     += longint'(tap.coef_i) * si - longint'(tap.coef_q) * sq;
              acc[2 * r + 1] += longint'(tap.coef_i) * sq + longint'(tap.coef_q) * si;
            end
          end
      return narrow_quad(acc, 7, 16);
    endfunction

    function void convolve_a_to(int last);
      while (conv_a.size() <= last) begin
        if (conv_a.size() - DELAY_A >= 0)
          history_a_to(conv_a.size() - DELAY_A);
        conv_a.push_back(convolve(0, conv_a.size()));
      end
    endfunction

    function void convolve_b_to(int last);
      while (conv_b.size() <= last) begin
        if (conv_b.size() - DELAY_B >= 0)
          history_b_to(conv_b.size() - DELAY_B);
        conv_b.push_back(convolve(1, conv_b.size()));
      end
    endfunction

    // -------------------------------------------------------------------------
    // Synthesis
    // -------------------------------------------------------------------------
    function void synth_a_to(int last);
      longint sum [4];
      convolve_a_to(last / 2);
      while (interp_a.size() <= last) begin
        interpolate(FILTER_HA, conv_a, interp_a.size(), sum);
        interp_a.push_back(narrow_quad(sum, 16, 16));
      end
    endfunction

    function void synth_b_to(int last);
      longint sum [4];
      convolve_b_to(last / 8);
      while (interp3.size() <= last / 4) begin
        interpolate(FILTER_HB3, conv_b, interp3.size(), sum);
        interp3.push_back(narrow_quad(sum, 16, 16));
      end
      while (interp2.size() <= last / 2) begin
        interpolate(FILTER_HB2, interp3, interp2.size(), sum);
        interp2.push_back(narrow_quad(sum, 16, 16));
      end
      while (interp1.size() <= last) begin
        interpolate(FILTER_HB1, interp2, interp1.size(), sum);
        interp1.push_back(narrow_quad(sum, 16, 16));
      end
    endfunction

    // -------------------------------------------------------------------------
    // Output beats
    // -------------------------------------------------------------------------
    // the last frame whose settings output beat q depends on
    static function int frame_of_output(int q);
      return (q + 47) / 32;
    endfunction

    function bit [63:0] output_at(int q);
      while (output_beat.size() <= q) begin
        int        beat;
        int        frame;
        bit [31:0] control;
        longint    sine [2];
        longint    cosine [2];
        longint    sum [4];
        quad_t     carrier_out [2];
        bit [63:0] packed_beat;
        beat    = output_beat.size();
        frame   = frame_of_output(beat);
        control = setting(SET_CTRL, frame);
        synth_a_to(beat);
        synth_b_to(beat);
        carrier_out[0] = interp_a[beat];
        carrier_out[1] = interp1[beat];
        for (int f = 0; f < 4; f++)
          sum[f] = 0;
        for (int c = 0; c < 2; c++) begin
          sine[c]   = longint'(zconv_sine::sine(int'(remix_phase[c][31:20])));
          cosine[c] = longint'(zconv_sine::cosine(int'(remix_phase[c][31:20])));
          if (control[c])
            for (int r = 0; r < 2; r++) begin
              longint zi;
              longint zq;
              zi = longint'(field(carrier_out[c], r, 0));
              zq = longint'(field(carrier_out[c], r, 1));
              sum[2 * r]     += zi * cosine[c] - zq * sine[c];
              sum[2 * r + 1] += zi * sine[c] + zq * cosine[c];
            end
          remix_phase[c] += setting(c == 0 ? SET_NCO_A : SET_NCO_B, frame);
        end
        for (int f = 0; f < 4; f++)
          packed_beat[16 * f +: 16] = 16'(narrow(sum[f], 15, 16));
        output_beat.push_back(packed_beat);
      end
      return output_beat[q];
    endfunction

  endclass

endpackage
