diff -ru a/tb/zconv_tb.sv b/tb/zconv_tb.sv
--- a/tb/zconv_tb.sv
+++ b/tb/zconv_tb.sv
@@ -67,7 +67,7 @@
   localparam bit [7:0]  ADDR_TAPS   = 8'h10;
   localparam bit [7:0]  ADDR_STATUS = 8'h20;
 
-  localparam bit [31:0] ID_VALUE    = 32'h5A43_0002;
+  localparam bit [31:0] ID_VALUE    = BLOCK_ID;
   localparam bit [31:0] CTRL_RESET  = 32'h0000_0003;
   localparam bit [31:0] TAPS_RESET  = 32'h0000_0408;
   localparam bit [31:0] CTRL_MASK   = 32'h0000_0003;
@@ -399,9 +399,13 @@
   int        stretch_last_beat   = -1;
   bit        measure_stretch     = 0;
 
-  // received beats waiting for the model
+  // received beats waiting for the model, with the cycle of their load, the
+  // clear phase of CLIP at the load, and whether they can set CLIP at all
   int        rx_beat [$];
   bit [63:0] rx_data [$];
+  longint    rx_cycle [$];
+  int        rx_phase [$];
+  bit        rx_clip [$];
   int        beats_checked_total = 0;
   int        beats_nonzero    = 0;
 
@@ -448,8 +452,13 @@
       if (rx_data[0] !== expected)
         mismatch($sformatf("epoch %0d output beat %0d: got %s, expected %s", epochs, q,
                        beat_text(rx_data[0]), beat_text(expected)));
+      if (rx_clip[0])
+        clip_beat(q, rx_cycle[0], rx_phase[0]);
       void'(rx_beat.pop_front());
       void'(rx_data.pop_front());
+      void'(rx_cycle.pop_front());
+      void'(rx_phase.pop_front());
+      void'(rx_clip.pop_front());
       beats_checked_total++;
       if (expected != 0)
         beats_nonzero++;
@@ -494,9 +503,13 @@
   int  mixed_misses       = 0;       // empty slot during an output hold
   longint last_miss_cycle = -1;
   longint last_clip_cycle = -1;
+  int  clip_phase         = 0;       // odd while a clear of CLIP is open
+  string clip_note        = "";      // the directed case under way, for the messages
   bit  [7:0] clip_codes   = '0;      // bit 2 * word + 1 for 0x7FFF, 2 * word for 0x8000
+  bit  [7:0] clip_ends    = '0;      // the same for saturation, from the model
   int  near_codes [4][2];            // per word: 0x8001, 0x7FFE
   real reg_request_time   = 0.0;
+  int  reg_request_beats  = 0;       // output beats loaded when the request rose
   real clk_edge_time      = 0.0;
   real clk_period_ns      = 0.8138;
 
@@ -525,12 +538,45 @@
   endfunction
 
   function automatic void flags_reset();
+    if (clear_open[FLAG_CLIP])
+      clip_phase++;
     for (int flag = 0; flag < 2; flag++) begin
       flag_value[flag]  = 0;
       flag_sure[flag]   = 1;
       flag_change[flag] = $realtime;
       clear_open[flag]  = 0;
     end
+    foreach (rx_clip[i])
+      rx_clip[i] = 0;
+  endfunction
+
+  // Whether a beat sets CLIP is known once the model reaches it, which waits
+  // while a setting or commit has no frame yet. A clear that began after the
+  // load removes the event, and one that was open at the load and has ended
+  // since leaves the flag uncertain.
+  function automatic void clip_beat(int q, longint load_cycle, int phase);
+    bit [7:0] ends;
+    ends = model.output_saturation(q);
+    clip_ends |= ends;
+    if (ends == 0)
+      return;
+    last_clip_cycle = load_cycle;
+    if (phase == clip_phase)
+      flag_event(FLAG_CLIP);
+    else begin
+      flag_events[FLAG_CLIP]++;
+      if (phase % 2 == 1 && clip_phase == phase + 1) begin
+        flag_sure[FLAG_CLIP]   = 0;
+        flag_change[FLAG_CLIP] = $realtime;
+      end
+    end
+  endfunction
+
+  function automatic bit clip_waiting();
+    foreach (rx_clip[i])
+      if (rx_clip[i])
+        return 1;
+    return 0;
   endfunction
 
   function automatic void clip_codes_of(bit [63:0] beat);
@@ -546,6 +592,7 @@
 
   function automatic void near_codes_reset();
     clip_codes = '0;
+    clip_ends  = '0;
     for (int word = 0; word < 4; word++)
       near_codes[word] = '{0, 0};
   endfunction
@@ -631,16 +678,14 @@
     // before the first run nothing is judged, since the outputs may not be reset yet
     if (new_beat && in_reset && epochs > 0 && s_rst_n)
       fail("output beat presented before the datapath started");
-    if (new_beat && epochs > 0 && !in_reset) begin
+    if (new_beat && epochs > 0 && !in_reset)
       clip_codes_of(s_out_data);
-      if (full_scale(s_out_data)) begin
-        flag_event(FLAG_CLIP);
-        last_clip_cycle = cycle;
-      end
-    end
     if (new_beat && epochs > 0) begin
       rx_beat.push_back(beats_out);
       rx_data.push_back(s_out_data);
+      rx_cycle.push_back(cycle);
+      rx_phase.push_back(clip_phase);
+      rx_clip.push_back(!in_reset);
       if (measure_stretch) begin
         if (stretch_first_beat < 0) begin
           stretch_first_beat  = beats_out;
@@ -791,6 +836,7 @@
     @(negedge cfg_clk);
     reg_req   = 1'b1;
     reg_request_time = $realtime;
+    reg_request_beats = beats_out;
     reg_we    = access_write;
     reg_addr  = access_addr;
     reg_wdata = access_value;
@@ -883,11 +929,15 @@
         clear_open[flag]   = 1;
         clear_events[flag] = 0;
       end
+    if (clear_open[FLAG_CLIP])
+      clip_phase++;
     reg_access(1, ADDR_STATUS, value, unused, cycles);
     if ((clears == 0 || held) && cycles > 3)
       fail($sformatf("write of STATUS %08h acknowledged after %0d cycles", value, cycles));
     if (clears != 0 && running && cycles <= 3)
       fail($sformatf("clear %08h acknowledged after %0d cycles, before it can reach the core", value, cycles));
+    if (clear_open[FLAG_CLIP])
+      clip_phase++;
     for (int flag = 0; flag < 2; flag++) begin
       if (clear_open[flag]) begin
         flag_value[flag] = 0;
@@ -937,12 +987,20 @@
     if (!status[0])
       return;
     for (int flag = 0; flag < 2; flag++)
-      if (flag_sure[flag] && !clear_open[flag] &&
+      if (flag_sure[flag] && !clear_open[flag] && !(flag == FLAG_CLIP && clip_waiting()) &&
           reg_request_time - flag_change[flag] >= REFRESH_CYCLES * CFG_PERIOD_NS &&
           status[flag_bit(flag)] != flag_value[flag])
-        fail($sformatf("STATUS %08h shows %s = %0b, expected %0b (%0d events, last change at %0.3f ns)",
+        fail($sformatf("STATUS %08h shows %s = %0b, expected %0b (%0d events, last change at %0.3f ns)%s",
                        status, flag_name(flag), status[flag_bit(flag)], flag_value[flag],
-                       flag_events[flag], flag_change[flag]));
+                       flag_events[flag], flag_change[flag], flag == FLAG_CLIP ? clip_note : ""));
+  endtask
+
+  task automatic await_clip_beats();
+    for (int wait_cycles = 0; clip_waiting(); wait_cycles++) begin
+      if (wait_cycles > 20000)
+        fail("output beats still wait for the model after 20000 cycles");
+      @(posedge clk);
+    end
   endtask
 
   task automatic wait_refresh();
@@ -961,6 +1019,7 @@
     int        expected [2];
     bit [31:0] status;
     expected = '{clip, miss};
+    await_clip_beats();
     for (int flag = 0; flag < 2; flag++) begin
       if (!flag_sure[flag] || clear_open[flag])
         fail($sformatf("%s has no certain value here: a setting event met a clear", flag_name(flag)));
@@ -972,8 +1031,8 @@
     read_status(status);
     for (int flag = 0; flag < 2; flag++)
       if (status[flag_bit(flag)] != flag_value[flag])
-        fail($sformatf("STATUS %08h shows %s = %0b, expected %0b", status, flag_name(flag),
-                       status[flag_bit(flag)], flag_value[flag]));
+        fail($sformatf("STATUS %08h shows %s = %0b, expected %0b%s", status, flag_name(flag),
+                       status[flag_bit(flag)], flag_value[flag], flag == FLAG_CLIP ? clip_note : ""));
     $display("STATUS %08h: CLIP %0b MISS %0b as predicted (%0d clip and %0d miss events so far)",
              status, status[3], status[4], flag_events[FLAG_CLIP], flag_events[FLAG_MISS]);
   endtask
@@ -987,6 +1046,7 @@
     real       acknowledged;
     status_write(value);
     acknowledged = $realtime;
+    await_clip_beats();
     for (int flag = 0; flag < 2; flag++)
       if (!flag_sure[flag])
         fail($sformatf("%s has no certain value after the clear", flag_name(flag)));
@@ -1646,7 +1706,8 @@
 
   // Full-scale DC on one input word until both carriers have settled, then
   // the previous source until the pulse has left the filters. Through unit
-  // taps with one tap a carrier, the two carriers add to twice full scale.
+  // taps with one tap a carrier, the two carriers add to twice full scale,
+  // which saturates the output narrowing.
   task automatic clip_pulse(int word, bit high);
     bit        fixed;
     bit [63:0] pattern [2];
@@ -1666,7 +1727,7 @@
     source_pattern = pattern;
     await_beats(first + 500);
     if (flag_events[FLAG_CLIP] == clips)
-      fail($sformatf("stimulus: no full-scale output beat from the pulse on word %0d", word));
+      fail($sformatf("stimulus: no saturated output beat from the pulse on word %0d", word));
   endtask
 
   // One beat held back so that exactly one slot finds the input register
@@ -1897,7 +1958,7 @@
              boundary - 1, boundary, passes, centre);
   endtask
 
-  // The same sweep for CLIP, with every output beat at full scale. sout_ready
+  // The same sweep for CLIP, with every output beat saturated. sout_ready
   // falls in the cycle of the planned load and stays low until STATUS has
   // been read, so that this load is the last one that can set the flag.
   task automatic clip_race_pass(int offset, real centre, output bit kept);
@@ -1949,7 +2010,7 @@
       @(posedge clk);
     beats = beats_out;
     if (flag_events[FLAG_CLIP] == clips || last_clip_cycle != load_cycle + 1)
-      fail($sformatf("stimulus: race offset %0d gave %0d full-scale beats, last seen at cycle %0d, planned %0d",
+      fail($sformatf("stimulus: race offset %0d gave %0d saturated beats, last seen at cycle %0d, planned %0d",
                      offset, flag_events[FLAG_CLIP] - clips, last_clip_cycle, load_cycle + 1));
     wait_refresh();
     read_status(status);
@@ -2212,8 +2273,8 @@
     expect_flags(0, 1);
   endtask
 
-  // Each word at each end of the range, alone. The codes are taken in an
-  // order that changes word and end from one pulse to the next.
+  // Each word saturated at each end of the range, alone. The ends are taken
+  // in an order that changes word and end from one pulse to the next.
   task automatic test_clip_words();
     int order [8] = '{1, 2, 5, 6, 0, 3, 4, 7};
     power_up(3, 0, 0, 32'h0000_0101);
@@ -2228,8 +2289,9 @@
       code = order[i];
       near_codes_reset();
       clip_pulse(code / 2, code % 2);
-      if (clip_codes != 8'(1 << code))
-        fail($sformatf("stimulus: pulse on word %0d gave full-scale codes %08b", code / 2, clip_codes));
+      if (clip_ends != 8'(1 << code) || clip_codes != 8'(1 << code))
+        fail($sformatf("stimulus: pulse on word %0d saturated ends %08b and gave full-scale codes %08b",
+                       code / 2, clip_ends, clip_codes));
       expect_flags(1, 0);
       clear_and_watch(32'h0000_0008);
       expect_flags(0, 0);
@@ -2237,7 +2299,8 @@
   endtask
 
   // One carrier alone at full scale gives 0x7FFE and 0x8001 at most, which
-  // must not set CLIP. Each word is driven to both ends in turn.
+  // must not set CLIP. Each word is driven to both ends in turn. The eight
+  // unit taps saturate the lane narrowing, which does not count.
   task automatic test_clip_near();
     power_up(1, 0, 0, 32'h0000_0408);
     source_pattern = '{64'h8000_7FFF_8000_7FFF, 64'h8000_7FFF_8000_7FFF};
@@ -2252,14 +2315,281 @@
       if (near_codes[word][0] < 100 || near_codes[word][1] < 100)
         fail($sformatf("stimulus: word %0d had %0d beats of 0x8001 and %0d of 0x7FFE", word,
                        near_codes[word][0], near_codes[word][1]));
-    if (clip_codes != 0)
-      fail($sformatf("stimulus: full-scale codes %08b", clip_codes));
+    if (clip_codes != 0 || clip_ends != 0)
+      fail($sformatf("stimulus: full-scale codes %08b, saturated ends %08b", clip_codes, clip_ends));
+    if (!lane_saturated())
+      fail("stimulus: the lane narrowing of carrier A did not saturate at both ends in every word");
     expect_flags(0, 0);
     $display("near full scale: words 0 to 3 had %0d/%0d, %0d/%0d, %0d/%0d, %0d/%0d beats of 0x8001/0x7FFE",
              near_codes[0][0], near_codes[0][1], near_codes[1][0], near_codes[1][1],
              near_codes[2][0], near_codes[2][1], near_codes[3][0], near_codes[3][1]);
   endtask
 
+  function automatic bit lane_saturated();
+    bit [7:0] ends;
+    ends = '0;
+    foreach (model.conv_a[n])
+      for (int word = 0; word < 4; word++) begin
+        if (field(model.conv_a[n], word / 2, word % 2) == 32767)  ends[2 * word + 1] = 1;
+        if (field(model.conv_a[n], word / 2, word % 2) == -32768) ends[2 * word]     = 1;
+      end
+    return ends == 8'hFF;
+  endfunction
+
+  // ---------------------------------------------------------------------------
+  // Output narrowing at the ends of its range
+  // ---------------------------------------------------------------------------
+  // An NCO word of 2^27 turns a whole circle in each frame. Once it is set to
+  // 0, the mix rests at phase 0 and the remix 47 beats short of a frame, at
+  // 17 * 2^27 (cosine -32137, sine -6393). Off the axes, a word of one
+  // carrier can go past full scale, and DC input gives steady output beats.
+  localparam bit [31:0] ROUND_NCO  = 32'h0800_0000;
+  localparam int        ROUND_FINE = 128;   // history sample to receive sample, one to one
+
+  // Output beat q depends on input beats q - 197 to q - 113 on carrier A and
+  // q - 253 to q - 57 on carrier B.
+  localparam int        REACH_FIRST_A = 113;
+  localparam int        REACH_LAST_A  = 197;
+  localparam int        REACH_FIRST_B = 57;
+  localparam int        REACH_LAST_B  = 253;
+
+  bit [31:0] round_phase;
+
+  // A coarse tap from the transmit antenna of the same index and a fine one
+  // from the other antenna. Summed, each carrier has half the coarse
+  // coefficient and carrier A alone the fine one.
+  function automatic void round_coefficient(bit summed, output int coef_i, output int coef_q);
+    coef_i = summed ? 1005 : 2009;
+    coef_q = summed ? -200 : -400;
+  endfunction
+
+  task automatic send_round_taps(bit summed);
+    int coef_i;
+    int coef_q;
+    round_coefficient(summed, coef_i, coef_q);
+    for (int carrier = 0; carrier < 2; carrier++)
+      for (int entry = 0; entry < (carrier == 0 ? 32 : 16); entry++) begin
+        int per_antenna;
+        int receive;
+        int transmit;
+        per_antenna = carrier == 0 ? 8 : 4;
+        receive     = entry / (2 * per_antenna);
+        transmit    = (entry / per_antenna) % 2;
+        if (entry % per_antenna != 0)
+          tap_queue.push_back(tap_entry_word(carrier, entry, 0, 0, 0));
+        else if (receive == transmit)
+          tap_queue.push_back(tap_entry_word(carrier, entry, 0, coef_i, coef_q));
+        else
+          tap_queue.push_back(tap_entry_word(carrier, entry, 0, summed && carrier == 1 ? 0 : ROUND_FINE, 0));
+      end
+    tap_queue.push_back(tap_commit_word(2'b11));
+    await_taps();
+  endtask
+
+  // rounded output word (part 0 I, 1 Q) of receive sample z at the remix phase at rest
+  function automatic int round_output(longint zi, longint zq, int part);
+    longint sine;
+    longint cosine;
+    sine   = longint'(zconv_sine::sine(int'(round_phase[31:20])));
+    cosine = longint'(zconv_sine::cosine(int'(round_phase[31:20])));
+    if (part == 0)
+      return int'(round_shift(zi * cosine - zq * sine, 15));
+    return int'(round_shift(zi * sine + zq * cosine, 15));
+  endfunction
+
+  // The coarse antenna carries 0x8000 (high) or 0x7FFF (low) in the word's
+  // part, which the mix at phase 0 and the decimation narrow to a history
+  // sample of -2048 or 2047. The fine antenna's word, 16 times a step count,
+  // adds exactly that many steps to the receive sample. The search gives the
+  // steps for the exact end and then the fewest more for one beyond it.
+  task automatic round_stimulus(bit summed, int part, bit high, output int exact_steps, output int beyond_steps);
+    int     coef_i;
+    int     coef_q;
+    longint coarse;
+    longint sample [2];
+    longint base [2];
+    int     target;
+    int     beyond;
+    bit     found;
+    round_coefficient(summed, coef_i, coef_q);
+    coarse = narrow(narrow(longint'(high ? -32768 : 32767) * 32767, 15, 16) <<< 17, 21, 12);
+    sample = '{0, 0};
+    sample[part] = coarse;
+    base[0] = round_shift(coef_i * sample[0] - coef_q * sample[1], 7) * (summed ? 2 : 1);
+    base[1] = round_shift(coef_i * sample[1] + coef_q * sample[0], 7) * (summed ? 2 : 1);
+    target = high ? 32767 : -32768;
+    beyond = high ? 32768 : -32769;
+    found  = 0;
+    for (int size = 0; size <= 200 && !found; size++)
+      for (int sign = 1; sign >= -1 && !found; sign -= 2) begin
+        longint z [2];
+        z = base;
+        z[part] += sign * size;
+        if (round_output(z[0], z[1], part) == target && round_output(z[0], z[1], 1 - part) > -32000 &&
+            round_output(z[0], z[1], 1 - part) < 32000) begin
+          exact_steps = sign * size;
+          found       = 1;
+        end
+      end
+    if (!found)
+      fail($sformatf("stimulus: no fine step gives %0d in part %0d", target, part));
+    found = 0;
+    for (int size = 1; size <= 3 && !found; size++)
+      for (int sign = 1; sign >= -1 && !found; sign -= 2) begin
+        longint z [2];
+        bit     between;
+        z       = base;
+        between = 1;
+        for (int step = 1; step < size; step++) begin
+          z[part] = base[part] + exact_steps + sign * step;
+          if (round_output(z[0], z[1], part) != target && round_output(z[0], z[1], part) != beyond)
+            between = 0;
+        end
+        z[part] = base[part] + exact_steps + sign * size;
+        if (between && round_output(z[0], z[1], part) == beyond) begin
+          beyond_steps = exact_steps + sign * size;
+          found        = 1;
+        end
+      end
+    if (!found)
+      fail($sformatf("stimulus: no fine step gives %0d in part %0d", beyond, part));
+  endtask
+
+  function automatic bit [63:0] round_beat(int antenna, int part, bit high, int steps);
+    bit [63:0] beat;
+    beat = '0;
+    beat[32 * antenna + 16 * part +: 16]       = high ? 16'h8000 : 16'h7FFF;
+    beat[32 * (1 - antenna) + 16 * part +: 16] = 16'(16 * steps);
+    return beat;
+  endfunction
+
+  // The model's rounded word must stay within low to high in the beats
+  // given, with no end saturated but those allowed.
+  task automatic expect_rounded(int first, int last, int word, int low, int high, bit [7:0] allowed, string what);
+    for (int q = first; q <= last; q++) begin
+      quad_t    rounded;
+      int       value;
+      bit [7:0] ends;
+      rounded = model.output_round_at(q);
+      value   = field(rounded, word / 2, word % 2);
+      ends    = saturated_ends(rounded);
+      if (value < low || value > high || (ends & ~allowed) != 0) begin
+        fail($sformatf("stimulus: %s, output beat %0d rounds to %0d %0d %0d %0d, saturated ends %08b",
+                       what, q, field(rounded, 0, 0), field(rounded, 0, 1), field(rounded, 1, 0),
+                       field(rounded, 1, 1), ends));
+        return;
+      end
+    end
+  endtask
+
+  // One word at one end: steady beats exactly at 32767 (or -32768) after a
+  // clear of CLIP, which must leave it at 0, then one step more to 32768 (or
+  // -32769), which must set it. To save a refresh, the step is made while
+  // the read of the exact beats waits, late enough by the reach of the
+  // filters that no changed beat is loaded before that read. The model's
+  // rounded words show that it was.
+  task automatic round_case(bit [1:0] ctrl, string carriers, int antenna, int part, bit high);
+    int        exact_steps;
+    int        beyond_steps;
+    int        reach_first;
+    int        settle;
+    int        word;
+    int        target;
+    int        beyond;
+    int        first;
+    int        cleared;
+    int        clips;
+    real       acknowledged;
+    real       event_time;
+    bit [63:0] beat;
+    bit [31:0] status;
+    string     place;
+    reach_first = ctrl == 1 ? REACH_FIRST_A : REACH_FIRST_B;
+    settle      = ctrl == 1 ? REACH_LAST_A : REACH_LAST_B;
+    word        = 2 * antenna + part;
+    target      = high ? 32767 : -32768;
+    beyond      = high ? 32768 : -32769;
+    place       = $sformatf("rx%0d %s, %s", antenna, part == 0 ? "I" : "Q", carriers);
+    round_stimulus(ctrl == 3, part, high, exact_steps, beyond_steps);
+
+    // exactly at the end
+    beat = round_beat(antenna, part, high, exact_steps);
+    source_pattern = '{beat, beat};
+    first = beats_in + 2;
+    await_beats(first + settle);
+    status_write(32'h0000_0008);
+    acknowledged = $realtime;
+    cleared      = beats_out;
+    clip_note    = $sformatf("; beats at exactly %0d in %s, no word saturated", target, place);
+    // the first output beat that the step can reach, less ten beats
+    while ($realtime + (beats_in + 1 + reach_first - beats_out - 10) * 5 * clk_period_ns <
+           acknowledged + REFRESH_CYCLES * CFG_PERIOD_NS)
+      @(posedge clk);
+    clips = flag_events[FLAG_CLIP];
+    beat  = round_beat(antenna, part, high, beyond_steps);
+    source_pattern = '{beat, beat};
+    wait_refresh();
+    read_status(status);
+    expect_rounded(first + settle, reg_request_beats - 1, word, target, target, '0,
+                   $sformatf("%s at exactly %0d, before the read", place, target));
+    if (reg_request_beats - cleared < 100)
+      fail($sformatf("stimulus: %0d beats at exactly %0d in %s after the clear", reg_request_beats - cleared,
+                     target, place));
+    if (status[3])
+      fail($sformatf("CLIP set by beats at exactly %0d in %s, with no word saturated", target, place));
+
+    // one step beyond
+    clip_note = $sformatf("; beats at %0d in %s, one beyond %0d", beyond, place, target);
+    for (int wait_cycles = 0; flag_events[FLAG_CLIP] == clips; wait_cycles++) begin
+      if (wait_cycles > 5 * settle + 500)
+        fail($sformatf("stimulus: no beat at %0d in %s", beyond, place));
+      @(posedge clk);
+    end
+    event_time = $realtime;
+    expect_rounded(first + settle, beats_out - 1, word, high ? target : beyond, high ? beyond : target,
+                   8'(1 << (2 * word + (high ? 1 : 0))), $sformatf("%s from %0d to %0d", place, target, beyond));
+    forever begin
+      read_status(status);
+      if (status[3])
+        break;
+      if ($realtime - event_time > (REFRESH_CYCLES + 10) * CFG_PERIOD_NS)
+        fail($sformatf("CLIP not set by a beat at %0d in %s, one beyond %0d", beyond, place, target));
+      repeat (2) @(posedge cfg_clk);
+    end
+    $display("rounding: %s, %0d leaves CLIP at 0 and %0d sets it, fine steps %0d and %0d",
+             place, target, beyond, exact_steps, beyond_steps);
+    clip_note = "";
+  endtask
+
+  // ctrl 1 carrier A alone, 2 carrier B alone, 3 both summed. Only the NCOs
+  // of the carriers in use turn.
+  task automatic test_clip_round(bit [1:0] ctrl);
+    string carriers;
+    int    frame [2];
+    carriers = ctrl == 1 ? "carrier A alone" : ctrl == 2 ? "carrier B alone" : "carriers A and B summed";
+    power_up(32'(ctrl), ctrl[0] ? ROUND_NCO : 0, ctrl[1] ? ROUND_NCO : 0, 32'h0000_0101);
+    source_pattern = '{64'h0, 64'h0};
+    source_fixed   = 1;
+    source_on      = 1;
+    send_round_taps(ctrl == 3);
+    await_beats(beats_out + 64);
+    for (int carrier = 0; carrier < 2; carrier++)
+      if (ctrl[carrier]) begin
+        change_setting(carrier == 0 ? ADDR_NCO_A : ADDR_NCO_B, 0);
+        frame[carrier] = setting_frame;
+        if (frame[carrier] < 2 || (ctrl == 3 && carrier == 1 &&
+                                   32'(32 * frame[0] - 47) * ROUND_NCO != 32'(32 * frame[1] - 47) * ROUND_NCO))
+          fail($sformatf("stimulus: NCO word at 0 from frame %0d does not leave the remix at its rest phase",
+                         frame[carrier]));
+        round_phase = 32'(32 * frame[carrier] - 47) * ROUND_NCO;
+      end
+    for (int antenna = 0; antenna < 2; antenna++)
+      for (int part = 0; part < 2; part++)
+        for (int high = 1; high >= 0; high--)
+          round_case(ctrl, carriers, antenna, part, high);
+    expect_flags(1, 0);
+  endtask
+
   // ===========================================================================
   // Composite runs
   // ===========================================================================
@@ -2311,6 +2641,7 @@
     near_codes_reset();
     flag_events     = '{0, 0};
     clear_events    = '{0, 0};
+    clip_note       = "";
     mixed_misses    = 0;
     last_miss_cycle = -1;
     last_clip_cycle = -1;
@@ -2337,6 +2668,9 @@
       "clip_near":         test_clip_near();
       "flag_restart_late": test_flag_restart_late();
       "clip_race":         test_clip_race();
+      "clip_round_a":      test_clip_round(2'b01);
+      "clip_round_b":      test_clip_round(2'b10);
+      "clip_round_ab":     test_clip_round(2'b11);
       "miss_held":         test_miss_held();
       default:             fail($sformatf("unknown test %s", name));
     endcase
@@ -2369,7 +2703,7 @@
     // phase band from the seed, so its two parts cover both bands.
     case (test_name)
       "flag_events": parts = '{"flag_set", "flag_traffic", "flag_traffic", "clip_words", "clip_near",
-                               "miss_held"};
+                               "miss_held", "clip_round_a", "clip_round_b", "clip_round_ab"};
       "flag_clears": parts = '{"flag_clear", "flag_race", "flag_race", "clip_race", "clip_race",
                                "flag_reset_core", "flag_reset_cfg", "flag_restart_late"};
       default:       parts = '{test_name};
@@ -2384,7 +2718,8 @@
         random_streams::seed_all(part_seed);
       end
       if (parts.size() > 1)
-        $display("zconv_tb: part %0d of %0d, %s seed %0d", part + 1, parts.size(), parts[part], part_seed);
+        $display("zconv_tb: part %0d of %0d, %s seed %0d, at %0.1f us", part + 1, parts.size(), parts[part],
+                 part_seed, $realtime / 1000.0);
       run_part(parts[part]);
     end
 
