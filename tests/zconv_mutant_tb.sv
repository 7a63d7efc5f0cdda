// =============================================================================
// zconv_mutant_tb.sv : register writes during the settings resend
// =============================================================================

`timescale 1ns / 1ps

module zconv_mutant_tb;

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

  localparam bit [7:0]  ADDR_CTRL    = 8'h04;
  localparam bit [7:0]  ADDR_NCO_A   = 8'h08;
  localparam bit [7:0]  ADDR_NCO_B   = 8'h0C;
  localparam bit [7:0]  ADDR_TAPS    = 8'h10;
  localparam bit [7:0]  ADDR_STATUS  = 8'h20;
  localparam bit [31:0] CLEAR_FLAGS  = 32'h0000_0018;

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

  bit [31:0] random_state = 32'h2545_F491;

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
  initial begin
    real period_ns;
    period_ns = 0.8138;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    #(2.3 + 0.7 * (seed % 5));
    forever #5.0 cfg_clk = ~cfg_clk;
  end

  // ===========================================================================
  // Sample source, receiver and tap link
  // ===========================================================================
  // A beat is offered in every cycle and the receiver is always ready.
  bit        source_on = 0;
  bit        sin_taken = 0;
  bit        tap_taken = 0;
  bit [47:0] tap_queue [$];

  always @(negedge clk) begin
    if (!source_on)
      sin_valid <= 1'b0;
    else if (!sin_valid || sin_taken) begin
      sin_valid <= 1'b1;
      sin_data  <= {draw(), draw()};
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

  task automatic queue_taps();
    for (int carrier = 0; carrier < 2; carrier++)
      for (int entry = 0; entry < (carrier == 0 ? 32 : 16); entry++)
        tap_queue.push_back(entry_word(carrier, entry, pick(0, 60), pick(-1800, 1800), pick(-1800, 1800)));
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
  // Each run from a reset has a model of its own, made with the settings of
  // the register file when the first beat is taken.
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
  string      run_note       = "";

  always @(posedge clk) begin
    if (!rst_n) begin
      running     = 0;
      commit_open = 0;
    end else if (running && sout_valid)
      received.push_back(sout_data);

    // the frame of a commit counts the beats taken before this cycle
    if (running && commit_open && tap_ready && !prev_tap_ready) begin
      model.tap_word(commit_word, beats_in / 32);
      commit_open = 0;
    end
    prev_tap_ready = tap_ready;

    sin_taken = sin_valid && sin_ready;
    if (sin_taken && rst_n) begin
      if (!running) begin
        model    = new(file_nco_a, file_nco_b, file_ctrl, file_taps[3:0], file_taps[10:8]);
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
        fail("tap word accepted before the datapath started");
      if (tap_data[47]) begin
        commit_open = 1;
        commit_word = tap_data;
      end else
        model.tap_word(tap_data, 0);
    end
  end

  task automatic await_start();
    int cycles;
    cycles = 0;
    while (!running) begin
      @(posedge clk);
      if (++cycles > 6000)
        fail("datapath did not start");
    end
  endtask

  task automatic await_beats(int count);
    int cycles;
    cycles = 0;
    while (received.size() < count) begin
      @(posedge clk);
      if (++cycles > 20 * count + 4000)
        fail($sformatf("%0d of %0d output beats after %0d cycles", received.size(), count, cycles));
    end
  endtask

  task automatic judge_run();
    int q;
    q = 0;
    foreach (received[i]) begin
      bit [63:0] expected;
      expected = model.output_at(q);
      if (received[i] !== expected) begin
        fail($sformatf("run %0d output beat %0d%s: got %h, expected %h", epochs, q, run_note,
                       received[i], expected));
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
  task automatic reg_access(bit write, bit [7:0] addr, bit [31:0] value, output bit [31:0] data);
    int cycles;
    @(negedge cfg_clk);
    reg_we    = write;
    reg_addr  = addr;
    reg_wdata = value;
    reg_req   = 1'b1;
    cycles    = 0;
    while (reg_ack !== 1'b1) begin
      @(negedge cfg_clk);
      if (++cycles > 400)
        fail($sformatf("no acknowledge of %02h", addr));
    end
    data    = reg_rdata;
    reg_req = 1'b0;
    while (reg_ack !== 1'b0)
      @(negedge cfg_clk);
  endtask

  task automatic reg_write(bit [7:0] addr, bit [31:0] value);
    bit [31:0] data;
    reg_access(1'b1, addr, value, data);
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

  // ===========================================================================
  // Resets
  // ===========================================================================
  task automatic power_up();
    repeat (6) @(posedge cfg_clk);
    #1.3 cfg_rst_n = 1'b1;
    repeat (2) @(posedge cfg_clk);
    write_settings(2'b11, 32'h0C49_BA5E + draw() % 32'h0100_0000, 32'hF3B6_45A2 - draw() % 32'h0100_0000, 11'h408);
    @(negedge clk);
    rst_n     = 1'b1;
    source_on = 1;
  endtask

  task automatic core_reset();
    if (tap_queue.size() > 0 || tap_valid || commit_open)
      fail("core reset with tap words in flight");
    @(posedge clk);
    #(0.2);
    rst_n = 1'b0;
    repeat (30) @(posedge clk);
    #(0.3);
    rst_n = 1'b1;
  endtask

  // ===========================================================================
  // Tests
  // ===========================================================================
  // The writes start as rst_n rises and go on back to back past the memory
  // clear and the resend of the settings that follows it. During the clear
  // each write is acknowledged at once, and after it each one crosses to the
  // core between two resent registers. Every write repeats the value that
  // the register file holds, so the model keeps the settings of the run.
  task automatic writes_over_resend(bit [7:0] addr, bit [31:0] value);
    repeat (28 + pick(0, 6))
      reg_write(addr, value);
  endtask

  task automatic run_with_taps();
    await_start();
    await_beats(200);
    queue_taps();
    await_taps();
    await_beats(700);
    judge_run();
  endtask

  // TAPS is written over the resend at power-up
  task automatic test_resend_taps();
    power_up();
    writes_over_resend(ADDR_TAPS, 32'(file_taps));
    run_note = " after writes of TAPS over the resend";
    run_with_taps();
  endtask

  // Flag clears are written over the resend after a core reset in traffic
  task automatic test_resend_clear();
    power_up();
    run_with_taps();
    core_reset();
    writes_over_resend(ADDR_STATUS, CLEAR_FLAGS);
    run_note = " after writes of STATUS over the resend";
    run_with_taps();
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "resend_taps";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 32'h6A09_E667 ^ (32'h9E37_79B9 * (seed + 1));
    $display("zconv_mutant_tb: test %s seed %0d", test_name, seed);

    fork
      begin
        #20us;
        fail("run did not finish within 20 us");
      end
    join_none

    case (test_name)
      "resend_taps":  test_resend_taps();
      "resend_clear": test_resend_clear();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    $display("zconv_mutant_tb: %0d output beats checked in %0d runs", beats_checked, epochs);
    if (failures == 0)
      $display("BENCH PASS");
    $finish;
  end

endmodule
