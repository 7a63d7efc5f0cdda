diff -ru a/tb/zconv_tb.sv b/tb/zconv_tb.sv
--- a/tb/zconv_tb.sv
+++ b/tb/zconv_tb.sv
@@ -493,6 +493,7 @@
   int  flag_events  [2] = '{0, 0};
   int  mixed_misses       = 0;       // empty slot during an output hold
   longint last_miss_cycle = -1;
+  longint last_clip_cycle = -1;
   bit  [7:0] clip_codes   = '0;      // bit 2 * word + 1 for 0x7FFF, 2 * word for 0x8000
   int  near_codes [4][2];            // per word: 0x8001, 0x7FFE
   real reg_request_time   = 0.0;
@@ -511,15 +512,14 @@
     return flag == FLAG_CLIP ? "CLIP" : "MISS";
   endfunction
 
-  function automatic void flag_event(int flag, bit sure);
-    if (sure)
-      flag_events[flag]++;
+  function automatic void flag_event(int flag);
+    flag_events[flag]++;
     if (clear_open[flag]) begin
       clear_events[flag]++;
       flag_change[flag] = $realtime;
     end else if (!(flag_value[flag] && flag_sure[flag])) begin
-      flag_value[flag]  = sure ? 1'b1 : flag_value[flag];
-      flag_sure[flag]   = sure;
+      flag_value[flag]  = 1;
+      flag_sure[flag]   = 1;
       flag_change[flag] = $realtime;
     end
   endfunction
@@ -633,8 +633,10 @@
       fail("output beat presented before the datapath started");
     if (new_beat && epochs > 0 && !in_reset) begin
       clip_codes_of(s_out_data);
-      if (full_scale(s_out_data))
-        flag_event(FLAG_CLIP, 1);
+      if (full_scale(s_out_data)) begin
+        flag_event(FLAG_CLIP);
+        last_clip_cycle = cycle;
+      end
     end
     if (new_beat && epochs > 0) begin
       rx_beat.push_back(beats_out);
@@ -679,9 +681,9 @@
       if (s_in_ready !== !input_full)
         fail($sformatf("sin_ready is %0b with the input register %s (tick %0d)", s_in_ready,
                        input_full ? "full" : "empty", ticks));
-      // an empty slot in an output hold may or may not count as a miss
+      // an empty slot counts in an output hold as well
       if (ticks % 5 == 0 && !input_full) begin
-        flag_event(FLAG_MISS, prev_sout_ready);
+        flag_event(FLAG_MISS);
         if (prev_sout_ready)
           last_miss_cycle = cycle;
         else
@@ -699,7 +701,7 @@
     end else if (in_reset && s_rst_n && s_in_ready && !s_in_valid) begin
       // Until the first beat the phase stays at 0, so each cycle with
       // sin_ready high and no beat misses a slot.
-      flag_event(FLAG_MISS, prev_sout_ready);
+      flag_event(FLAG_MISS);
       if (prev_sout_ready)
         last_miss_cycle = cycle;
       else
@@ -1895,6 +1897,104 @@
              boundary - 1, boundary, passes, centre);
   endtask
 
+  // The same sweep for CLIP, with every output beat at full scale. sout_ready
+  // falls in the cycle of the planned load and stays low until STATUS has
+  // been read, so that this load is the last one that can set the flag.
+  task automatic clip_race_pass(int offset, real centre, output bit kept);
+    real       sample_time;
+    longint    reference;
+    longint    load_cycle;
+    longint    tick_number;
+    int        stalls;
+    int        clips;
+    int        beats;
+    bit [31:0] status;
+    forever begin
+      real phase;
+      @(negedge cfg_clk);
+      sample_time = $realtime + 25.0;
+      phase = (sample_time - clk_edge_time) / clk_period_ns;
+      phase = phase - $floor(phase);
+      if (phase > centre - 0.04 && phase < centre + 0.04)
+        break;
+    end
+    clips = flag_events[FLAG_CLIP];
+    fork
+      begin
+        @(negedge cfg_clk);
+        status_write(32'h0000_0008);
+      end
+      begin
+        @(negedge clk);
+        #0.05;
+        if (!prev_sout_ready || sink_stall_left != 0 || (ticks % 5 == 0 && !input_full))
+          fail("race pass planned during a hold");
+        reference   = cycle + longint'($ceil((sample_time - clk_edge_time) / clk_period_ns));
+        load_cycle  = reference + offset;
+        stalls      = int'((load_cycle - cycle - 1 + ticks) % 5);
+        tick_number = load_cycle - cycle - 1 - stalls + ticks;
+        if (tick_number < ticks + 12)
+          fail($sformatf("race offset %0d leaves no time to place the load", offset));
+        sink_stall_left = stalls;
+
+        // sout_ready low from the cycle of the load on
+        while (cycle < load_cycle - 2) begin
+          @(negedge clk);
+          #0.05;
+        end
+        sink_hold_low = 1;
+      end
+    join
+    while (cycle < load_cycle + 2)
+      @(posedge clk);
+    beats = beats_out;
+    if (flag_events[FLAG_CLIP] == clips || last_clip_cycle != load_cycle + 1)
+      fail($sformatf("stimulus: race offset %0d gave %0d full-scale beats, last seen at cycle %0d, planned %0d",
+                     offset, flag_events[FLAG_CLIP] - clips, last_clip_cycle, load_cycle + 1));
+    wait_refresh();
+    read_status(status);
+    if (beats_out != beats)
+      fail($sformatf("stimulus: race offset %0d, output beat during the hold", offset));
+    kept = status[flag_bit(FLAG_CLIP)];
+    flag_value[FLAG_CLIP] = kept;
+    flag_sure[FLAG_CLIP]  = 1;
+    sink_hold_low = 0;
+    $display("race offset %0d: load at cycle %0d, sample edge before cycle %0d, CLIP %0b",
+             offset, load_cycle, reference, kept);
+  endtask
+
+  task automatic test_clip_race();
+    real centre;
+    int  boundary;
+    int  passes;
+    power_up(3, 0, 0, 32'h0000_0101);
+    source_pattern = '{64'h0000_0000_0000_7FFF, 64'h0000_0000_0000_7FFF};
+    source_fixed   = 1;
+    source_on      = 1;
+    send_identity_taps();
+    await_flags(1, 0);
+    await_beats(beats_out + 100);
+    expect_flags(1, 0);
+    centre   = part_seed % 2 == 1 ? 0.30 : 0.64;
+    boundary = RACE_LAST + 1;
+    passes   = 0;
+    for (int offset = RACE_FIRST; offset <= RACE_LAST && offset <= boundary + 4; offset++) begin
+      bit kept;
+      clip_race_pass(offset, centre, kept);
+      passes++;
+      if (kept && boundary > RACE_LAST)
+        boundary = offset;
+      if (!kept && boundary <= RACE_LAST)
+        fail($sformatf("CLIP cleared at offset %0d after it was kept at offset %0d", offset, boundary));
+    end
+    if (boundary > RACE_LAST)
+      fail($sformatf("CLIP cleared in every pass up to offset %0d", RACE_LAST));
+    if (boundary == RACE_FIRST)
+      fail($sformatf("CLIP kept in the first pass, offset %0d", RACE_FIRST));
+    $display("race: CLIP cleared up to offset %0d and kept from %0d, %0d passes at phase %0.2f",
+             boundary - 1, boundary, passes, centre);
+  endtask
+
   task automatic test_flag_reset_core();
     power_up(3, 0, 0, 32'h0000_0101);
     source_on = 1;
@@ -1979,6 +2079,87 @@
     end
   endtask
 
+  // Misses in an output hold. The marks are taken before the stimulus, and
+  // every miss after them must have come in a cycle that sout_ready held.
+  task automatic expect_held_misses(int held, longint unheld, int planned, string place);
+    if (mixed_misses != held + planned || last_miss_cycle != unheld)
+      fail($sformatf("stimulus: %s gave %0d misses in an output hold, %0d planned, last other miss at cycle %0d",
+                     place, mixed_misses - held, planned, last_miss_cycle));
+  endtask
+
+  // As miss_one_slot, with sout_ready low from the cycle before the slot
+  // until the late beat is in. The beat comes three cycles late, so that
+  // four held cycles find the register empty.
+  task automatic miss_one_held_slot();
+    longint slot_cycle;
+    longint unheld;
+    int     tick_number;
+    int     held;
+    if (source_gap_percent != 0 || sink_stall_percent != 0)
+      fail("a single missed slot needs a steady source and receiver");
+    @(negedge clk);
+    #0.05;
+    tick_number = ticks + 12;
+    tick_number += (5 - tick_number % 5) % 5;
+    slot_cycle  = cycle + 1 + (tick_number - ticks);
+    held        = mixed_misses;
+    unheld      = last_miss_cycle;
+    source_pause_first = slot_cycle - 8;
+    source_pause_last  = slot_cycle + 2;
+    while (cycle < slot_cycle - 3) begin
+      @(negedge clk);
+      #0.05;
+    end
+    sink_stall_left = 8;
+    while (cycle < slot_cycle + 10)
+      @(posedge clk);
+    source_pause_first = -1;
+    source_pause_last  = -1;
+    expect_held_misses(held, unheld, 4, "a held slot");
+  endtask
+
+  // First beat late with sout_ready low since before the reset, so that the
+  // first slot is missed in an output hold.
+  task automatic late_first_beat_held();
+    int     held;
+    longint unheld;
+    held   = mixed_misses;
+    unheld = last_miss_cycle;
+    late_first_beat(1);
+    expect_held_misses(held, unheld, 1, "the first slot");
+    clk_cycles(20);
+    sink_hold_low = 0;
+  endtask
+
+  task automatic test_miss_held();
+    sink_hold_low = 1;
+    power_up(3, 0, 0, 32'h0000_0101);
+    late_first_beat_held();
+    send_identity_taps();
+    await_beats(beats_out + 100);
+    expect_flags(0, 1);
+    clear_and_watch(32'h0000_0010);
+    expect_flags(0, 0);
+    miss_one_held_slot();
+    expect_flags(0, 1);
+
+    // the same after a core reset
+    fork
+      core_reset(40, 1);
+      begin
+        wait (rst_n === 1'b0);
+        source_idle = 1;
+      end
+    join
+    late_first_beat_held();
+    await_beats(beats_out + 100);
+    expect_flags(0, 1);
+    clear_and_watch(32'h0000_0010);
+    expect_flags(0, 0);
+    miss_one_held_slot();
+    expect_flags(0, 1);
+  endtask
+
   // cfg_rst_n alone. STATUS reads 0 until the first refresh after the reset,
   // which comes within a refresh period and shows the flags the core kept.
   task automatic cfg_reset_status();
@@ -2132,6 +2313,7 @@
     clear_events    = '{0, 0};
     mixed_misses    = 0;
     last_miss_cycle = -1;
+    last_clip_cycle = -1;
     source_idle     = 0;
   endtask
 
@@ -2154,6 +2336,8 @@
       "clip_words":        test_clip_words();
       "clip_near":         test_clip_near();
       "flag_restart_late": test_flag_restart_late();
+      "clip_race":         test_clip_race();
+      "miss_held":         test_miss_held();
       default:             fail($sformatf("unknown test %s", name));
     endcase
   endtask
@@ -2181,12 +2365,13 @@
       end
     join_none
 
-    // A part that comes again runs with the next seed. The race takes its
+    // A part that comes again runs with the next seed. Each race takes its
     // phase band from the seed, so its two parts cover both bands.
     case (test_name)
-      "flag_events": parts = '{"flag_set", "flag_traffic", "flag_traffic", "clip_words", "clip_near"};
-      "flag_clears": parts = '{"flag_clear", "flag_race", "flag_race", "flag_reset_core", "flag_reset_cfg",
-                               "flag_restart_late"};
+      "flag_events": parts = '{"flag_set", "flag_traffic", "flag_traffic", "clip_words", "clip_near",
+                               "miss_held"};
+      "flag_clears": parts = '{"flag_clear", "flag_race", "flag_race", "clip_race", "clip_race",
+                               "flag_reset_core", "flag_reset_cfg", "flag_restart_late"};
       default:       parts = '{test_name};
     endcase
     foreach (parts[part]) begin
