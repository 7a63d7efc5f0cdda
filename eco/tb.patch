diff -ru a/tb/zconv_tb.sv b/tb/zconv_tb.sv
--- a/tb/zconv_tb.sv
+++ b/tb/zconv_tb.sv
@@ -67,7 +67,7 @@
   localparam bit [7:0]  ADDR_TAPS   = 8'h10;
   localparam bit [7:0]  ADDR_STATUS = 8'h20;
 
-  localparam bit [31:0] ID_VALUE    = 32'h5A43_0001;
+  localparam bit [31:0] ID_VALUE    = 32'h5A43_0002;
   localparam bit [31:0] CTRL_RESET  = 32'h0000_0003;
   localparam bit [31:0] TAPS_RESET  = 32'h0000_0408;
   localparam bit [31:0] CTRL_MASK   = 32'h0000_0003;
@@ -82,6 +82,7 @@
   // ===========================================================================
   string test_name;
   int    seed;
+  int    part_seed;   // seed of the current part of a composite run
   int    failures;
   int    watchdog_cycles;
 
@@ -183,11 +184,18 @@
   bit  source_impulses     = 0;
   int  source_square       = 0;   // nonzero: full-scale square waves, this half period on I, 1.5 times it on Q
   int  source_beats        = 0;
+  bit  source_fixed        = 0;   // the two patterns in turn
+  bit  [63:0] source_pattern [2] = '{64'h0, 64'h0};
+  bit  source_idle         = 0;   // sin_valid low at once, a waiting beat is dropped
+  longint source_pause_first = -1;   // no new beat offered in these cycles
+  longint source_pause_last  = -1;
   bit  sin_taken           = 0;   // set by the monitor at the edge that accepted
 
   function automatic bit [63:0] next_input();
     bit [63:0] beat;
     source_beats++;
+    if (source_fixed)
+      return source_pattern[(source_beats - 1) % 2];
     if (source_square > 0) begin
       bit [15:0] value_i;
       bit [15:0] value_q;
@@ -216,8 +224,10 @@
       else
         source_gap_left = 0;
     end
-    if (!sin_valid || sin_taken) begin
-      if (source_on && source_gap_left == 0) begin
+    if (source_idle)
+      sin_valid <= 1'b0;
+    else if (!sin_valid || sin_taken) begin
+      if (source_on && source_gap_left == 0 && !source_paused()) begin
         sin_valid <= 1'b1;
         sin_data  <= next_input();
       end else begin
@@ -464,6 +474,82 @@
     idle_cycles      = 0;
   endtask
 
+  // ===========================================================================
+  // STATUS flags kept by the bench
+  // ===========================================================================
+  localparam int  FLAG_CLIP      = 0;
+  localparam int  FLAG_MISS      = 1;
+  localparam int  REFRESH_CYCLES = 80;
+  localparam real CFG_PERIOD_NS  = 10.0;
+
+  // Each flag is predicted from the beats seen at the ports. A clear whose
+  // acknowledge comes after a setting event leaves the flag uncertain, since
+  // the event may have reached the core before or after the clear.
+  bit  flag_value   [2] = '{0, 0};
+  bit  flag_sure    [2] = '{1, 1};
+  real flag_change  [2] = '{0.0, 0.0};
+  bit  clear_open   [2] = '{0, 0};
+  int  clear_events [2] = '{0, 0};
+  int  flag_events  [2] = '{0, 0};
+  int  mixed_misses       = 0;       // empty slot during an output hold
+  longint last_miss_cycle = -1;
+  bit  [7:0] clip_codes   = '0;      // bit 2 * word + 1 for 0x7FFF, 2 * word for 0x8000
+  int  near_codes [4][2];            // per word: 0x8001, 0x7FFE
+  real reg_request_time   = 0.0;
+  real clk_edge_time      = 0.0;
+  real clk_period_ns      = 0.8138;
+
+  function automatic bit source_paused();
+    return cycle + 1 >= source_pause_first && cycle + 1 <= source_pause_last;
+  endfunction
+
+  function automatic int flag_bit(int flag);
+    return flag == FLAG_CLIP ? 3 : 4;
+  endfunction
+
+  function automatic string flag_name(int flag);
+    return flag == FLAG_CLIP ? "CLIP" : "MISS";
+  endfunction
+
+  function automatic void flag_event(int flag, bit sure);
+    if (sure)
+      flag_events[flag]++;
+    if (clear_open[flag]) begin
+      clear_events[flag]++;
+      flag_change[flag] = $realtime;
+    end else if (!(flag_value[flag] && flag_sure[flag])) begin
+      flag_value[flag]  = sure ? 1'b1 : flag_value[flag];
+      flag_sure[flag]   = sure;
+      flag_change[flag] = $realtime;
+    end
+  endfunction
+
+  function automatic void flags_reset();
+    for (int flag = 0; flag < 2; flag++) begin
+      flag_value[flag]  = 0;
+      flag_sure[flag]   = 1;
+      flag_change[flag] = $realtime;
+      clear_open[flag]  = 0;
+    end
+  endfunction
+
+  function automatic void clip_codes_of(bit [63:0] beat);
+    for (int word = 0; word < 4; word++)
+      case (beat[16 * word +: 16])
+        16'h7FFF: clip_codes[2 * word + 1] = 1;
+        16'h8000: clip_codes[2 * word]     = 1;
+        16'h8001: near_codes[word][0]++;
+        16'h7FFE: near_codes[word][1]++;
+        default:  ;
+      endcase
+  endfunction
+
+  function automatic void near_codes_reset();
+    clip_codes = '0;
+    for (int word = 0; word < 4; word++)
+      near_codes[word] = '{0, 0};
+  endfunction
+
   always @(posedge clk) begin
     bit        s_in_valid, s_in_ready, s_out_valid, s_out_ready, s_tap_valid, s_tap_ready, s_rst_n;
     bit [63:0] s_in_data;
@@ -483,6 +569,9 @@
     s_tap_data  = tap_data;
     s_rst_n     = rst_n;
     cycle++;
+    if (clk_edge_time > 0.0)
+      clk_period_ns = $realtime - clk_edge_time;
+    clk_edge_time = $realtime;
 
     if (epochs > 0 && $isunknown({sin_ready, sout_valid, tap_ready}))
       fail("sin_ready, sout_valid or tap_ready unknown");
@@ -502,6 +591,7 @@
       end
       reset_low_cycles++;
       reset_high_cycles = 0;
+      flags_reset();
       if (reset_low_cycles > 16 && (s_in_ready || s_tap_ready || s_out_valid))
         fail("sin_ready, tap_ready or sout_valid high during the core reset");
     end else if (in_reset) begin
@@ -541,6 +631,11 @@
     // before the first run nothing is judged, since the outputs may not be reset yet
     if (new_beat && in_reset && epochs > 0 && s_rst_n)
       fail("output beat presented before the datapath started");
+    if (new_beat && epochs > 0 && !in_reset) begin
+      clip_codes_of(s_out_data);
+      if (full_scale(s_out_data))
+        flag_event(FLAG_CLIP, 1);
+    end
     if (new_beat && epochs > 0) begin
       rx_beat.push_back(beats_out);
       rx_data.push_back(s_out_data);
@@ -584,6 +679,14 @@
       if (s_in_ready !== !input_full)
         fail($sformatf("sin_ready is %0b with the input register %s (tick %0d)", s_in_ready,
                        input_full ? "full" : "empty", ticks));
+      // an empty slot in an output hold may or may not count as a miss
+      if (ticks % 5 == 0 && !input_full) begin
+        flag_event(FLAG_MISS, prev_sout_ready);
+        if (prev_sout_ready)
+          last_miss_cycle = cycle;
+        else
+          mixed_misses++;
+      end
       hold = (ticks % 5 == 0 && !input_full) || !prev_sout_ready;
       if (!hold) begin
         tick_now    = 1;
@@ -593,6 +696,14 @@
         ticks++;
       end else
         holds_since_beat++;
+    end else if (in_reset && s_rst_n && s_in_ready && !s_in_valid) begin
+      // Until the first beat the phase stays at 0, so each cycle with
+      // sin_ready high and no beat misses a slot.
+      flag_event(FLAG_MISS, prev_sout_ready);
+      if (prev_sout_ready)
+        last_miss_cycle = cycle;
+      else
+        mixed_misses++;
     end
 
     // ---- input port -------------------------------------------------------------
@@ -651,21 +762,44 @@
     else if (cfg_reset_seen && !reg_ack && reg_rdata !== 32'd0)
       fail($sformatf("reg_rdata %08h while reg_ack is low", reg_rdata));
 
+  // One process carries out every access, so that the handshake is built
+  // once and not at each call.
+  bit        access_start = 0;
+  bit        access_write;
+  bit [7:0]  access_addr;
+  bit [31:0] access_value;
+  bit [31:0] access_data;
+  int        access_cycles;
+
   task automatic reg_access(input bit write, input bit [7:0] addr, input bit [31:0] value,
                             output bit [31:0] data, output int wait_cycles);
+    if (access_start)
+      fail("register accesses overlap");
+    access_write = write;
+    access_addr  = addr;
+    access_value = value;
+    access_start = 1;
+    wait (!access_start);
+    data        = access_data;
+    wait_cycles = access_cycles;
+  endtask
+
+  always begin
+    wait (access_start);
     @(negedge cfg_clk);
     reg_req   = 1'b1;
-    reg_we    = write;
-    reg_addr  = addr;
-    reg_wdata = value;
-    wait_cycles = 0;
+    reg_request_time = $realtime;
+    reg_we    = access_write;
+    reg_addr  = access_addr;
+    reg_wdata = access_value;
+    access_cycles = 0;
     do begin
       @(posedge cfg_clk);
-      wait_cycles++;
-      if (wait_cycles > reg_ack_limit)
-        fail($sformatf("no reg_ack for %s of %02h", write ? "write" : "read", addr));
+      access_cycles++;
+      if (access_cycles > reg_ack_limit)
+        fail($sformatf("no reg_ack for %s of %02h", access_write ? "write" : "read", access_addr));
     end while (reg_ack !== 1'b1);
-    data = reg_rdata;
+    access_data = reg_rdata;
     @(negedge cfg_clk);
     reg_req   = 1'b0;
     reg_we    = 1'b0;
@@ -676,7 +810,10 @@
         fail("reg_ack stays high after the request fell");
       @(posedge cfg_clk);
     end
-  endtask
+    if (!access_write && access_addr == ADDR_STATUS)
+      check_status(access_data);
+    access_start = 0;
+  end
 
   // Writes of unused registers, and of core registers while rst_n has been
   // low for a while, are acknowledged at once.
@@ -684,6 +821,10 @@
     bit [31:0] unused;
     int        cycles;
     bit        quick;
+    if (addr == ADDR_STATUS) begin
+      status_write(value);
+      return;
+    end
     quick = addr != ADDR_STATUS && (!is_core_register(addr) || (!rst_n && reset_low_cycles > 40));
     reg_access(1, addr, value, unused, cycles);
     if (quick && cycles > 3)
@@ -722,6 +863,150 @@
   endtask
 
   // ===========================================================================
+  // STATUS flags at the register port
+  // ===========================================================================
+  // A clear is taken by the core only while the datapath runs. Writes that
+  // clear nothing, and writes during a core reset, are acknowledged at once.
+  task automatic status_write_job(bit [31:0] value);
+    bit [31:0] unused;
+    int        cycles;
+    bit        running;
+    bit        held;
+    bit [1:0]  clears;
+    clears  = {value[flag_bit(FLAG_MISS)], value[flag_bit(FLAG_CLIP)]};
+    running = rst_n && !in_reset;
+    held    = !rst_n && reset_low_cycles > 40;
+    for (int flag = 0; flag < 2; flag++)
+      if (clears[flag] && running) begin
+        clear_open[flag]   = 1;
+        clear_events[flag] = 0;
+      end
+    reg_access(1, ADDR_STATUS, value, unused, cycles);
+    if ((clears == 0 || held) && cycles > 3)
+      fail($sformatf("write of STATUS %08h acknowledged after %0d cycles", value, cycles));
+    if (clears != 0 && running && cycles <= 3)
+      fail($sformatf("clear %08h acknowledged after %0d cycles, before it can reach the core", value, cycles));
+    for (int flag = 0; flag < 2; flag++) begin
+      if (clear_open[flag]) begin
+        flag_value[flag] = 0;
+        flag_sure[flag]  = clear_events[flag] == 0;
+        clear_open[flag] = 0;
+      end
+      flag_change[flag] = $realtime;
+    end
+  endtask
+
+  // Like the accesses, the flag tasks run in one process each.
+  bit        write_job = 0;
+  bit [31:0] write_job_value;
+  bit        expect_job = 0;
+  int        expect_job_flags [2];
+
+  task automatic status_write(bit [31:0] value);
+    write_job_value = value;
+    write_job       = 1;
+    wait (!write_job);
+  endtask
+
+  always begin
+    wait (write_job);
+    status_write_job(write_job_value);
+    write_job = 0;
+  end
+
+  task automatic expect_flags(int clip, int miss);
+    expect_job_flags = '{clip, miss};
+    expect_job       = 1;
+    wait (!expect_job);
+  endtask
+
+  always begin
+    wait (expect_job);
+    expect_flags_job(expect_job_flags[0], expect_job_flags[1]);
+    expect_job = 0;
+  end
+
+  // Every read of STATUS is judged. The flags only once a refresh must have
+  // followed the latest change, and not after a register-file reset, which
+  // returns 0 until the next refresh.
+  task automatic check_status(bit [31:0] status);
+    if (status[7:5] != 3'b000)
+      fail($sformatf("STATUS %08h has reserved bits 7:5 set", status));
+    if (!status[0])
+      return;
+    for (int flag = 0; flag < 2; flag++)
+      if (flag_sure[flag] && !clear_open[flag] &&
+          reg_request_time - flag_change[flag] >= REFRESH_CYCLES * CFG_PERIOD_NS &&
+          status[flag_bit(flag)] != flag_value[flag])
+        fail($sformatf("STATUS %08h shows %s = %0b, expected %0b (%0d events, last change at %0.3f ns)",
+                       status, flag_name(flag), status[flag_bit(flag)], flag_value[flag],
+                       flag_events[flag], flag_change[flag]));
+  endtask
+
+  task automatic wait_refresh();
+    forever begin
+      real latest;
+      latest = flag_change[0] > flag_change[1] ? flag_change[0] : flag_change[1];
+      if ($realtime - latest >= REFRESH_CYCLES * CFG_PERIOD_NS)
+        break;
+      @(posedge cfg_clk);
+    end
+  endtask
+
+  // Both flags after a refresh. A value of -1 takes the bench's prediction
+  // alone, and any other value must also match it.
+  task automatic expect_flags_job(int clip, int miss);
+    int        expected [2];
+    bit [31:0] status;
+    expected = '{clip, miss};
+    for (int flag = 0; flag < 2; flag++) begin
+      if (!flag_sure[flag] || clear_open[flag])
+        fail($sformatf("%s has no certain value here: a setting event met a clear", flag_name(flag)));
+      if (expected[flag] >= 0 && expected[flag] != int'(flag_value[flag]))
+        fail($sformatf("stimulus: %s predicted %0b from the ports, the test needs %0d",
+                       flag_name(flag), flag_value[flag], expected[flag]));
+    end
+    wait_refresh();
+    read_status(status);
+    for (int flag = 0; flag < 2; flag++)
+      if (status[flag_bit(flag)] != flag_value[flag])
+        fail($sformatf("STATUS %08h shows %s = %0b, expected %0b", status, flag_name(flag),
+                       status[flag_bit(flag)], flag_value[flag]));
+    $display("STATUS %08h: CLIP %0b MISS %0b as predicted (%0d clip and %0d miss events so far)",
+             status, status[3], status[4], flag_events[FLAG_CLIP], flag_events[FLAG_MISS]);
+  endtask
+
+  // A clear, then reads until the new value shows. It must show within one
+  // refresh period of the acknowledge and must not change back.
+  task automatic clear_and_watch(bit [31:0] value);
+    bit [31:0] status;
+    bit [1:0]  target;
+    bit        shown;
+    real       acknowledged;
+    status_write(value);
+    acknowledged = $realtime;
+    for (int flag = 0; flag < 2; flag++)
+      if (!flag_sure[flag])
+        fail($sformatf("%s has no certain value after the clear", flag_name(flag)));
+    target = {flag_value[FLAG_MISS], flag_value[FLAG_CLIP]};
+    shown  = 0;
+    while ($realtime - acknowledged < (REFRESH_CYCLES + 10) * CFG_PERIOD_NS) begin
+      reg_read(ADDR_STATUS, status);
+      if (status[0]) begin
+        if ({status[4], status[3]} == target)
+          shown = 1;
+        else if (shown)
+          fail($sformatf("STATUS %08h went back after showing flags %02b", status, target));
+      end
+      repeat (3) @(posedge cfg_clk);
+    end
+    if (!shown)
+      fail($sformatf("STATUS %08h does not show flags %02b %0d cycles after the clear", status, target,
+                     REFRESH_CYCLES + 10));
+  endtask
+
+
+  // ===========================================================================
   // Settings in mid-traffic
   // ===========================================================================
   function automatic void model_setting(bit [7:0] addr, bit [31:0] value, int frame);
@@ -737,6 +1022,8 @@
     endcase
   endfunction
 
+  int setting_frame = 0;
+
   // The first frame that uses the value comes from STATUS. Outputs that
   // depend on later frames wait in the receive queue until then.
   task automatic change_setting(bit [7:0] addr, bit [31:0] value, bit after_cfg_reset = 0,
@@ -770,6 +1057,7 @@
       fail($sformatf("write of %02h in use from frame %0d, outside frames %0d to %0d",
                      addr, frame, reg_bound, current_frame() + 1));
     model_setting(addr, value, frame);
+    setting_frame = frame;
     reg_pending = 0;
     reg_bound   = NO_FRAME;
     $display("setting %02h = %08h in use from frame %0d (tick %0d)", addr, value, frame, ticks);
@@ -861,6 +1149,7 @@
     measure_stretch = 0;
     $display("FIGURE cycles_per_beat %0.3f",
              real'(stretch_last_cycle - stretch_first_cycle) / real'(stretch_last_beat - stretch_first_beat));
+    expect_flags(-1, 0);
   endtask
 
   task automatic test_stalls();
@@ -1325,11 +1614,556 @@
     reg_expect(ADDR_TAPS);
   endtask
 
+  // ---------------------------------------------------------------------------
+  // STATUS flag tests
+  // ---------------------------------------------------------------------------
+  // Unit taps from each transmit antenna to the receive antenna of the same
+  // index on both carriers, so that each input word drives one output word.
+  task automatic send_identity_taps();
+    for (int carrier = 0; carrier < 2; carrier++)
+      for (int entry = 0; entry < (carrier == 0 ? 32 : 16); entry++) begin
+        int per_antenna;
+        int receive;
+        int transmit;
+        per_antenna = carrier == 0 ? 8 : 4;
+        receive     = entry / (2 * per_antenna);
+        transmit    = (entry / per_antenna) % 2;
+        tap_queue.push_back(tap_entry_word(carrier, entry, entry % per_antenna,
+                                           receive == transmit ? 2047 : 0, 0));
+      end
+    tap_queue.push_back(tap_commit_word(2'b11));
+    await_taps();
+  endtask
+
+  function automatic bit [63:0] word_beat(int word, bit high);
+    bit [63:0] beat;
+    beat = '0;
+    beat[16 * word +: 16] = high ? 16'h7FFF : 16'h8000;
+    return beat;
+  endfunction
+
+  // Full-scale DC on one input word until both carriers have settled, then
+  // the previous source until the pulse has left the filters. Through unit
+  // taps with one tap a carrier, the two carriers add to twice full scale.
+  task automatic clip_pulse(int word, bit high);
+    bit        fixed;
+    bit [63:0] pattern [2];
+    int        first;
+    int        clips;
+    bit [63:0] beat;
+    fixed   = source_fixed;
+    pattern = source_pattern;
+    clips   = flag_events[FLAG_CLIP];
+    beat    = word_beat(word, high);
+    source_pattern = '{beat, beat};
+    source_fixed   = 1;
+    first = beats_in;
+    while (beats_in < first + 150)
+      @(posedge clk);
+    source_fixed   = fixed;
+    source_pattern = pattern;
+    await_beats(first + 500);
+    if (flag_events[FLAG_CLIP] == clips)
+      fail($sformatf("stimulus: no full-scale output beat from the pulse on word %0d", word));
+  endtask
+
+  // One beat held back so that exactly one slot finds the input register
+  // empty. Needs a source without gaps and no output stalls.
+  task automatic miss_one_slot();
+    longint slot_cycle;
+    int     tick_number;
+    int     misses;
+    if (source_gap_percent != 0 || sink_stall_percent != 0)
+      fail("a single missed slot needs a steady source and receiver");
+    @(negedge clk);
+    #0.05;
+    tick_number = ticks + 12;
+    tick_number += (5 - tick_number % 5) % 5;
+    slot_cycle  = cycle + 1 + (tick_number - ticks);
+    misses      = flag_events[FLAG_MISS];
+    source_pause_first = slot_cycle - 8;
+    source_pause_last  = slot_cycle - 1;
+    while (cycle < slot_cycle + 2)
+      @(posedge clk);
+    source_pause_first = -1;
+    source_pause_last  = -1;
+    if (flag_events[FLAG_MISS] != misses + 1 || last_miss_cycle != slot_cycle)
+      fail($sformatf("stimulus: %0d slots missed, last at cycle %0d, one planned at cycle %0d",
+                     flag_events[FLAG_MISS] - misses, last_miss_cycle, slot_cycle));
+  endtask
+
+  // Until the prediction of each flag is certain and equal to the value given
+  // (-1 for either).
+  task automatic await_flags(int clip, int miss);
+    int expected [2];
+    expected = '{clip, miss};
+    for (int wait_cycles = 0; ; wait_cycles++) begin
+      bit done;
+      done = 1;
+      for (int flag = 0; flag < 2; flag++)
+        if (!flag_sure[flag] || (expected[flag] >= 0 && int'(flag_value[flag]) != expected[flag]))
+          done = 0;
+      if (done)
+        break;
+      if (wait_cycles > 20000)
+        fail($sformatf("stimulus: flags not %0d %0d after %0d cycles", clip, miss, wait_cycles));
+      @(posedge clk);
+    end
+  endtask
+
+  task automatic test_flag_set();
+    power_up(3, 0, 0, 32'h0000_0101);
+    source_on = 1;
+    send_identity_taps();
+    // output stalls with a steady source set neither flag
+    sink_stall_percent = 10;
+    sink_stall_max     = 4;
+    await_beats(beats_out + 500);
+    sink_stall_percent = 0;
+    clk_cycles(10);
+    expect_flags(0, 0);
+    miss_one_slot();
+    expect_flags(0, 1);
+    clip_pulse(3, 0);
+    expect_flags(1, 1);
+  endtask
+
+  task automatic test_flag_clear();
+    power_up(3, 0, 0, 32'h0000_0101);
+    source_on = 1;
+    source_amplitude = 4000;
+    send_identity_taps();
+    clip_pulse(0, 1);
+    miss_one_slot();
+    expect_flags(1, 1);
+    // writes that clear nothing
+    status_write(32'h0000_0000);
+    status_write(32'hFFFF_FFE7);
+    reg_write(ADDR_CTRL, 32'h0000_001B);
+    reg_write(8'h24, 32'h0000_0018);
+    reg_write(8'h1C, 32'h0000_0018);
+    expect_flags(1, 1);
+    // one flag at a time
+    clear_and_watch(32'h0000_0008);
+    expect_flags(0, 1);
+    clip_pulse(1, 0);
+    expect_flags(1, 1);
+    clear_and_watch(32'h0000_0010);
+    expect_flags(1, 0);
+    miss_one_slot();
+    expect_flags(1, 1);
+    // both in one write, among other bits
+    clear_and_watch(32'hFFFF_FFFF);
+    expect_flags(0, 0);
+    status_write(32'h0000_0018);
+    expect_flags(0, 0);
+    clip_pulse(2, 1);
+    miss_one_slot();
+    clear_and_watch(32'h0000_0018);
+    expect_flags(0, 0);
+  endtask
+
+  // Carrier A alone stays below full scale, both carriers together clip.
+  task automatic test_flag_traffic();
+    power_up(3, 0, 0, 32'h0000_0101);
+    source_on = 1;
+    send_identity_taps();
+    sink_stall_percent = 8;
+    sink_stall_max     = 3;
+    source_pattern = '{64'h0000_0000_0000_7FFF, 64'h0000_0000_0000_7FFF};
+    source_fixed   = 1;
+    source_gap_percent = 15;
+    source_gap_max     = 12;
+    await_flags(1, 1);
+    expect_flags(1, 1);
+    // cleared while both causes go on
+    status_write(32'h0000_0018);
+    await_flags(1, 1);
+    expect_flags(1, 1);
+    // cleared after both stopped
+    source_gap_percent = 0;
+    change_setting(ADDR_CTRL, 1);
+    await_beats(32 * setting_frame - 47 + 20);
+    status_write(32'h0000_0018);
+    expect_flags(0, 0);
+    // and set again
+    source_gap_percent = 15;
+    await_flags(0, 1);
+    expect_flags(0, 1);
+    change_setting(ADDR_CTRL, 3);
+    await_flags(1, 1);
+    expect_flags(1, 1);
+    // CLIP cleared while its cause goes on, MISS after its cause stopped
+    source_gap_percent = 0;
+    clk_cycles(40);
+    status_write(32'h0000_0018);
+    await_flags(1, 0);
+    expect_flags(1, 0);
+    change_setting(ADDR_CTRL, 1);
+    await_beats(32 * setting_frame - 47 + 20);
+    status_write(32'h0000_0008);
+    expect_flags(0, 0);
+  endtask
+
+  // The clear's core cycle is fixed relative to the cfg_clk edge that samples
+  // the request, as long as that edge keeps one phase to clk. Each pass moves
+  // one missed slot by one cycle against it, from before the clear to after.
+  localparam int RACE_FIRST = -4;
+  localparam int RACE_LAST  = 48;
+
+  task automatic race_pass(int offset, real centre, output bit kept);
+    real       sample_time;
+    longint    reference;
+    longint    slot_cycle;
+    longint    tick_number;
+    int        stalls;
+    int        misses;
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
+    misses = flag_events[FLAG_MISS];
+    fork
+      begin
+        @(negedge cfg_clk);
+        status_write(32'h0000_0010);
+      end
+      begin
+        @(negedge clk);
+        #0.05;
+        if (!prev_sout_ready || sink_stall_left != 0 || (ticks % 5 == 0 && !input_full))
+          fail("race pass planned during a hold");
+        reference   = cycle + longint'($ceil((sample_time - clk_edge_time) / clk_period_ns));
+        slot_cycle  = reference + offset;
+        stalls      = int'((slot_cycle - cycle - 1 + ticks) % 5);
+        tick_number = slot_cycle - cycle - 1 - stalls + ticks;
+        if (tick_number < ticks + 12)
+          fail($sformatf("race offset %0d leaves no time to place the slot", offset));
+        // output stalls move the slots onto the planned cycle
+        sink_stall_left    = stalls;
+        source_pause_first = slot_cycle - 8;
+        source_pause_last  = slot_cycle - 1;
+      end
+    join
+    while (cycle < slot_cycle + 2)
+      @(posedge clk);
+    source_pause_first = -1;
+    source_pause_last  = -1;
+    if (flag_events[FLAG_MISS] != misses + 1 || last_miss_cycle != slot_cycle)
+      fail($sformatf("stimulus: race offset %0d missed %0d slots, last at cycle %0d, planned %0d",
+                     offset, flag_events[FLAG_MISS] - misses, last_miss_cycle, slot_cycle));
+    wait_refresh();
+    read_status(status);
+    kept = status[flag_bit(FLAG_MISS)];
+    flag_value[FLAG_MISS] = kept;
+    flag_sure[FLAG_MISS]  = 1;
+    $display("race offset %0d: miss at cycle %0d, sample edge before cycle %0d, MISS %0b",
+             offset, slot_cycle, reference, kept);
+  endtask
+
+  task automatic test_flag_race();
+    real centre;
+    int  boundary;
+    int  passes;
+    power_up(3, 32'h0246_8ACE, 32'hFDB9_7531, TAPS_RESET);
+    source_on = 1;
+    send_taps(2'b11);
+    await_beats(beats_out + 100);
+    centre   = part_seed % 2 == 1 ? 0.30 : 0.64;
+    boundary = RACE_LAST + 1;
+    passes   = 0;
+    for (int offset = RACE_FIRST; offset <= RACE_LAST && offset <= boundary + 4; offset++) begin
+      bit kept;
+      race_pass(offset, centre, kept);
+      passes++;
+      if (kept && boundary > RACE_LAST)
+        boundary = offset;
+      if (!kept && boundary <= RACE_LAST)
+        fail($sformatf("MISS cleared at offset %0d after it was kept at offset %0d", offset, boundary));
+    end
+    if (boundary > RACE_LAST)
+      fail($sformatf("MISS cleared in every pass up to offset %0d", RACE_LAST));
+    if (boundary == RACE_FIRST)
+      fail($sformatf("MISS kept in the first pass, offset %0d", RACE_FIRST));
+    $display("race: MISS cleared up to offset %0d and kept from %0d, %0d passes at phase %0.2f",
+             boundary - 1, boundary, passes, centre);
+  endtask
+
+  task automatic test_flag_reset_core();
+    power_up(3, 0, 0, 32'h0000_0101);
+    source_on = 1;
+    source_amplitude = 4000;
+    send_identity_taps();
+    clip_pulse(1, 1);
+    miss_one_slot();
+    expect_flags(1, 1);
+    // clears written during the reset are acknowledged at once
+    fork
+      core_reset(400);
+      begin
+        wait (rst_n === 1'b0);
+        source_idle = 1;
+        clk_cycles(50);
+        status_write(32'h0000_0018);
+        status_write(32'h0000_0008);
+        status_write(32'h0000_0000);
+      end
+    join
+    // the source is ready again before sin_ready rises
+    wait (rst_n === 1'b1);
+    source_idle = 0;
+    while (in_reset)
+      @(posedge clk);
+    send_identity_taps();
+    await_beats(beats_out + 100);
+    expect_flags(0, 0);
+    miss_one_slot();
+    expect_flags(0, 1);
+    clip_pulse(2, 0);
+    expect_flags(1, 1);
+    // again with sout_ready low through the reset and the clear
+    core_reset(40, 1);
+    while (in_reset)
+      @(posedge clk);
+    clk_cycles(100);
+    sink_hold_low = 0;
+    send_identity_taps();
+    await_beats(beats_out + 100);
+    expect_flags(0, 0);
+  endtask
+
+  // Source held back for this many cycles after sin_ready rises. Each of
+  // them is a missed slot, so that the bench must count exactly as many.
+  task automatic late_first_beat(int late_cycles);
+    int misses;
+    misses = flag_events[FLAG_MISS];
+    wait (sin_ready === 1'b1);
+    repeat (late_cycles) @(posedge clk);
+    source_on   = 1;
+    source_idle = 0;
+    while (in_reset)
+      @(posedge clk);
+    if (flag_events[FLAG_MISS] != misses + late_cycles)
+      fail($sformatf("stimulus: %0d slots missed before the first beat, %0d planned",
+                     flag_events[FLAG_MISS] - misses, late_cycles));
+  endtask
+
+  // A late first beat sets MISS, after the power-up and again after a core
+  // reset, which clears both flags before sin_ready rises.
+  task automatic test_flag_restart_late();
+    power_up(3, 0, 0, 32'h0000_0101);
+    late_first_beat(60);
+    send_identity_taps();
+    await_beats(beats_out + 100);
+    expect_flags(0, 1);
+    clip_pulse(0, 1);
+    expect_flags(1, 1);
+    // core reset, then 60 empty slots and then a single one
+    for (int pass = 0; pass < 2; pass++) begin
+      fork
+        core_reset(40);
+        begin
+          wait (rst_n === 1'b0);
+          source_idle = 1;
+        end
+      join
+      late_first_beat(pass == 0 ? 60 : 1);
+      await_beats(beats_out + 100);
+      expect_flags(0, 1);
+    end
+  endtask
+
+  // cfg_rst_n alone. STATUS reads 0 until the first refresh after the reset,
+  // which comes within a refresh period and shows the flags the core kept.
+  task automatic cfg_reset_status();
+    bit [31:0] status;
+    int        zeros;
+    real       released;
+    @(posedge cfg_clk);
+    #(2.1 + pick(RNG_TEST, 0, 50) / 10.0);
+    cfg_rst_n = 1'b0;
+    repeat (8) @(posedge cfg_clk);
+    #3.7 cfg_rst_n = 1'b1;
+    released = $realtime;
+    rf_reset();
+    zeros = 0;
+    forever begin
+      reg_read(ADDR_STATUS, status);
+      if (status != 0)
+        break;
+      zeros++;
+      if ($realtime - released > (REFRESH_CYCLES + 10) * CFG_PERIOD_NS)
+        fail($sformatf("STATUS reads 0 for %0d cycles after the register-file reset", REFRESH_CYCLES + 10));
+    end
+    if (zeros == 0)
+      fail($sformatf("STATUS reads %08h at once after the register-file reset", status));
+    if (!status[0])
+      fail($sformatf("STATUS %08h after the register-file reset has RUN 0", status));
+    for (int flag = 0; flag < 2; flag++)
+      if (status[flag_bit(flag)] != flag_value[flag])
+        fail($sformatf("STATUS %08h after the register-file reset shows %s = %0b, the core had %0b",
+                       status, flag_name(flag), status[flag_bit(flag)], flag_value[flag]));
+    $display("register-file reset: %0d reads of 0, then STATUS %08h after %0.1f ns", zeros, status,
+             $realtime - released);
+  endtask
+
+  task automatic test_flag_reset_cfg();
+    power_up(3, 0, 0, 32'h0000_0101);
+    source_on = 1;
+    source_amplitude = 4000;
+    send_identity_taps();
+    clip_pulse(2, 0);
+    expect_flags(1, 0);
+    cfg_reset_status();
+    miss_one_slot();
+    expect_flags(1, 1);
+    cfg_reset_status();
+    // the first clear after a register-file reset
+    clear_and_watch(32'h0000_0008);
+    expect_flags(0, 1);
+    cfg_reset_status();
+    expect_flags(0, 1);
+  endtask
+
+  // Each word at each end of the range, alone. The codes are taken in an
+  // order that changes word and end from one pulse to the next.
+  task automatic test_clip_words();
+    int order [8] = '{1, 2, 5, 6, 0, 3, 4, 7};
+    power_up(3, 0, 0, 32'h0000_0101);
+    source_pattern = '{64'h0, 64'h0};
+    source_fixed   = 1;
+    source_on      = 1;
+    send_identity_taps();
+    await_beats(beats_out + 100);
+    expect_flags(0, 0);
+    foreach (order[i]) begin
+      int code;
+      code = order[i];
+      near_codes_reset();
+      clip_pulse(code / 2, code % 2);
+      if (clip_codes != 8'(1 << code))
+        fail($sformatf("stimulus: pulse on word %0d gave full-scale codes %08b", code / 2, clip_codes));
+      expect_flags(1, 0);
+      clear_and_watch(32'h0000_0008);
+      expect_flags(0, 0);
+    end
+  endtask
+
+  // One carrier alone at full scale gives 0x7FFE and 0x8001 at most, which
+  // must not set CLIP. Each word is driven to both ends in turn.
+  task automatic test_clip_near();
+    power_up(1, 0, 0, 32'h0000_0408);
+    source_pattern = '{64'h8000_7FFF_8000_7FFF, 64'h8000_7FFF_8000_7FFF};
+    source_fixed   = 1;
+    source_on      = 1;
+    send_identity_taps();
+    near_codes_reset();
+    await_beats(beats_out + 300);
+    source_pattern = '{64'h7FFF_8000_7FFF_8000, 64'h7FFF_8000_7FFF_8000};
+    await_beats(beats_out + 400);
+    for (int word = 0; word < 4; word++)
+      if (near_codes[word][0] < 100 || near_codes[word][1] < 100)
+        fail($sformatf("stimulus: word %0d had %0d beats of 0x8001 and %0d of 0x7FFE", word,
+                       near_codes[word][0], near_codes[word][1]));
+    if (clip_codes != 0)
+      fail($sformatf("stimulus: full-scale codes %08b", clip_codes));
+    expect_flags(0, 0);
+    $display("near full scale: words 0 to 3 had %0d/%0d, %0d/%0d, %0d/%0d, %0d/%0d beats of 0x8001/0x7FFE",
+             near_codes[0][0], near_codes[0][1], near_codes[1][0], near_codes[1][1],
+             near_codes[2][0], near_codes[2][1], near_codes[3][0], near_codes[3][1]);
+  endtask
+
+  // ===========================================================================
+  // Composite runs
+  // ===========================================================================
+  // Between two parts the source stops and drops its waiting beat, so that
+  // the next part starts with an empty port. Its power-up resets both sides.
+  task automatic next_part();
+    await_taps();
+    if (reg_pending)
+      fail("part ended with a register change unresolved");
+    source_on   = 0;
+    source_idle = 1;
+    clk_cycles(20);
+    check_beats(1);
+    if (rx_beat.size() != 0)
+      fail("received beats left unchecked");
+
+    // The old datapath runs until the next power-up, which must follow in
+    // this time step, so that no slot of it is counted.
+    @(negedge clk);
+
+    // drivers at their declared values
+    source_amplitude   = 8000;
+    source_gap_percent = 0;
+    source_gap_max     = 1;
+    source_gap_left    = 0;
+    source_gap_cycle   = 0;
+    source_gap_phase   = 0;
+    source_impulses    = 0;
+    source_square      = 0;
+    source_beats       = 0;
+    source_fixed       = 0;
+    source_pattern     = '{64'h0, 64'h0};
+    source_pause_first = -1;
+    source_pause_last  = -1;
+    sink_stall_percent = 0;
+    sink_stall_max     = 1;
+    sink_stall_left    = 0;
+    sink_hold_period   = 0;
+    sink_hold_count    = 0;
+    sink_hold_low      = 0;
+    tap_gap_percent    = 0;
+    delay_max_a        = 100;
+    delay_max_b        = 30;
+    coef_max           = 1000;
+    setting_frame      = 0;
+
+    // flag predictions
+    flags_reset();
+    near_codes_reset();
+    flag_events     = '{0, 0};
+    clear_events    = '{0, 0};
+    mixed_misses    = 0;
+    last_miss_cycle = -1;
+    source_idle     = 0;
+  endtask
+
+  task automatic run_part(string name);
+    case (name)
+      "workload":          test_workload();
+      "stalls":            test_stalls();
+      "holds":             test_holds();
+      "taps":              test_taps();
+      "wrap":              test_wrap();
+      "regs":              test_regs();
+      "reset_core":        test_reset_core();
+      "reset_cfg":         test_reset_cfg();
+      "flag_set":          test_flag_set();
+      "flag_clear":        test_flag_clear();
+      "flag_traffic":      test_flag_traffic();
+      "flag_race":         test_flag_race();
+      "flag_reset_core":   test_flag_reset_core();
+      "flag_reset_cfg":    test_flag_reset_cfg();
+      "clip_words":        test_clip_words();
+      "clip_near":         test_clip_near();
+      "flag_restart_late": test_flag_restart_late();
+      default:             fail($sformatf("unknown test %s", name));
+    endcase
+  endtask
+
   // ===========================================================================
   // Main
   // ===========================================================================
   initial begin
-    int run_limit_us;
+    int    run_limit_us;
+    string parts [$];
     failures = 0;
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
@@ -1347,17 +2181,27 @@
       end
     join_none
 
+    // A part that comes again runs with the next seed. The race takes its
+    // phase band from the seed, so its two parts cover both bands.
     case (test_name)
-      "workload":   test_workload();
-      "stalls":     test_stalls();
-      "holds":      test_holds();
-      "taps":       test_taps();
-      "wrap":       test_wrap();
-      "regs":       test_regs();
-      "reset_core": test_reset_core();
-      "reset_cfg":  test_reset_cfg();
-      default:      fail($sformatf("unknown test %s", test_name));
+      "flag_events": parts = '{"flag_set", "flag_traffic", "flag_traffic", "clip_words", "clip_near"};
+      "flag_clears": parts = '{"flag_clear", "flag_race", "flag_race", "flag_reset_core", "flag_reset_cfg",
+                               "flag_restart_late"};
+      default:       parts = '{test_name};
     endcase
+    foreach (parts[part]) begin
+      part_seed = seed;
+      for (int earlier = 0; earlier < part; earlier++)
+        if (parts[earlier] == parts[part])
+          part_seed++;
+      if (part > 0) begin
+        next_part();
+        random_streams::seed_all(part_seed);
+      end
+      if (parts.size() > 1)
+        $display("zconv_tb: part %0d of %0d, %s seed %0d", part + 1, parts.size(), parts[part], part_seed);
+      run_part(parts[part]);
+    end
 
     // drain: no change may be left unresolved
     await_taps();
