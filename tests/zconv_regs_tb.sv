// =============================================================================
// zconv_regs_tb.sv : register port testbench of release 4.1
// =============================================================================

`timescale 1ns / 1ps

module zconv_regs_tb;

  import zconv_model_pkg::*;

  // ===========================================================================
  // Ports
  // ===========================================================================
  logic        clk        = 1'b0;
  logic        cfg_clk    = 1'b0;
  logic        rst_n      = 1'b0;
  logic        cfg_rst_n  = 1'b0;
  logic        sin_valid  = 1'b0;
  logic [63:0] sin_data   = '0;
  wire         sin_ready;
  wire         sout_valid;
  wire  [63:0] sout_data;
  logic        sout_ready = 1'b1;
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

  localparam bit [7:0]  ADDR_ID      = 8'h00;
  localparam bit [7:0]  ADDR_CTRL    = 8'h04;
  localparam bit [7:0]  ADDR_NCO_A   = 8'h08;
  localparam bit [7:0]  ADDR_NCO_B   = 8'h0C;
  localparam bit [7:0]  ADDR_TAPS    = 8'h10;
  localparam bit [7:0]  ADDR_STATUS  = 8'h20;
  localparam bit [31:0] CLEAR_MISS   = 32'h0000_0010;
  localparam bit [31:0] CLEAR_FLAGS  = 32'h0000_0018;
  localparam bit [31:0] STATUS_RUN   = 32'h0000_0001;

  localparam int        ACK_AT_ONCE  = 1;
  localparam int        ACK_SETTLED  = 5;
  localparam int        ACK_LATEST   = 10;
  localparam int        RESEND_EDGES = 5;
  localparam int        CLEAR_TICKS  = 256;
  localparam int        REFRESH_WAIT = 90;
  localparam real       CFG_PERIOD   = 10.0;

  // ===========================================================================
  // Run control
  // ===========================================================================
  string test_name;
  int    seed;
  int    failures = 0;

  task automatic fail(string message);
    failures++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    $finish;
  endtask

  bit [31:0] random_state = 32'h5BD1_E995;

  function automatic bit [31:0] draw();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int pick(int low, int high);
    return low + int'(draw() % 32'(high - low + 1));
  endfunction

  // ===========================================================================
  // Clocks
  // ===========================================================================
  real clk_period = 0.8138;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    int phase_seed;
    if (!$value$plusargs("seed=%d", phase_seed))
      phase_seed = 1;
    #(3.1 + 0.6 * (phase_seed % 7));
    forever #(CFG_PERIOD / 2.0) cfg_clk = ~cfg_clk;
  end

  // rising cfg_clk edges since time 0
  int cfg_edges  = 0;
  int ready_edge = 0;

  always @(posedge cfg_clk)
    cfg_edges++;

  always @(posedge sin_ready)
    ready_edge = cfg_edges;

  // ===========================================================================
  // Sample source, receiver and tap link
  // ===========================================================================
  // The source stops only after its beat is taken, so a pause makes the
  // next beats late.
  bit        source_on = 0;
  bit        source_dc = 0;
  bit        sin_taken = 0;
  bit        tap_taken = 0;
  bit [47:0] tap_queue [$];

  always @(negedge clk) begin
    if (!sin_valid || sin_taken) begin
      sin_valid <= source_on;
      if (source_on)
        sin_data <= source_dc ? {4{16'h7FFF}} : {draw(), draw()};
    end
    if (!tap_valid || tap_taken) begin
      if (tap_queue.size() > 0) begin
        tap_valid <= 1'b1;
        tap_data  <= tap_queue.pop_front();
      end else
        tap_valid <= 1'b0;
    end
  end

  function automatic bit [47:0] entry_word(int carrier, int entry, int delay, int coef_i, int coef_q);
    bit [47:0] word;
    word        = '0;
    word[46]    = carrier[0];
    word[44:40] = entry[4:0];
    word[33:24] = delay[9:0];
    word[23:12] = coef_q[11:0];
    word[11:0]  = coef_i[11:0];
    return word;
  endfunction

  task automatic queue_taps(bit saturating);
    for (int carrier = 0; carrier < 2; carrier++)
      for (int entry = 0; entry < (carrier == 0 ? 32 : 16); entry++)
        if (saturating)
          tap_queue.push_back(entry_word(carrier, entry, pick(0, 8), 2047, 0));
        else
          tap_queue.push_back(entry_word(carrier, entry, pick(0, 60), pick(-900, 900), pick(-900, 900)));
    tap_queue.push_back(48'h8000_0000_0003);
  endtask

  task automatic await_taps();
    int cycles;
    cycles = 0;
    while (tap_queue.size() > 0 || tap_valid || commit_open) begin
      @(posedge clk);
      if (++cycles > 4000)
        fail("tap commit did not return");
    end
  endtask

  // ===========================================================================
  // Monitor and model
  // ===========================================================================
  // Model of each run, made at its first beat
  zconv_model model;
  bit         running        = 0;
  int         beats_in       = 0;
  int         epochs         = 0;
  bit         commit_open    = 0;
  bit         prev_tap_ready = 0;
  bit [47:0]  commit_word;
  bit [63:0]  received [$];
  int         beats_checked  = 0;
  bit [1:0]   file_ctrl;
  bit [31:0]  file_nco_a;
  bit [31:0]  file_nco_b;
  bit [10:0]  file_taps;
  bit [1:0]   run_ctrl;
  bit [31:0]  run_nco_a;
  bit [31:0]  run_nco_b;
  bit [10:0]  run_taps;
  setting_t   run_changes [$];

  always @(posedge clk) begin
    if (!rst_n) begin
      running     = 0;
      commit_open = 0;
    end else if (running && sout_valid && sout_ready)
      received.push_back(sout_data);

    // commit frame from the beats taken before this cycle
    if (running && commit_open && tap_ready && !prev_tap_ready) begin
      model.tap_word(commit_word, beats_in / 32);
      commit_open = 0;
    end
    prev_tap_ready = tap_ready;

    sin_taken = sin_valid && sin_ready;
    if (sin_taken && rst_n) begin
      if (!running) begin
        model = new(run_nco_a, run_nco_b, run_ctrl, run_taps[3:0], run_taps[10:8]);
        foreach (run_changes[i])
          model.set_setting(run_changes[i].which, run_changes[i].frame, run_changes[i].value);
        running  = 1;
        beats_in = 0;
        epochs++;
      end
      model.push_beat(sin_data);
      beats_in++;
    end

    tap_taken = tap_valid && tap_ready;
    if (tap_taken && rst_n) begin
      if (!running)
        fail("tap word accepted before the first beat of the run");
      if (tap_data[47]) begin
        commit_open = 1;
        commit_word = tap_data;
      end else
        model.tap_word(tap_data, 0);
    end
  end

  // A change recorded before the first beat is entered when the model is
  // made, and a later one straight into the running model.
  task automatic change_setting(int which, int frame, bit [31:0] value);
    run_changes.push_back('{which, frame, value});
    if (running)
      model.set_setting(which, frame, value);
  endtask

  task automatic await_ports();
    int cycles;
    cycles = 0;
    while (sin_ready !== 1'b1 || tap_ready !== 1'b1) begin
      @(posedge clk);
      if (++cycles > 6000)
        fail("sin_ready and tap_ready not high after the core reset");
    end
  endtask

  task automatic await_start();
    int cycles;
    cycles = 0;
    while (!running) begin
      @(posedge clk);
      if (++cycles > 6000)
        fail("no beat taken after the core reset");
    end
  endtask

  task automatic await_beats_in(int count);
    int cycles;
    cycles = 0;
    while (beats_in < count) begin
      @(posedge clk);
      if (++cycles > 20 * count + 4000)
        fail($sformatf("%0d of %0d input beats taken after %0d cycles", beats_in, count, cycles));
    end
  endtask

  task automatic await_beats_out(int count);
    int cycles;
    cycles = 0;
    while (received.size() < count) begin
      @(posedge clk);
      if (++cycles > 20 * count + 4000)
        fail($sformatf("%0d of %0d output beats after %0d cycles", received.size(), count, cycles));
    end
  endtask

  task automatic judge_run(string note);
    int q;
    q = 0;
    foreach (received[i]) begin
      bit [63:0] expected;
      expected = model.output_at(q);
      if (received[i] !== expected) begin
        fail($sformatf("run %0d output beat %0d %s: got %h, expected %h", epochs, q, note, received[i], expected));
        return;
      end
      q++;
    end
    beats_checked += q;
    $display("run %0d: %0d output beats match the model", epochs, q);
    received.delete();
  endtask

  // ===========================================================================
  // Register port
  // ===========================================================================
  // reg_ack may rise only at an edge that sees reg_req high. The bench
  // changes reg_req away from rising cfg_clk edges, so the level at the
  // rise is the one that the register file sampled.
  bit ack_watch = 0;

  always @(posedge reg_ack)
    if (ack_watch && reg_req !== 1'b1)
      fail($sformatf("reg_ack while reg_req low (address %02h, write %0d)", reg_addr, reg_we));

  int request_edge;

  task automatic request(bit write, bit [7:0] addr, bit [31:0] value);
    reg_we       = write;
    reg_addr     = addr;
    reg_wdata    = value;
    reg_req      = 1'b1;
    request_edge = cfg_edges;
  endtask

  // Rising edges counted from reg_req
  task automatic await_ack(int limit, string message, output bit [31:0] data, output int edges);
    forever begin
      @(negedge cfg_clk);
      edges = cfg_edges - request_edge;
      if (reg_ack === 1'b1)
        break;
      if (edges >= limit) begin
        fail($sformatf("%s: no reg_ack by rising cfg_clk edge %0d after reg_req rose", message, edges));
        return;
      end
    end
    data = reg_rdata;
  endtask

  task automatic finish_request();
    int cycles;
    reg_req = 1'b0;
    cycles  = 0;
    while (reg_ack !== 1'b0) begin
      @(negedge cfg_clk);
      if (++cycles > 10)
        fail("reg_ack still high after reg_req fell");
    end
  endtask

  // Latest acknowledge edge in any core state
  function automatic int ack_limit(bit write, bit [7:0] addr, bit [31:0] value);
    if (write && addr inside {ADDR_CTRL, ADDR_NCO_A, ADDR_NCO_B, ADDR_TAPS})
      return ACK_LATEST;
    if (write && addr == ADDR_STATUS && value[4:3] != 2'b00)
      return ACK_LATEST;
    return ACK_AT_ONCE;
  endfunction

  task automatic reg_access(bit write, bit [7:0] addr, bit [31:0] value, output bit [31:0] data);
    int edges;
    @(negedge cfg_clk);
    request(write, addr, value);
    await_ack(ack_limit(write, addr, value), $sformatf("%s of %02h", write ? "write" : "read", addr),
              data, edges);
    finish_request();
  endtask

  task automatic reg_write(bit [7:0] addr, bit [31:0] value);
    bit [31:0] data;
    reg_access(1'b1, addr, value, data);
  endtask

  task automatic reg_read(bit [7:0] addr, output bit [31:0] data);
    reg_access(1'b0, addr, 32'd0, data);
  endtask

  // A write before tick 0 that must be acknowledged by rising edge limit.
  // A late acknowledge is waited for, so that the message gives its edge.
  task automatic bounded_write(bit [7:0] addr, bit [31:0] value, string name, int limit);
    bit [31:0] data;
    int        edges;
    int        raised;
    string     message;
    message = $sformatf("write before tick 0 not acknowledged (%s = %08h)", name, value);
    @(negedge cfg_clk);
    request(1'b1, addr, value);
    raised = request_edge - ready_edge;
    await_ack(100, message, data, edges);
    if (failures > 0)
      return;
    $display("%s = %08h raised %0d rising cfg_clk edges after sin_ready rose: reg_ack at edge %0d, bound %0d",
             name, value, raised, edges, limit);
    if (edges > limit)
      fail($sformatf("%s: reg_ack at rising cfg_clk edge %0d after reg_req rose, expected by edge %0d",
                     message, edges, limit));
    finish_request();
  endtask

  // Past the resend, which ends by the fifth edge after sin_ready rises
  task automatic await_resend_end();
    wait (cfg_edges >= ready_edge + RESEND_EDGES);
  endtask

  task automatic write_settings(bit [1:0] ctrl, bit [31:0] nco_a, bit [31:0] nco_b, bit [10:0] taps);
    reg_write(ADDR_CTRL, 32'(ctrl));
    reg_write(ADDR_NCO_A, nco_a);
    reg_write(ADDR_NCO_B, nco_b);
    reg_write(ADDR_TAPS, 32'(taps));
    file_ctrl  = ctrl;
    file_nco_a = nco_a;
    file_nco_b = nco_b;
    file_taps  = taps;
  endtask

  // STATUS after the next refresh
  task automatic fresh_status(output bit [31:0] status);
    repeat (REFRESH_WAIT) @(posedge cfg_clk);
    reg_read(ADDR_STATUS, status);
  endtask

  // ===========================================================================
  // Resets
  // ===========================================================================
  // Settings of the next run
  task automatic new_run();
    if (tap_queue.size() > 0 || tap_valid || commit_open)
      fail("core reset with tap words in flight");
    received.delete();
    run_ctrl  = file_ctrl;
    run_nco_a = file_nco_a;
    run_nco_b = file_nco_b;
    run_taps  = file_taps;
    run_changes.delete();
  endtask

  task automatic core_reset(int cycles);
    @(posedge clk);
    #(0.2);
    rst_n = 1'b0;
    new_run();
    repeat (cycles) @(posedge clk);
    #(0.3);
    rst_n = 1'b1;
  endtask

  task automatic power_up(bit [31:0] nco_a, bit [31:0] nco_b);
    repeat (6) @(posedge cfg_clk);
    #1.3 cfg_rst_n = 1'b1;
    ack_watch = 1;
    repeat (2) @(posedge cfg_clk);
    write_settings(2'b11, nco_a, nco_b, 11'h408);
    new_run();
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  // ===========================================================================
  // Test write_before_start
  // ===========================================================================
  // Change counted at the end of frame 0
  task automatic check_update_frame_1(string name);
    bit [31:0] status;
    await_beats_in(34);
    fresh_status(status);
    if (status[15:8] != 8'd1 || status[31:16] != 16'd1)
      fail($sformatf("STATUS %08h after %s was written before tick 0: UPDATES %0d and UPDATE_FRAME %0d, expected 1 and 1",
                     status, name, status[15:8], status[31:16]));
    if (!status[0])
      fail($sformatf("STATUS %08h in frame 1: RUN clear", status));
  endtask

  task automatic run_with_taps(string note);
    await_beats_out(150);
    queue_taps(1'b0);
    await_taps();
    await_beats_out(450);
    judge_run(note);
  endtask

  task automatic test_write_before_start();
    bit [31:0] nco_a;
    bit [10:0] taps;
    bit [31:0] data;

    // Ports ready and no beat sent
    power_up(32'h0C49_BA5E, 32'hF3B6_45A2);
    await_ports();
    core_reset(20);
    await_ports();
    await_resend_end();
    nco_a = 32'h2468_ACE0;
    bounded_write(ADDR_NCO_A, nco_a, "NCO_A", ACK_SETTLED);
    file_nco_a = nco_a;
    change_setting(SET_NCO_A, 1, nco_a);
    bounded_write(ADDR_STATUS, CLEAR_MISS, "STATUS", ACK_SETTLED);
    reg_read(ADDR_NCO_A, data);
    if (data != nco_a)
      fail($sformatf("NCO_A reads %08h, expected %08h", data, nco_a));
    if (running)
      fail("beat taken with sin_valid low");

    // Source started
    source_on = 1;
    check_update_frame_1("NCO_A");
    run_with_taps("with NCO_A written before tick 0");

    // Beat 0 waiting and the output held since the reset
    sout_ready = 1'b0;
    core_reset(20);
    await_ports();
    taps = 11'h306;
    bounded_write(ADDR_TAPS, 32'(taps), "TAPS", ACK_LATEST);
    file_taps = taps;
    change_setting(SET_TAPS_A, 1, 32'(taps[3:0]));
    change_setting(SET_TAPS_B, 1, 32'(taps[10:8]));
    if (beats_in != 1 || sin_ready !== 1'b0)
      fail($sformatf("%0d beats taken and sin_ready %b with sout_ready low, expected beat 0 waiting",
                     beats_in, sin_ready));

    await_resend_end();
    bounded_write(ADDR_CTRL, 32'h1, "CTRL", ACK_SETTLED);
    file_ctrl = 2'b01;
    change_setting(SET_CTRL, 1, 32'h1);
    if (beats_in != 1)
      fail("tick 0 came with sout_ready low");
    sout_ready = 1'b1;
    check_update_frame_1("TAPS and CTRL");
    run_with_taps("with TAPS and CTRL written before tick 0");
  endtask

  // ===========================================================================
  // Test withdrawn_write
  // ===========================================================================
  // Port quiet from edge 4 of the reset
  task automatic check_quiet(int fall_edge, int last_edge);
    while (cfg_edges < last_edge) begin
      @(negedge cfg_clk);
      if (cfg_edges - fall_edge >= 4 && (reg_ack !== 1'b0 || reg_rdata !== 32'd0))
        fail($sformatf("reg_ack %b and reg_rdata %08h at rising cfg_clk edge %0d after cfg_rst_n fell",
                       reg_ack, reg_rdata, cfg_edges - fall_edge));
    end
  endtask

  bit withdrawn_open = 0;

  always @(negedge cfg_clk)
    if (withdrawn_open && reg_ack === 1'b1)
      fail($sformatf("withdrawn write of %02h acknowledged", reg_addr));

  // cfg_rst_n falls before rising edge 5 of the write, and reg_req falls
  // after the first rising edge of the reset
  task automatic withdraw(bit [7:0] addr, bit [31:0] value, real fall_delay, real lower_delay, bit short_reset);
    int        fall_edge;
    int        edges;
    bit [31:0] data;

    @(negedge cfg_clk);
    request(1'b1, addr, value);
    withdrawn_open = 1;
    #(fall_delay);
    cfg_rst_n = 1'b0;
    fall_edge = cfg_edges;
    @(posedge cfg_clk);
    #(lower_delay);
    reg_req = 1'b0;

    if (short_reset) begin
      wait (cfg_edges == fall_edge + 3);
      #(pick(5, 40) * 0.1);
      cfg_rst_n = 1'b1;
      #(pick(5, 30) * 0.1);
      withdrawn_open = 0;
      request(1'b0, ADDR_ID, 32'd0);
      check_quiet(fall_edge, fall_edge + 4);
      await_ack(20, "read of ID after a register-file reset", data, edges);
      if (data != BLOCK_ID)
        fail($sformatf("ID reads %08h after a register-file reset of 3 rising cfg_clk edges, expected %08h",
                       data, BLOCK_ID));
      finish_request();
    end else begin
      check_quiet(fall_edge, fall_edge + 7);
      #(0.5 + pick(0, 8));
      cfg_rst_n = 1'b1;
      check_quiet(fall_edge, fall_edge + 10);
      withdrawn_open = 0;
      reg_read(ADDR_ID, data);
      if (data != BLOCK_ID)
        fail($sformatf("ID reads %08h after a register-file reset, expected %08h", data, BLOCK_ID));
    end

    // Reset values
    reg_read(ADDR_NCO_A, data);
    if (data != 32'd0)
      fail($sformatf("NCO_A reads %08h after a register-file reset, expected 0", data));
  endtask

  task automatic test_withdrawn_write();
    power_up(32'h0C49_BA5E, 32'hF3B6_45A2);
    source_on = 1;
    await_start();
    await_beats_in(40);

    for (int variant = 0; variant < 3; variant++)
      for (int step = 0; step < 12; step++) begin
        bit [7:0]  addr;
        bit [31:0] value;
        addr  = variant == 1 ? ADDR_STATUS : ADDR_NCO_A;
        value = variant == 1 ? CLEAR_FLAGS : 32'h1357_9BDF + 32'(step);
        withdraw(addr, value, 1.5 + 3.0 * step, pick(5, 95) * 0.1, variant == 2);
      end
    $display("36 writes withdrawn at a register-file reset");
  endtask

  // ===========================================================================
  // Test status_core_reset
  // ===========================================================================
  // Full-scale beats at DC through taps of 1.0 saturate both carriers, so
  // their sum sets CLIP. A pause of the source sets MISS, and a smaller
  // TAPS_A is counted in UPDATES.
  task automatic raise_flags();
    bit [31:0] status;
    await_start();
    await_beats_in(10);
    queue_taps(1'b1);
    await_taps();
    await_beats_out(60);
    source_on = 0;
    repeat (40) @(posedge clk);
    source_on = 1;
    file_taps[3:0] -= 4'd1;
    reg_write(ADDR_TAPS, 32'(file_taps));
    await_beats_in(beats_in + 40);
    fresh_status(status);
    if (status[0] != 1'b1 || status[3] != 1'b1 || status[4] != 1'b1 || status[15:8] == 8'd0 || status[31:16] == 16'd0)
      fail($sformatf("STATUS %08h before the core reset, expected RUN, CLIP, MISS, UPDATES and UPDATE_FRAME set",
                     status));
    $display("STATUS %08h before the core reset", status);
  endtask

  // rise_time is 0 while rst_n is low
  function automatic string reset_phase(real rise_time);
    if (rst_n === 1'b0)
      return "with rst_n low";
    if ($realtime < rise_time + (CLEAR_TICKS + 3) * clk_period)
      return "in the memory clear";
    return "after the clear";
  endfunction

  // rst_n falls lead ns before a rising cfg_clk edge. A lead of 0.3 ns is
  // the slowest case, because that edge misses the reset.
  task automatic status_through_reset(real lead);
    int        fall_edge;
    real       rise_time;
    real       start_time;
    real       raise_time;
    int        in_reset;
    int        in_clear;
    int        after_clear;
    int        clears;
    bit        run_seen;
    bit [31:0] status;
    int        edges;
    string     phase;

    @(negedge cfg_clk);
    #(CFG_PERIOD / 2.0 - lead);
    rst_n      = 1'b0;
    fall_edge  = cfg_edges;
    rise_time  = 0.0;
    start_time = 0.0;
    new_run();
    fork
      begin
        repeat (1400) @(posedge clk);
        #(0.3);
        rst_n     = 1'b1;
        rise_time = $realtime;
        wait (sin_ready === 1'b1);
        start_time = $realtime;
      end
    join_none

    wait (cfg_edges == fall_edge + 3);
    #(1.0);
    in_reset    = 0;
    in_clear    = 0;
    after_clear = 0;
    clears      = 0;
    run_seen    = 0;
    forever begin
      // Flag clear before every fourth read
      phase = reset_phase(rise_time);
      if (phase != "after the clear" && (in_reset + in_clear) % 4 == 0) begin
        request(1'b1, ADDR_STATUS, CLEAR_FLAGS);
        await_ack(ACK_AT_ONCE, $sformatf("flag clear %s", phase), status, edges);
        finish_request();
        clears++;
        phase = reset_phase(rise_time);
      end

      raise_time = $realtime;
      request(1'b0, ADDR_STATUS, 32'd0);
      await_ack(ACK_AT_ONCE, "read of STATUS", status, edges);
      finish_request();

      if (phase != "after the clear") begin
        if (status != 32'd0)
          fail($sformatf("STATUS during a core reset reads %08h %s, expected 0 in every field", status, phase));
        if (phase == "with rst_n low")
          in_reset++;
        else
          in_clear++;
        continue;
      end

      after_clear++;
      if (status != 32'd0 && status != STATUS_RUN)
        fail($sformatf("STATUS during a core reset reads %08h after the clear, expected 0 or RUN alone", status));
      if (status == STATUS_RUN && (start_time == 0.0 || raise_time < start_time))
        fail("STATUS during a core reset reads RUN before sin_ready rose");
      if (run_seen && status != STATUS_RUN)
        fail($sformatf("STATUS during a core reset reads %08h after it showed RUN", status));
      run_seen = status == STATUS_RUN;
      if (start_time != 0.0 && raise_time > start_time + REFRESH_WAIT * CFG_PERIOD) begin
        if (!run_seen)
          fail($sformatf("STATUS during a core reset reads %08h %0d cfg_clk cycles after sin_ready rose, expected RUN",
                         status, REFRESH_WAIT));
        break;
      end
    end
    $display("STATUS read %0d times with rst_n low, %0d in the clear and %0d after it, flags cleared %0d times",
             in_reset, in_clear, after_clear, clears);
    if (in_reset < 6 || in_clear < 6)
      fail("fewer than six reads of STATUS in the core reset or the clear");
  endtask

  task automatic test_status_core_reset();
    power_up(32'd0, 32'd0);
    source_dc = 1;
    source_on = 1;
    raise_flags();
    status_through_reset(0.3);
    raise_flags();
    status_through_reset(4.0);
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "write_before_start";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 32'h2545_F491 ^ (32'h9E37_79B9 * (seed + 1));
    $display("zconv_regs_tb: test %s seed %0d", test_name, seed);

    fork
      begin
        #40us;
        fail("run did not finish within 40 us");
      end
    join_none

    case (test_name)
      "write_before_start": test_write_before_start();
      "withdrawn_write":    test_withdrawn_write();
      "status_core_reset":  test_status_core_reset();
      default:              fail($sformatf("unknown test %s", test_name));
    endcase

    $display("zconv_regs_tb: %0d output beats checked in %0d runs", beats_checked, epochs);
    if (failures == 0)
      $display("BENCH PASS");
    $finish;
  end

endmodule
