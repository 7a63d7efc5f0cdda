// =============================================================================
// zconv_gate_tb.sv : restart and status testbench of the gated zconv
// =============================================================================

`timescale 1ns / 1ps

module zconv_gate_tb;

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

  localparam bit [7:0] ADDR_CTRL   = 8'h04;
  localparam bit [7:0] ADDR_NCO_A  = 8'h08;
  localparam bit [7:0] ADDR_NCO_B  = 8'h0C;
  localparam bit [7:0] ADDR_TAPS   = 8'h10;
  localparam bit [7:0] ADDR_STATUS = 8'h20;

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

  bit [31:0] random_state = 32'h1234_5678;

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
    #(1.7 + 0.9 * (seed % 4));
    forever #5.0 cfg_clk = ~cfg_clk;
  end

  // ===========================================================================
  // Sample source, receiver and tap link
  // ===========================================================================
  // The source offers a beat in every cycle and the receiver is always
  // ready, so the datapath never holds once it runs.
  bit        source_on  = 0;
  bit        sin_taken  = 0;
  bit        tap_taken  = 0;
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

  // Half the taps of each path reach back to the first samples of a run
  // when the set comes into use, the others are short.
  task automatic queue_taps(int reach_a, int reach_b);
    for (int carrier = 0; carrier < 2; carrier++)
      for (int entry = 0; entry < (carrier == 0 ? 32 : 16); entry++) begin
        int reach;
        reach = carrier == 0 ? reach_a : reach_b;
        tap_queue.push_back(entry_word(carrier, entry, entry % 2 == 0 ? pick(0, 12) : pick(reach - 40, reach),
                                       pick(-1500, 1500), pick(-1500, 1500)));
      end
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
  // Received beats are kept for each run from a reset and judged against
  // the model when the run ends.
  zconv_model model;
  bit         running       = 0;
  int         beats_in      = 0;
  int         epochs        = 0;
  bit         commit_open   = 0;
  bit         prev_tap_ready = 0;
  bit [47:0]  commit_word;
  bit [63:0]  received [$];
  int         beats_checked = 0;
  bit [31:0]  run_nco_a;
  bit [31:0]  run_nco_b;
  bit [1:0]   run_ctrl;
  bit [10:0]  run_taps;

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
        model    = new(run_nco_a, run_nco_b, run_ctrl, run_taps[3:0], run_taps[10:8]);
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

  task automatic judge_run();
    int q;
    if (commit_open)
      fail("run ended with a commit waiting for its frame");
    q = 0;
    foreach (received[i]) begin
      bit [63:0] expected;
      expected = model.output_at(q);
      if (received[i] !== expected)
        fail($sformatf("run %0d output beat %0d: got %h, expected %h", epochs, q, received[i], expected));
      q++;
    end
    beats_checked += q;
    $display("run %0d: %0d output beats match the model", epochs, q);
    received.delete();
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

  task automatic read_status(output bit [31:0] status);
    reg_access(1'b0, ADDR_STATUS, 32'd0, status);
  endtask

  // A change is counted at the next frame boundary, and STATUS is refreshed
  // at least every 80 cfg_clk cycles
  task automatic fresh_status(output bit [31:0] status);
    repeat (120) @(posedge cfg_clk);
    read_status(status);
  endtask

  // ===========================================================================
  // Sequences
  // ===========================================================================
  task automatic write_settings(bit [1:0] ctrl, bit [31:0] nco_a, bit [31:0] nco_b, bit [10:0] taps);
    reg_write(ADDR_CTRL, 32'(ctrl));
    reg_write(ADDR_NCO_A, nco_a);
    reg_write(ADDR_NCO_B, nco_b);
    reg_write(ADDR_TAPS, 32'(taps));
    run_ctrl  = ctrl;
    run_nco_a = nco_a;
    run_nco_b = nco_b;
    run_taps  = taps;
  endtask

  task automatic power_up();
    repeat (6) @(posedge cfg_clk);
    #1.3 cfg_rst_n = 1'b1;
    repeat (2) @(posedge cfg_clk);
    write_settings(2'b11, 32'h0A3D_70A4, 32'hF5C2_8F5C, 11'h408);
    @(negedge clk);
    rst_n     = 1'b1;
    source_on = 1;
  endtask

  task automatic await_start();
    int cycles;
    cycles = 0;
    while (!running) begin
      @(posedge clk);
      if (++cycles > 6000)
        fail("datapath did not start");
    end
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

  // A setting written in traffic is counted once, in the frame that STATUS
  // names
  task automatic change_counted(bit [7:0] addr, bit [31:0] value, bit [7:0] expected);
    bit [31:0] status;
    int        first_frame;
    first_frame = beats_in / 32;
    reg_write(addr, value);
    fresh_status(status);
    if (status[15:8] != expected)
      fail($sformatf("STATUS.UPDATES %0d after the write of %02h, expected %0d", status[15:8], addr, expected));
    if (int'(status[31:16]) < first_frame || int'(status[31:16]) > beats_in / 32 + 1)
      fail($sformatf("STATUS.UPDATE_FRAME %0d after the write of %02h, expected %0d to %0d",
                     status[31:16], addr, first_frame, beats_in / 32 + 1));
  endtask

  // ===========================================================================
  // Tests
  // ===========================================================================
  // Every register, bank and tap word starts at a random value (the run
  // gives +verilator+rand+reset+2). Each run from a reset keeps its cleared
  // set 0 for 22 frames, so a cached entry that the reset misses multiplies
  // a full history, and the first set then reaches back to the first
  // samples, which a line that the reset misses spoils. The second run
  // follows a core reset in traffic with set 0 loaded.
  task automatic run_from_reset();
    await_start();
    await_beats(650);
    queue_taps(360, 85);
    await_taps();
    await_beats(950);
    queue_taps(40, 12);
    await_taps();
    await_beats(1150);
  endtask

  task automatic test_restart();
    power_up();
    run_from_reset();
    core_reset();
    judge_run();
    run_from_reset();
    judge_run();
  endtask

  // A core reset clears UPDATES and UPDATE_FRAME, and the settings resent
  // after it are not counted.
  task automatic test_update_reset();
    bit [31:0] status;
    power_up();
    await_start();
    repeat (1000) @(posedge clk);
    change_counted(ADDR_NCO_A, 32'h0123_4567, 1);
    change_counted(ADDR_CTRL, 32'h1, 2);
    core_reset();
    await_start();
    fresh_status(status);
    if (!status[0])
      fail("STATUS.RUN clear after the restart");
    if (status[15:8] != 8'd0 || status[31:16] != 16'd0)
      fail($sformatf("STATUS %08h after a core reset: UPDATES %0d and UPDATE_FRAME %0d, expected 0 and 0",
                     status, status[15:8], status[31:16]));
    repeat (1000) @(posedge clk);
    change_counted(ADDR_CTRL, 32'h3, 1);
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "restart";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 32'h9E37_79B9 * (seed + 1);
    $display("zconv_gate_tb: test %s seed %0d", test_name, seed);

    fork
      begin
        #60us;
        fail("run did not finish within 60 us");
      end
    join_none

    case (test_name)
      "restart":      test_restart();
      "update_reset": test_update_reset();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    $display("zconv_gate_tb: %0d output beats checked in %0d runs", beats_checked, epochs);
    if (failures == 0)
      $display("BENCH PASS");
    $finish;
  end

endmodule
