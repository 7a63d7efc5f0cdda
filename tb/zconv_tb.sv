// =============================================================================
// zconv_tb.sv : self-checking top-level testbench of zconv
// =============================================================================

`timescale 1ns / 1ps

module zconv_tb;

  import zconv_model_pkg::*;

  // ===========================================================================
  // Ports
  // ===========================================================================
  logic        clk       = 1'b0;
  logic        cfg_clk   = 1'b0;
  logic        rst_n     = 1'b0;
  logic        cfg_rst_n = 1'b0;
  logic        sin_valid = 1'b0;
  logic [63:0] sin_data  = '0;
  wire         sin_ready;
  wire         sout_valid;
  wire  [63:0] sout_data;
  logic        sout_ready = 1'b0;
  logic        tap_valid  = 1'b0;
  logic [47:0] tap_data   = '0;
  wire         tap_ready;
  logic        reg_req    = 1'b0;
  logic        reg_we     = 1'b0;
  logic [7:0]  reg_addr   = '0;
  logic [31:0] reg_wdata  = '0;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  wire  [23:0] scan_out;

  zconv dut (
    .clk        (clk),
    .cfg_clk    (cfg_clk),
    .rst_n      (rst_n),
    .cfg_rst_n  (cfg_rst_n),
    .sin_valid  (sin_valid),
    .sin_data   (sin_data),
    .sin_ready  (sin_ready),
    .sout_valid (sout_valid),
    .sout_data  (sout_data),
    .sout_ready (sout_ready),
    .tap_valid  (tap_valid),
    .tap_data   (tap_data),
    .tap_ready  (tap_ready),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (1'b0),
    .scan_in    (24'd0),
    .scan_out   (scan_out)
  );

  // ===========================================================================
  // Register map
  // ===========================================================================
  localparam bit [7:0]  ADDR_ID     = 8'h00;
  localparam bit [7:0]  ADDR_CTRL   = 8'h04;
  localparam bit [7:0]  ADDR_NCO_A  = 8'h08;
  localparam bit [7:0]  ADDR_NCO_B  = 8'h0C;
  localparam bit [7:0]  ADDR_TAPS   = 8'h10;
  localparam bit [7:0]  ADDR_STATUS = 8'h20;

  localparam bit [31:0] ID_VALUE    = 32'h5A43_0001;
  localparam bit [31:0] CTRL_RESET  = 32'h0000_0003;
  localparam bit [31:0] TAPS_RESET  = 32'h0000_0408;
  localparam bit [31:0] CTRL_MASK   = 32'h0000_0003;
  localparam bit [31:0] TAPS_MASK   = 32'h0000_070F;

  localparam int        LATENCY_TICKS = 240;
  localparam int        CLEAR_TICKS   = 256;
  localparam int        NO_FRAME      = 32'h7FFF_FFFF;

  // ===========================================================================
  // Run control
  // ===========================================================================
  string test_name;
  int    seed;
  int    failures;
  int    watchdog_cycles;

  task automatic fail(string message);
    failures++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    $finish;
  endtask

  // A data mismatch lets a few more beats print before the run stops.
  task automatic mismatch(string message);
    failures++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    if (failures >= 6)
      $finish;
  endtask

  // xorshift streams, one for each driver so that they do not disturb each other
  localparam int RNG_SOURCE = 0;
  localparam int RNG_SINK   = 1;
  localparam int RNG_TAPS   = 2;
  localparam int RNG_DATA   = 3;
  localparam int RNG_TEST   = 4;

  // The generator lives in a class so that the simulator builds it once.
  // Inlined at every call, it made the bench's C++ about thirty times larger.
  class random_streams;
    static bit [31:0] state [5];

    static function void seed_all(int seed);
      for (int stream = 0; stream < 5; stream++)
        state[stream] = 32'h9E37_79B9 * (seed + 1) + 32'h85EB_CA6B * (stream + 1);
    endfunction

    static function bit [31:0] draw(int stream);
      bit [31:0] x;
      x = state[stream];
      x ^= x << 13;
      x ^= x >> 17;
      x ^= x << 5;
      state[stream] = x;
      return x;
    endfunction

    static function int pick(int stream, int low, int high);
      return low + int'(draw(stream) % (high - low + 1));
    endfunction

    static function bit chance(int stream, int percent);
      return int'(draw(stream) % 100) < percent;
    endfunction
  endclass

  function automatic bit [31:0] draw(int stream);
    return random_streams::draw(stream);
  endfunction

  function automatic int pick(int stream, int low, int high);
    return random_streams::pick(stream, low, high);
  endfunction

  function automatic bit chance(int stream, int percent);
    return random_streams::chance(stream, percent);
  endfunction

  // ===========================================================================
  // Clocks
  // ===========================================================================
  real clk_half_ns;

  initial begin
    real period_ns;
    period_ns = 0.8138;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_half_ns = period_ns / 2.0;
    forever #(clk_half_ns) clk = ~clk;
  end

  // The register clock starts at a seed-dependent phase, unrelated to clk.
  initial begin
    int offset_ps;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    offset_ps = 1300 + (seed * 977) % 3700;
    #(offset_ps / 1000.0);
    forever #5.0 cfg_clk = ~cfg_clk;
  end

  // ===========================================================================
  // Sample source
  // ===========================================================================
  int  source_amplitude    = 8000;
  int  source_gap_percent  = 0;
  int  source_gap_max      = 1;
  int  source_gap_left     = 0;
  int  source_gap_cycle    = 0;   // nonzero: gaps cycle 0 .. value - 1
  int  source_gap_phase    = 0;
  bit  source_on           = 0;
  bit  source_impulses     = 0;
  int  source_square       = 0;   // nonzero: full-scale square waves, this half period on I, 1.5 times it on Q
  int  source_beats        = 0;
  bit  sin_taken           = 0;   // set by the monitor at the edge that accepted

  function automatic bit [63:0] next_input();
    bit [63:0] beat;
    source_beats++;
    if (source_square > 0) begin
      bit [15:0] value_i;
      bit [15:0] value_q;
      value_i = (source_beats / source_square) % 2 == 0 ? 16'h7FFF : 16'h8000;
      value_q = (source_beats / (source_square + source_square / 2)) % 2 == 0 ? 16'h8000 : 16'h7FFF;
      return {value_q, value_i, value_q, value_i};
    end
    for (int lane = 0; lane < 4; lane++) begin
      int value;
      if (source_impulses)
        value = chance(RNG_DATA, 3) ? pick(RNG_DATA, -source_amplitude, source_amplitude) : 0;
      else
        value = pick(RNG_DATA, -source_amplitude, source_amplitude);
      beat[16 * lane +: 16] = 16'(value);
    end
    return beat;
  endfunction

  always @(negedge clk) begin
    if (sin_taken) begin
      if (source_gap_cycle > 0) begin
        source_gap_left  = source_gap_phase;
        source_gap_phase = (source_gap_phase + 1) % source_gap_cycle;
      end else if (source_gap_percent > 0 && chance(RNG_SOURCE, source_gap_percent))
        source_gap_left = pick(RNG_SOURCE, 1, source_gap_max);
      else
        source_gap_left = 0;
    end
    if (!sin_valid || sin_taken) begin
      if (source_on && source_gap_left == 0) begin
        sin_valid <= 1'b1;
        sin_data  <= next_input();
      end else begin
        sin_valid <= 1'b0;
        if (source_gap_left > 0)
          source_gap_left--;
      end
    end
  end

  // ===========================================================================
  // Output receiver
  // ===========================================================================
  // sout_ready comes from the stall plan alone and never from sout_valid.
  int  sink_stall_percent = 0;
  int  sink_stall_max     = 1;
  int  sink_stall_left    = 0;
  int  sink_hold_period   = 0;   // nonzero: one low cycle every this many cycles
  int  sink_hold_count    = 0;
  bit  sink_hold_low      = 0;   // low throughout, set by the test
  bit  sink_stall         = 1;

  always @(negedge clk) begin
    bit stall;
    stall = sink_hold_low;
    if (sink_hold_period > 0) begin
      sink_hold_count++;
      if (sink_hold_count >= sink_hold_period) begin
        sink_hold_count = 0;
        stall = 1;
      end
    end
    if (sink_stall_left == 0 && sink_stall_percent > 0 && chance(RNG_SINK, sink_stall_percent))
      sink_stall_left = pick(RNG_SINK, 1, sink_stall_max);
    if (sink_stall_left > 0) begin
      sink_stall_left--;
      stall = 1;
    end
    sink_stall = stall;
    sout_ready <= !stall;
  end

  always @(posedge clk)
    if (!sout_ready && !sout_valid)
      assert (sink_stall)
      else fail("receiver held sout_ready low without a planned stall");

  // ===========================================================================
  // Tap link driver
  // ===========================================================================
  bit [47:0] tap_queue [$];
  int        tap_gap_percent = 0;
  bit        tap_taken       = 0;
  bit        tap_flush       = 0;

  always @(negedge clk) begin
    if (tap_flush) begin
      tap_queue.delete();
      tap_valid <= 1'b0;
      tap_flush  = 0;
    end else if (!tap_valid || tap_taken) begin
      if (tap_queue.size() > 0 && !(tap_gap_percent > 0 && chance(RNG_TAPS, tap_gap_percent))) begin
        tap_valid <= 1'b1;
        tap_data  <= tap_queue.pop_front();
      end else begin
        tap_valid <= 1'b0;
        tap_data  <= 48'(draw(RNG_TAPS));
      end
    end
  end

  function automatic bit [47:0] tap_entry_word(int carrier, int entry, int delay, int coef_i, int coef_q,
                                               bit junk = 0);
    bit [47:0] word;
    word = junk ? {draw(RNG_TAPS), draw(RNG_TAPS)} : '0;
    word[47]    = 1'b0;
    word[46]    = carrier[0];
    word[44:40] = entry[4:0];
    word[33:24] = delay[9:0];
    word[23:12] = coef_q[11:0];
    word[11:0]  = coef_i[11:0];
    return word;
  endfunction

  function automatic bit [47:0] tap_commit_word(bit [1:0] mask, bit junk = 0);
    bit [47:0] word;
    word = junk ? {draw(RNG_TAPS), draw(RNG_TAPS)} : '0;
    word[47]  = 1'b1;
    word[1:0] = mask;
    return word;
  endfunction

  // ===========================================================================
  // Register file copy kept by the bench
  // ===========================================================================
  bit [31:0] rf_ctrl  = CTRL_RESET;
  bit [31:0] rf_nco_a = 0;
  bit [31:0] rf_nco_b = 0;
  bit [31:0] rf_taps  = TAPS_RESET;
  int        reg_writes = 0;

  function automatic bit [31:0] rf_read_value(bit [7:0] addr);
    case (addr)
      ADDR_ID:    return ID_VALUE;
      ADDR_CTRL:  return rf_ctrl;
      ADDR_NCO_A: return rf_nco_a;
      ADDR_NCO_B: return rf_nco_b;
      ADDR_TAPS:  return rf_taps;
      default:    return 0;
    endcase
  endfunction

  function automatic bit is_core_register(bit [7:0] addr);
    return addr == ADDR_CTRL || addr == ADDR_NCO_A || addr == ADDR_NCO_B || addr == ADDR_TAPS;
  endfunction

  function automatic void rf_store(bit [7:0] addr, bit [31:0] value);
    case (addr)
      ADDR_CTRL:  rf_ctrl  = value & CTRL_MASK;
      ADDR_NCO_A: rf_nco_a = value;
      ADDR_NCO_B: rf_nco_b = value;
      ADDR_TAPS:  rf_taps  = value & TAPS_MASK;
      default:    ;
    endcase
  endfunction

  function automatic void rf_reset();
    rf_ctrl    = CTRL_RESET;
    rf_nco_a   = 0;
    rf_nco_b   = 0;
    rf_taps    = TAPS_RESET;
    reg_writes = 0;
  endfunction

  // ===========================================================================
  // Monitor, tick tracker and checker on clk
  // ===========================================================================
  zconv_model model;

  // epoch: one run of the datapath from a core reset
  bit        in_reset         = 1;   // until the first beat after the reset ends
  bit        rst_seen_low     = 1;
  int        reset_low_cycles = 0;
  int        reset_high_cycles = 0;
  int        epochs           = 0;

  // input register and ticks as the documents define them
  bit        ticking          = 0;
  bit        input_full       = 0;
  int        beats_in         = 0;
  int        ticks            = 0;
  bit        tick_prev        = 0;
  int        tick_prev_number = 0;
  int        holds_since_beat = 0;
  longint    cycle            = 0;

  // output side
  bit        prev_sout_valid  = 0;
  bit        prev_sout_ready  = 0;
  bit        prev_transfer    = 0;
  bit [63:0] prev_sout_data   = '0;
  int        beats_out        = 0;
  longint    last_beat_cycle  = 0;
  int        idle_cycles      = 0;
  int        spacing_checked  = 0;
  longint    stretch_first_cycle = 0;
  int        stretch_first_beat  = -1;
  longint    stretch_last_cycle  = 0;
  int        stretch_last_beat   = -1;
  bit        measure_stretch     = 0;

  // received beats waiting for the model
  int        rx_beat [$];
  bit [63:0] rx_data [$];
  int        beats_checked_total = 0;
  int        beats_nonzero    = 0;

  // tap link
  bit        prev_tap_ready   = 0;
  bit        commit_pending   = 0;
  bit        commit_just_taken = 0;
  bit [47:0] commit_word;
  int        commit_bound     = NO_FRAME;
  int        commits_applied  = 0;
  bit [47:0] early_tap_words [$];

  // register change whose frame is not known yet
  bit        reg_pending      = 0;
  int        reg_bound        = NO_FRAME;

  function automatic int current_frame();
    return ticks / 160;
  endfunction

  function automatic int safe_frame();
    int bound;
    bound = NO_FRAME;
    if (commit_pending && commit_bound < bound)
      bound = commit_bound;
    if (reg_pending && reg_bound < bound)
      bound = reg_bound;
    return bound;
  endfunction

  function automatic string beat_text(bit [63:0] beat);
    return $sformatf("rx0 %6d %6d  rx1 %6d %6d", signed'(beat[15:0]), signed'(beat[31:16]),
                     signed'(beat[47:32]), signed'(beat[63:48]));
  endfunction

  task automatic check_beats(bit everything);
    while (rx_beat.size() > 0 && model != null) begin
      int        q;
      bit [63:0] expected;
      q = rx_beat[0];
      if (!everything && zconv_model::frame_of_output(q) >= safe_frame())
        break;
      expected = model.output_at(q);
      if (rx_data[0] !== expected)
        mismatch($sformatf("epoch %0d output beat %0d: got %s, expected %s", epochs, q,
                       beat_text(rx_data[0]), beat_text(expected)));
      void'(rx_beat.pop_front());
      void'(rx_data.pop_front());
      beats_checked_total++;
      if (expected != 0)
        beats_nonzero++;
    end
  endtask

  task automatic start_epoch();
    check_beats(1);
    model = new(rf_nco_a, rf_nco_b, rf_ctrl[1:0], rf_taps[3:0], rf_taps[10:8]);
    foreach (early_tap_words[i])
      model.tap_word(early_tap_words[i], 0);
    early_tap_words.delete();
    epochs++;
    in_reset         = 0;
    ticking          = 1;
    ticks            = 0;
    input_full       = 0;
    beats_in         = 0;
    beats_out        = 0;
    tick_prev        = 0;
    holds_since_beat = 0;
    idle_cycles      = 0;
  endtask

  always @(posedge clk) begin
    bit        s_in_valid, s_in_ready, s_out_valid, s_out_ready, s_tap_valid, s_tap_ready, s_rst_n;
    bit [63:0] s_in_data;
    logic [63:0] s_out_data;
    bit [47:0] s_tap_data;
    bit        transfer, new_beat, expect_load, tick_now, hold;
    int        tick_number;

    s_in_valid  = sin_valid;
    s_in_ready  = sin_ready;
    s_in_data   = sin_data;
    s_out_valid = sout_valid;
    s_out_ready = sout_ready;
    s_out_data  = sout_data;
    s_tap_valid = tap_valid;
    s_tap_ready = tap_ready;
    s_tap_data  = tap_data;
    s_rst_n     = rst_n;
    cycle++;

    if (epochs > 0 && $isunknown({sin_ready, sout_valid, tap_ready}))
      fail("sin_ready, sout_valid or tap_ready unknown");
    if (sout_valid === 1'b1 && $isunknown(sout_data))
      fail($sformatf("sout_data %h has unknown bits", sout_data));

    // ---- core reset ---------------------------------------------------------
    if (!s_rst_n) begin
      if (!rst_seen_low) begin
        rst_seen_low      = 1;
        in_reset          = 1;
        ticking           = 0;
        reset_low_cycles  = 0;
        commit_pending    = 0;
        commit_just_taken = 0;
        early_tap_words.delete();
      end
      reset_low_cycles++;
      reset_high_cycles = 0;
      if (reset_low_cycles > 16 && (s_in_ready || s_tap_ready || s_out_valid))
        fail("sin_ready, tap_ready or sout_valid high during the core reset");
    end else if (in_reset) begin
      reset_high_cycles++;
      if (reset_high_cycles <= CLEAR_TICKS && (s_in_ready || s_tap_ready))
        fail($sformatf("port ready %0d cycles after the core reset ended, before the memory clear",
                       reset_high_cycles));
      if (reset_high_cycles > 20000)
        fail("sin_ready never rose after the core reset");
      rst_seen_low = 0;
    end

    // ---- output port ----------------------------------------------------------
    transfer = s_out_valid && s_out_ready;
    new_beat = s_out_valid && (!prev_sout_valid || prev_transfer);
    expect_load = ticking && tick_prev && tick_prev_number >= LATENCY_TICKS &&
                  (tick_prev_number - LATENCY_TICKS) % 5 == 0;
    if (!in_reset) begin
      if (new_beat && !expect_load)
        fail($sformatf("output beat %0d loaded after tick %0d, expected after tick %0d (%0d ticks after input beat %0d)",
                       beats_out, tick_prev ? tick_prev_number : -1, 5 * beats_out + LATENCY_TICKS,
                       LATENCY_TICKS, beats_out));
      if (!new_beat && expect_load)
        fail($sformatf("output beat %0d not loaded after tick %0d", beats_out, tick_prev_number));
      if (new_beat && expect_load && tick_prev_number != 5 * beats_out + LATENCY_TICKS)
        fail($sformatf("output beat %0d loaded after tick %0d, expected %0d",
                       beats_out, tick_prev_number, 5 * beats_out + LATENCY_TICKS));
      if (prev_sout_valid && !prev_transfer && (!s_out_valid || s_out_data !== prev_sout_data))
        fail($sformatf("output beat %0d changed or vanished before its transfer", beats_out - 1));
      if (new_beat && beats_out > 0 && holds_since_beat == 0) begin
        if (cycle - last_beat_cycle != 5)
          fail($sformatf("output beats %0d and %0d are %0d cycles apart without a hold",
                         beats_out - 1, beats_out, cycle - last_beat_cycle));
        spacing_checked++;
      end
    end
    // before the first run nothing is judged, since the outputs may not be reset yet
    if (new_beat && in_reset && epochs > 0 && s_rst_n)
      fail("output beat presented before the datapath started");
    if (new_beat && epochs > 0) begin
      rx_beat.push_back(beats_out);
      rx_data.push_back(s_out_data);
      if (measure_stretch) begin
        if (stretch_first_beat < 0) begin
          stretch_first_beat  = beats_out;
          stretch_first_cycle = cycle;
        end
        stretch_last_beat  = beats_out;
        stretch_last_cycle = cycle;
      end
      beats_out++;
      last_beat_cycle  = cycle;
      holds_since_beat = 0;
      idle_cycles      = 0;
    end else
      idle_cycles++;
    if (watchdog_cycles > 0 && idle_cycles > watchdog_cycles)
      fail($sformatf("no output beat for %0d cycles (last beat %0d)", idle_cycles, beats_out - 1));

    // ---- commit returns -------------------------------------------------------
    if (commit_just_taken && s_tap_ready)
      fail("tap_ready high in the cycle after a commit");
    commit_just_taken = 0;
    if (!in_reset && commit_pending && s_tap_ready && !prev_tap_ready) begin
      int frame;
      frame = beats_in / 32;
      if (frame < commit_bound || frame > current_frame() + 1)
        fail($sformatf("commit returned with %0d beats taken, frame %0d, outside frames %0d to %0d",
                       beats_in, frame, commit_bound, current_frame() + 1));
      model.tap_word(commit_word, frame);
      commit_pending    = 0;
      commit_bound      = NO_FRAME;
      commits_applied++;
    end

    // ---- ticks ------------------------------------------------------------------
    tick_now    = 0;
    tick_number = 0;
    if (ticking) begin
      if (s_in_ready !== !input_full)
        fail($sformatf("sin_ready is %0b with the input register %s (tick %0d)", s_in_ready,
                       input_full ? "full" : "empty", ticks));
      hold = (ticks % 5 == 0 && !input_full) || !prev_sout_ready;
      if (!hold) begin
        tick_now    = 1;
        tick_number = ticks;
        if (ticks % 5 == 0)
          input_full = 0;
        ticks++;
      end else
        holds_since_beat++;
    end

    // ---- input port -------------------------------------------------------------
    sin_taken = s_in_valid && s_in_ready;
    if (sin_taken) begin
      if (in_reset && s_rst_n && !rst_seen_low)
        start_epoch();
      if (!in_reset) begin
        if (input_full)
          fail("beat accepted while the input register is full");
        input_full = 1;
        model.push_beat(s_in_data);
        beats_in++;
      end
    end

    // ---- tap link -----------------------------------------------------------------
    tap_taken = s_tap_valid && s_tap_ready;
    if (tap_taken) begin
      if (commit_pending)
        fail("tap word accepted while a commit is waiting for its frame");
      if (!s_rst_n) begin
        // taken before the reset reached the port, dropped with the tap sets
      end else if (s_tap_data[47]) begin
        commit_pending    = 1;
        commit_just_taken = 1;
        commit_word       = s_tap_data;
        commit_bound      = in_reset ? 0 : current_frame();
      end else if (in_reset)
        early_tap_words.push_back(s_tap_data);
      else
        model.tap_word(s_tap_data, 0);
    end

    check_beats(0);

    tick_prev        = tick_now;
    tick_prev_number = tick_number;
    prev_sout_valid  = s_out_valid;
    prev_sout_ready  = s_out_ready;
    prev_transfer    = transfer;
    prev_sout_data   = s_out_data;
    prev_tap_ready   = s_tap_ready;
  end

  // ===========================================================================
  // Register port driver
  // ===========================================================================
  int reg_ack_limit = 400;

  bit cfg_reset_seen = 0;

  always @(posedge cfg_clk)
    if (!cfg_rst_n)
      cfg_reset_seen <= 1;
    else if (cfg_reset_seen && !reg_ack && reg_rdata !== 32'd0)
      fail($sformatf("reg_rdata %08h while reg_ack is low", reg_rdata));

  task automatic reg_access(input bit write, input bit [7:0] addr, input bit [31:0] value,
                            output bit [31:0] data, output int wait_cycles);
    @(negedge cfg_clk);
    reg_req   = 1'b1;
    reg_we    = write;
    reg_addr  = addr;
    reg_wdata = value;
    wait_cycles = 0;
    do begin
      @(posedge cfg_clk);
      wait_cycles++;
      if (wait_cycles > reg_ack_limit)
        fail($sformatf("no reg_ack for %s of %02h", write ? "write" : "read", addr));
    end while (reg_ack !== 1'b1);
    data = reg_rdata;
    @(negedge cfg_clk);
    reg_req   = 1'b0;
    reg_we    = 1'b0;
    reg_addr  = 8'(draw(RNG_TEST));
    reg_wdata = draw(RNG_TEST);
    for (int drop_cycles = 0; reg_ack !== 1'b0; drop_cycles++) begin
      if (drop_cycles > reg_ack_limit)
        fail("reg_ack stays high after the request fell");
      @(posedge cfg_clk);
    end
  endtask

  // Writes of unused registers, and of core registers while rst_n has been
  // low for a while, are acknowledged at once.
  task automatic reg_write(bit [7:0] addr, bit [31:0] value);
    bit [31:0] unused;
    int        cycles;
    bit        quick;
    quick = addr != ADDR_STATUS && (!is_core_register(addr) || (!rst_n && reset_low_cycles > 40));
    reg_access(1, addr, value, unused, cycles);
    if (quick && cycles > 3)
      fail($sformatf("write of %02h acknowledged after %0d cycles", addr, cycles));
    rf_store(addr, value);
    if (is_core_register(addr))
      reg_writes++;
  endtask

  task automatic reg_read(input bit [7:0] addr, output bit [31:0] data);
    int cycles;
    reg_access(0, addr, 0, data, cycles);
    if (addr != ADDR_STATUS && !is_core_register(addr) && cycles > 3)
      fail($sformatf("read of %02h acknowledged after %0d cycles", addr, cycles));
  endtask

  task automatic reg_expect(bit [7:0] addr);
    bit [31:0] data;
    reg_read(addr, data);
    if (data !== rf_read_value(addr))
      fail($sformatf("register %02h reads %08h, expected %08h", addr, data, rf_read_value(addr)));
  endtask

  // STATUS once the status crossing has refreshed it since the last reset
  task automatic read_status(output bit [31:0] status);
    int tries;
    tries = 0;
    forever begin
      reg_read(ADDR_STATUS, status);
      if (status[0])
        break;
      if (++tries > 200)
        fail("STATUS.RUN stays 0 while the datapath runs");
      repeat (5) @(posedge cfg_clk);
    end
  endtask

  // ===========================================================================
  // Settings in mid-traffic
  // ===========================================================================
  function automatic void model_setting(bit [7:0] addr, bit [31:0] value, int frame);
    case (addr)
      ADDR_CTRL:  model.set_setting(SET_CTRL, frame, value & CTRL_MASK);
      ADDR_NCO_A: model.set_setting(SET_NCO_A, frame, value);
      ADDR_NCO_B: model.set_setting(SET_NCO_B, frame, value);
      ADDR_TAPS: begin
        model.set_setting(SET_TAPS_A, frame, value[3:0]);
        model.set_setting(SET_TAPS_B, frame, value[10:8]);
      end
      default: ;
    endcase
  endfunction

  // The first frame that uses the value comes from STATUS. Outputs that
  // depend on later frames wait in the receive queue until then.
  task automatic change_setting(bit [7:0] addr, bit [31:0] value, bit after_cfg_reset = 0,
                                bit [7:0] baseline_updates = 0);
    bit [31:0] status;
    bit [7:0]  baseline;
    int        frame;
    int        tries;
    if (after_cfg_reset)
      baseline = baseline_updates;
    else begin
      read_status(status);
      baseline = status[15:8];
    end
    reg_bound   = current_frame();
    reg_pending = 1;
    reg_write(addr, value);
    tries = 0;
    forever begin
      reg_read(ADDR_STATUS, status);
      if (status[0] && status[15:8] != baseline)
        break;
      if (++tries > 300)
        fail($sformatf("STATUS.UPDATES stays %0d after the write of %02h", baseline, addr));
      repeat (3) @(posedge cfg_clk);
    end
    if (status[15:8] != 8'(baseline + 1))
      fail($sformatf("STATUS.UPDATES went from %0d to %0d for one write", baseline, status[15:8]));
    frame = status[31:16];
    if (frame < reg_bound || frame > current_frame() + 1)
      fail($sformatf("write of %02h in use from frame %0d, outside frames %0d to %0d",
                     addr, frame, reg_bound, current_frame() + 1));
    model_setting(addr, value, frame);
    reg_pending = 0;
    reg_bound   = NO_FRAME;
    $display("setting %02h = %08h in use from frame %0d (tick %0d)", addr, value, frame, ticks);
  endtask

  // ===========================================================================
  // Sequence tasks
  // ===========================================================================
  task automatic clk_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic await_beats(int count);
    while (beats_out < count || in_reset)
      @(posedge clk);
  endtask

  task automatic await_taps();
    while (tap_queue.size() > 0 || tap_valid || commit_pending)
      @(posedge clk);
  endtask

  // One full set for each carrier in the mask, then the commit.
  int delay_max_a = 100;
  int delay_max_b = 30;
  int coef_max    = 1000;

  task automatic send_taps(bit [1:0] mask, bit junk = 0, bit wait_return = 1);
    for (int carrier = 0; carrier < 2; carrier++)
      if (mask[carrier])
        for (int entry = 0; entry < (carrier == 0 ? 32 : 16); entry++)
          tap_queue.push_back(tap_entry_word(carrier, entry,
                                             pick(RNG_TAPS, 0, carrier == 0 ? delay_max_a : delay_max_b),
                                             pick(RNG_TAPS, -coef_max, coef_max),
                                             pick(RNG_TAPS, -coef_max, coef_max), junk));
    if (junk && mask[1])
      for (int entry = 16; entry < 32; entry++)
        tap_queue.push_back(tap_entry_word(1, entry, pick(RNG_TAPS, 0, 1023), pick(RNG_TAPS, -2048, 2047),
                                           pick(RNG_TAPS, -2048, 2047), 1));
    tap_queue.push_back(tap_commit_word(mask, junk));
    if (wait_return)
      await_taps();
  endtask

  task automatic power_up(bit [31:0] ctrl, bit [31:0] nco_a, bit [31:0] nco_b, bit [31:0] taps);
    cfg_rst_n = 1'b0;
    rst_n     = 1'b0;
    repeat (6) @(posedge cfg_clk);
    #1.3 cfg_rst_n = 1'b1;
    rf_reset();
    repeat (2) @(posedge cfg_clk);
    reg_write(ADDR_CTRL, ctrl);
    reg_write(ADDR_NCO_A, nco_a);
    reg_write(ADDR_NCO_B, nco_b);
    reg_write(ADDR_TAPS, taps);
    @(negedge clk);
    #0.1 rst_n = 1'b1;
  endtask

  // Core reset at an arbitrary point of a clk cycle, in mid-traffic.
  task automatic core_reset(int low_cycles, bit hold_sink_low = 0);
    if (commit_pending || reg_pending)
      fail("core reset requested while a change is unresolved");
    if (hold_sink_low)
      sink_hold_low = 1;
    @(posedge clk);
    #(clk_half_ns * pick(RNG_TEST, 1, 19) / 10.0);
    rst_n = 1'b0;
    tap_flush = 1;
    clk_cycles(low_cycles);
    #(clk_half_ns * pick(RNG_TEST, 1, 19) / 10.0);
    rst_n = 1'b1;
  endtask

  // ===========================================================================
  // Tests
  // ===========================================================================
  task automatic test_workload();
    delay_max_a = 200;
    delay_max_b = 40;
    power_up(3, 32'h0A3D_70A4, 32'hF5C2_8F5C, TAPS_RESET);
    source_on = 1;
    send_taps(2'b11);
    await_beats(beats_out + 40);
    measure_stretch = 1;
    send_taps(2'b01, 0, 0);
    send_taps(2'b10);
    await_beats(2400);
    measure_stretch = 0;
    $display("FIGURE cycles_per_beat %0.3f",
             real'(stretch_last_cycle - stretch_first_cycle) / real'(stretch_last_beat - stretch_first_beat));
  endtask

  task automatic test_stalls();
    case (seed % 3)
      0: begin
        source_gap_percent = 30; source_gap_max = 4;
        sink_stall_percent = 15; sink_stall_max = 3;
      end
      1: begin
        source_gap_percent = 8;  source_gap_max = 25;
        sink_stall_percent = 4;  sink_stall_max = 30;
      end
      default: begin
        source_gap_percent = 50; source_gap_max = 2;
        sink_stall_percent = 40; sink_stall_max = 2;
      end
    endcase
    tap_gap_percent = 30;
    power_up(3, 32'h0123_4567 * seed, 32'hFEDC_BA98 - 32'h0101_0101 * seed, TAPS_RESET);
    source_on = 1;
    send_taps(2'b11);
    await_beats(beats_out + 300);
    send_taps(2'b11);
    await_beats(1400);
  endtask

  task automatic test_holds();
    power_up(3, 32'h1111_1111, 32'h2222_2222, TAPS_RESET);
    source_on = 1;
    send_taps(2'b11);
    await_beats(beats_out + 20);
    // one low sout_ready every 14 cycles moves the hold by 13 ticks, which
    // steps through every tick position of a frame in 160 holds
    fork
      begin
        sink_hold_period = 14;
        clk_cycles(14 * 165);
        sink_hold_period = 0;
      end
      begin
        repeat (4)
          send_taps(2'b11);
      end
    join
    // input gaps of 0 to 8 cycles on successive beats reach every slot
    source_gap_cycle = 9;
    repeat (3)
      send_taps(2'b11);
    await_beats(beats_out + 300);
    source_gap_cycle = 0;
    source_gap_percent = 20; source_gap_max = 3;
    sink_stall_percent = 10; sink_stall_max = 2;
    send_taps(2'b11);
    await_beats(beats_out + 200);
  endtask

  task automatic test_taps();
    source_gap_percent = 25; source_gap_max = 6;
    sink_stall_percent = 20; sink_stall_max = 5;
    tap_gap_percent    = 40;
    delay_max_a = 120;
    delay_max_b = 25;
    coef_max    = 2047;
    source_amplitude = 4000;
    power_up(3, 32'h0000_0000, 32'h0000_0000, TAPS_RESET);
    source_on = 1;
    send_taps(2'b11, 1);
    await_beats(beats_out + 250);
    // empty mask: waits for the boundary and swaps nothing
    tap_queue.push_back(tap_commit_word(2'b00, 1));
    await_taps();
    send_taps(2'b01, 1);
    await_beats(beats_out + 100);
    send_taps(2'b10, 1);
    await_beats(beats_out + 250);
    // sparse impulses show each entry's coefficient and delay on its own
    source_impulses  = 1;
    source_amplitude = 30000;
    send_taps(2'b11, 0);
    await_beats(beats_out + 500);
    // full-scale square waves through strong taps of one sign, on rx0 for
    // carrier A and on rx1 for carrier B
    source_impulses = 0;
    source_square   = 240;
    for (int carrier = 0; carrier < 2; carrier++)
      for (int entry = 0; entry < (carrier == 0 ? 32 : 16); entry++) begin
        int per_antenna;
        int k;
        bit driven;
        per_antenna = carrier == 0 ? 8 : 4;
        k           = entry % per_antenna;
        driven      = (entry / (2 * per_antenna)) == carrier;
        if (!driven)
          tap_queue.push_back(tap_entry_word(carrier, entry, pick(RNG_TAPS, 0, 1023), 0, 0));
        else if (carrier == 0)
          tap_queue.push_back(tap_entry_word(0, entry, 3 * k + entry / 8, k % 2 == 0 ? 2047 : 1800, 0));
        else
          tap_queue.push_back(tap_entry_word(1, entry, k, -2048, 0));
      end
    tap_queue.push_back(tap_commit_word(2'b11));
    await_taps();
    await_beats(beats_out + 1000);
    check_lane_saturation(model.snapshots[model.snapshots.size() - 1].frame);
  endtask

  // Every lane clips at both ends on I and Q of the receive antenna that the
  // strong taps drive. Saturated samples are read from the model.
  task automatic check_lane_saturation(int frame);
    bit    seen [2][4][2][2];
    string missing;
    for (int carrier = 0; carrier < 2; carrier++)
      for (int lane = 0; lane < 4; lane++)
        for (int part = 0; part < 2; part++)
          seen[carrier][lane][part] = '{0, 0};
    for (int n = 16 * frame; n < model.conv_a.size(); n++)
      for (int part = 0; part < 2; part++) begin
        int value;
        value = field(model.conv_a[n], 0, part);
        if (value == 32767)  seen[0][n % 4][part][1] = 1;
        if (value == -32768) seen[0][n % 4][part][0] = 1;
      end
    for (int n = 4 * frame; n < model.conv_b.size(); n++)
      for (int part = 0; part < 2; part++) begin
        int value;
        value = field(model.conv_b[n], 1, part);
        if (value == 32767)  seen[1][n % 4][part][1] = 1;
        if (value == -32768) seen[1][n % 4][part][0] = 1;
      end
    missing = "";
    for (int carrier = 0; carrier < 2; carrier++)
      for (int lane = 0; lane < 4; lane++)
        for (int part = 0; part < 2; part++)
          for (int high = 0; high < 2; high++)
            if (!seen[carrier][lane][part][high])
              missing = {missing, $sformatf(" %s lane %0d %s %s", carrier == 0 ? "A" : "B", lane,
                                            part == 0 ? "I" : "Q", high ? "high" : "low")};
    if (missing != "")
      fail({"lane narrowing not driven into saturation:", missing});
  endtask

  task automatic test_wrap();
    power_up(3, 32'h0765_4321, 32'hF89A_BCDF, TAPS_RESET);
    source_on = 1;
    for (int carrier = 0; carrier < 2; carrier++)
      for (int entry = 0; entry < (carrier == 0 ? 32 : 16); entry++) begin
        int delay;
        int per_antenna;
        per_antenna = carrier == 0 ? 8 : 4;
        case (entry % per_antenna)
          0:       delay = 0;
          1:       delay = 1023;
          2:       delay = 1022;
          3:       delay = 1;
          default: delay = pick(RNG_TAPS, 0, 1023);
        endcase
        tap_queue.push_back(tap_entry_word(carrier, entry, delay, pick(RNG_TAPS, -700, 700),
                                           pick(RNG_TAPS, -700, 700)));
      end
    tap_queue.push_back(tap_commit_word(2'b11));
    await_taps();
    // carrier B history holds 1,280 samples of 8 beats: run past its wrap
    await_beats(11000);
  endtask

  task automatic test_regs();
    bit [31:0] data;
    bit [31:0] status;
    cfg_rst_n = 1'b0;
    rst_n     = 1'b0;
    repeat (6) @(posedge cfg_clk);
    cfg_rst_n = 1'b1;
    rf_reset();
    repeat (2) @(posedge cfg_clk);
    // reset values and unused addresses while the core is in reset
    reg_expect(ADDR_ID);
    reg_expect(ADDR_CTRL);
    reg_expect(ADDR_NCO_A);
    reg_expect(ADDR_NCO_B);
    reg_expect(ADDR_TAPS);
    reg_read(ADDR_STATUS, data);
    if (data[0])
      fail("STATUS.RUN set while the core is in reset");
    for (int addr = 'h14; addr < 'h100; addr += 'h0C)
      if (addr != ADDR_STATUS) begin
        reg_write(8'(addr), 32'hFFFF_FFFF);
        reg_expect(8'(addr));
      end
    reg_write(ADDR_ID, 32'h0);
    reg_expect(ADDR_ID);
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_write(ADDR_CTRL, 32'hFFFF_FFFC);
    reg_expect(ADDR_CTRL);
    reg_write(ADDR_TAPS, 32'hFFFF_FFFF);
    reg_expect(ADDR_TAPS);
    reg_write(ADDR_NCO_A, 32'hDEAD_BEEF);
    reg_expect(ADDR_NCO_A);
    reg_write(ADDR_NCO_B, 32'h8000_0001);
    reg_expect(ADDR_NCO_B);
    // settings of the first run
    reg_write(ADDR_CTRL, 3);
    reg_write(ADDR_NCO_A, 32'h0200_0000);
    reg_write(ADDR_NCO_B, 32'hFE00_0000);
    reg_write(ADDR_TAPS, 32'h0000_0205);
    @(negedge clk);
    rst_n = 1'b1;
    source_on = 1;
    sink_stall_percent = 5;
    sink_stall_max     = 3;
    send_taps(2'b11);
    read_status(status);
    if (status[2:1] != 2'b11)
      fail($sformatf("STATUS sets %0b after one commit of both carriers", status[2:1]));
    await_beats(beats_out + 150);
    // enables, tap counts and NCO words in mid-traffic
    change_setting(ADDR_CTRL, 1);
    reg_expect(ADDR_CTRL);
    await_beats(beats_out + 60);
    change_setting(ADDR_CTRL, 2);
    await_beats(beats_out + 60);
    change_setting(ADDR_CTRL, 0);
    await_beats(beats_out + 60);
    change_setting(ADDR_CTRL, 3);
    await_beats(beats_out + 30);
    change_setting(ADDR_TAPS, 32'h0000_0000);
    reg_expect(ADDR_TAPS);
    await_beats(beats_out + 60);
    change_setting(ADDR_TAPS, 32'h0000_0408);
    await_beats(beats_out + 60);
    change_setting(ADDR_TAPS, 32'h0000_0203);
    await_beats(beats_out + 30);
    change_setting(ADDR_TAPS, 32'hFFFF_FFFF);
    reg_expect(ADDR_TAPS);
    await_beats(beats_out + 60);
    change_setting(ADDR_NCO_A, 32'h1234_5678);
    reg_expect(ADDR_NCO_A);
    await_beats(beats_out + 30);
    change_setting(ADDR_NCO_B, 32'h8765_4321);
    reg_expect(ADDR_NCO_B);
    await_beats(beats_out + 60);
    // one carrier at a time, and STATUS names the active sets
    send_taps(2'b01);
    send_taps(2'b10);
    send_taps(2'b10);
    clk_cycles(1200);
    read_status(status);
    if (status[2:1] != 2'b10)
      fail($sformatf("STATUS sets %0b after commits of A once more and B twice more", status[2:1]));
    await_beats(beats_out + 100);
    reg_expect(ADDR_ID);
    reg_expect(ADDR_CTRL);
    reg_expect(ADDR_NCO_A);
    reg_expect(ADDR_NCO_B);
    reg_expect(ADDR_TAPS);
  endtask

  // rst_n alone, after an odd and then an even number of register writes
  task automatic test_reset_core();
    bit [31:0] data;
    delay_max_a = 60;
    delay_max_b = 20;
    power_up(3, 32'h0555_5555, 32'hFAAA_AAAB, 32'h0000_0307);
    source_on = 1;
    sink_stall_percent = 5;
    sink_stall_max     = 2;
    // fill both tap sets so that the clear has something to remove
    send_taps(2'b11);
    send_taps(2'b11);
    await_beats(beats_out + 200);
    change_setting(ADDR_NCO_B, 32'h0123_4567);
    await_beats(beats_out + 50);
    if (reg_writes % 2 == 0)
      fail("first core reset expects an odd number of writes");
    reset_with_first_access(0);
    after_reset_checks();
    change_setting(ADDR_NCO_A, 32'h0AAA_AAAA);
    await_beats(beats_out + 50);
    if (reg_writes % 2 == 1)
      change_setting(ADDR_TAPS, 32'h0000_0206);
    await_beats(beats_out + 50);
    if (reg_writes % 2 == 1)
      fail("second core reset expects an even number of writes");
    // sout_ready stays low through the reset and the clear
    reset_with_first_access(1);
    after_reset_checks();
  endtask

  task automatic reset_with_first_access(bit hold_sink_low);
    bit [31:0] data;
    fork
      core_reset(40, hold_sink_low);
      begin
        // a register access in the first cfg_clk cycle after rst_n rises
        wait (rst_n === 1'b0);
        wait (rst_n === 1'b1);
        reg_write(ADDR_CTRL, 3);
        reg_expect(ADDR_CTRL);
      end
    join
    // the clear and the start must not wait for sout_ready
    for (int wait_cycles = 0; in_reset; wait_cycles++) begin
      if (wait_cycles > 4000)
        fail("datapath did not start after the core reset");
      @(posedge clk);
    end
    if (hold_sink_low) begin
      clk_cycles(100);
      sink_hold_low = 0;
    end
  endtask

  // History and tap stores must be empty: taps of 1,000 and more read only
  // samples before index 0, and the cleared active set adds nothing.
  task automatic after_reset_checks();
    int first;
    first = beats_out;
    await_beats(first + 100);
    delay_max_a = 1023;
    delay_max_b = 1023;
    for (int carrier = 0; carrier < 2; carrier++)
      for (int entry = 0; entry < (carrier == 0 ? 32 : 16); entry++) begin
        int delay;
        delay = entry % 2 == 0 ? pick(RNG_TAPS, 1000, 1023) : pick(RNG_TAPS, 0, carrier == 0 ? 60 : 15);
        tap_queue.push_back(tap_entry_word(carrier, entry, delay, pick(RNG_TAPS, -900, 900),
                                           pick(RNG_TAPS, -900, 900)));
      end
    tap_queue.push_back(tap_commit_word(2'b11));
    await_taps();
    await_beats(beats_out + 500);
  endtask

  // cfg_rst_n alone, after an even and then an odd number of register writes
  task automatic test_reset_cfg();
    bit [31:0] status;
    bit [7:0]  updates;
    power_up(1, 32'h0333_3333, 32'hFCCC_CCCD, 32'h0000_0306);
    if (reg_writes % 2 == 1)
      fail("first register-file reset expects an even number of writes");
    source_on = 1;
    sink_stall_percent = 5;
    sink_stall_max     = 2;
    delay_max_a = 80;
    send_taps(2'b11);
    await_beats(beats_out + 200);
    cfg_reset_then_write(ADDR_NCO_B, 32'h0444_4444);
    await_beats(beats_out + 200);
    if (reg_writes % 2 == 0)
      fail("second register-file reset expects an odd number of writes");
    cfg_reset_then_write(ADDR_TAPS, 32'h0000_0205);
    await_beats(beats_out + 200);
    // a core reset now loads the register file's values
    core_reset(30);
    while (in_reset)
      @(posedge clk);
    send_taps(2'b11);
    await_beats(beats_out + 300);
    cfg_reset_in_resend(12);
  endtask

  // Core reset with settings written while rst_n is low, which the register
  // file stores at once and resends when the clear is over.
  localparam bit [31:0] KEPT_CTRL  = 32'h0000_0002;
  localparam bit [31:0] KEPT_NCO_A = 32'h0765_4321;
  localparam bit [31:0] KEPT_NCO_B = 32'hF89A_BCDF;
  localparam bit [31:0] KEPT_TAPS  = 32'h0000_0103;

  task automatic reset_and_program();
    if (commit_pending || reg_pending)
      fail("core reset requested while a change is unresolved");
    @(posedge clk);
    #(clk_half_ns * pick(RNG_TEST, 1, 19) / 10.0);
    rst_n = 1'b0;
    tap_flush = 1;
    clk_cycles(48);
    reg_write(ADDR_CTRL, KEPT_CTRL);
    reg_write(ADDR_NCO_A, KEPT_NCO_A);
    reg_write(ADDR_NCO_B, KEPT_NCO_B);
    reg_write(ADDR_TAPS, KEPT_TAPS);
    @(posedge clk);
    #(clk_half_ns * pick(RNG_TEST, 1, 19) / 10.0);
    rst_n = 1'b1;
  endtask

  // cfg_rst_n falls during the resend that follows a core reset and takes
  // effect at the third cfg_clk edge. A resend that has not raised sin_ready
  // by then is stopped, so sin_ready must stay low until cfg_rst_n rises and
  // frame 0 must run on the reset values. Otherwise the core keeps the written
  // values. The offset steps back after a pass in which the end marker came
  // first and forward otherwise, so the passes keep meeting it at that edge.
  task automatic cfg_reset_in_resend(int passes);
    int offset;
    int stopped;
    int finished;

    // calibration pass without a register-file reset
    reset_and_program();
    offset = 0;
    while (in_reset) begin
      @(posedge cfg_clk);
      offset++;
      if (offset > 2000)
        fail("datapath did not start after the core reset");
    end
    send_taps(2'b11);
    await_beats(beats_out + 100);
    offset = offset > 8 ? offset - 8 : 0;

    // walk
    stopped  = 0;
    finished = 0;
    for (int pass = 0; pass < passes; pass++) begin
      bit started;
      reset_and_program();
      repeat (offset) @(posedge cfg_clk);
      #(2.1 + pick(RNG_TEST, 0, 50) / 10.0);
      cfg_rst_n = 1'b0;
      repeat (3) @(posedge cfg_clk);
      started = !in_reset || sin_ready === 1'b1;
      repeat (6) @(posedge cfg_clk);
      if (!started && (!in_reset || sin_ready !== 1'b0))
        fail($sformatf("sin_ready rose during a register-file reset that began %0d cfg_clk cycles after rst_n",
                       offset));
      #3.7 cfg_rst_n = 1'b1;
      rf_reset();
      while (in_reset)
        @(posedge clk);
      send_taps(2'b11);
      await_beats(beats_out + 100);
      if (started) begin
        finished++;
        offset--;
      end else begin
        stopped++;
        offset++;
      end
    end
    $display("resend met by cfg_rst_n: %0d passes stopped it, %0d after its end", stopped, finished);
    if (stopped == 0 || finished == 0)
      fail("the register-file reset never straddled the end of the resend");
  endtask

  task automatic cfg_reset_then_write(bit [7:0] addr, bit [31:0] value);
    bit [31:0] status;
    bit [7:0]  updates;
    read_status(status);
    updates = status[15:8];
    @(posedge cfg_clk);
    #(2.1 + pick(RNG_TEST, 0, 50) / 10.0);
    cfg_rst_n = 1'b0;
    for (int low_cycles = 0; low_cycles < 8; low_cycles++) begin
      @(posedge cfg_clk);
      if (low_cycles >= 3 && reg_ack !== 1'b0)
        fail("reg_ack high during the register-file reset");
    end
    #3.7 cfg_rst_n = 1'b1;
    rf_reset();
    // the write is offered in the first cycle after the reset and changes
    // only its own register in the core
    change_setting(addr, value, 1, updates);
    reg_expect(ADDR_CTRL);
    reg_expect(ADDR_NCO_A);
    reg_expect(ADDR_NCO_B);
    reg_expect(ADDR_TAPS);
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================
  initial begin
    int run_limit_us;
    failures = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_streams::seed_all(seed);
    run_limit_us = 200;
    watchdog_cycles = 6000;
    $display("zconv_tb: test %s seed %0d", test_name, seed);

    fork
      begin
        #(run_limit_us * 1us);
        fail($sformatf("run did not finish within %0d us", run_limit_us));
      end
    join_none

    case (test_name)
      "workload":   test_workload();
      "stalls":     test_stalls();
      "holds":      test_holds();
      "taps":       test_taps();
      "wrap":       test_wrap();
      "regs":       test_regs();
      "reset_core": test_reset_core();
      "reset_cfg":  test_reset_cfg();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase

    // drain: no change may be left unresolved
    await_taps();
    clk_cycles(20);
    check_beats(1);
    if (rx_beat.size() != 0)
      fail("received beats left unchecked");
    $display("zconv_tb: %0d output beats checked (%0d nonzero), %0d with exact spacing, %0d commits, %0d epochs, %0d cycles",
             beats_checked_total, beats_nonzero, spacing_checked, commits_applied, epochs, cycle);
    if (failures == 0)
      $display("BENCH PASS");
    $finish;
  end

endmodule
