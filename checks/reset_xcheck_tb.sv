// ============================================================================
// reset_xcheck_tb.sv : unknown outputs after reset from an all-X start
// ============================================================================
`timescale 1ns/1ps

module reset_xcheck_tb;

    // ------------------------------------------------------------------------
    // Timing
    // ------------------------------------------------------------------------
    // The core outputs may stay unknown for 16 clk cycles after power-up, the
    // bench's allowance for the reset synchronizer and pipeline, and reg_ack
    // and reg_rdata for 3 cfg_clk cycles, as the interface allows.
    localparam real CLK_HALF     = 0.4069;
    localparam real CFG_HALF     = 5.0;
    localparam real RESET_NS     = 200.0;
    localparam int  CORE_SETTLE  = 16;
    localparam int  CFG_SETTLE   = 3;
    localparam int  RUN_LIMIT    = 2000;
    localparam int  TRAFFIC      = 1500;
    localparam int  ACK_LIMIT    = 200;
    localparam int  REPORT_LIMIT = 4;

    // ------------------------------------------------------------------------
    // Ports
    // ------------------------------------------------------------------------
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

    always #(CLK_HALF) clk     = ~clk;
    always #(CFG_HALF) cfg_clk = ~cfg_clk;

    // ------------------------------------------------------------------------
    // Faults
    // ------------------------------------------------------------------------
    int faults = 0;
    int reported[string];
    int last_unknown[string];

    function automatic void fault(string signal, string text);
        faults++;
        if (!reported.exists(signal)) reported[signal] = 0;
        reported[signal]++;
        if (reported[signal] <= REPORT_LIMIT)
            $display("FAULT %s at %.1f ns: %s", signal, $realtime, text);
    endfunction

    typedef enum {CORE_RESET, CORE_CLEAR, CORE_RUN} core_phase_t;

    core_phase_t core_phase = CORE_RESET;
    logic        cfg_reset  = 1'b1;
    int          core_cycle = 0;
    int          cfg_cycle  = 0;

    function automatic string phase_name();
        return core_phase == CORE_RESET ? "core reset" :
               core_phase == CORE_CLEAR ? "clear and resend" : "running";
    endfunction

    // unknown bits of an output, counted in cycles of its own clock
    function automatic void known(string signal, logic [63:0] value, int cycle, int settle);
        if (!$isunknown(value)) return;
        last_unknown[signal] = cycle;
        if (cycle > settle)
            fault(signal, $sformatf("%0h in %s, cycle %0d of its clock", value, phase_name(), cycle));
    endfunction

    function automatic void reset_value(string signal, logic [63:0] value, logic [63:0] expected);
        if (!$isunknown(value) && value !== expected)
            fault(signal, $sformatf("%0h in reset, %0h expected", value, expected));
    endfunction

    // ------------------------------------------------------------------------
    // Core side, sampled on the falling edge of clk
    // ------------------------------------------------------------------------
    always @(negedge clk) begin
        core_cycle++;
        known("sin_ready",  sin_ready,  core_cycle, CORE_SETTLE);
        known("sout_valid", sout_valid, core_cycle, CORE_SETTLE);
        known("tap_ready",  tap_ready,  core_cycle, CORE_SETTLE);
        known("sout_data",  sout_data,  core_cycle, CORE_SETTLE);
        known("scan_out",   scan_out,   core_cycle, CORE_SETTLE);
        if (core_phase == CORE_RESET && core_cycle > CORE_SETTLE) begin
            reset_value("sin_ready",  sin_ready,  0);
            reset_value("sout_valid", sout_valid, 0);
            reset_value("tap_ready",  tap_ready,  0);
            reset_value("sout_data",  sout_data,  0);
            reset_value("scan_out",   scan_out,   0);
        end
    end

    // ------------------------------------------------------------------------
    // Register side, sampled on the falling edge of cfg_clk
    // ------------------------------------------------------------------------
    always @(negedge cfg_clk) begin
        cfg_cycle++;
        known("reg_ack",   reg_ack,   cfg_cycle, CFG_SETTLE);
        known("reg_rdata", reg_rdata, cfg_cycle, CFG_SETTLE);
        if (cfg_reset && cfg_cycle > CFG_SETTLE) begin
            reset_value("reg_ack",   reg_ack,   0);
            reset_value("reg_rdata", reg_rdata, 0);
        end
    end

    // ------------------------------------------------------------------------
    // Traffic once the ports are ready
    // ------------------------------------------------------------------------
    int beats_in  = 0;
    int beats_out = 0;

    always @(posedge clk) begin
        if (core_phase == CORE_RUN) begin
            if (sin_valid && sin_ready) beats_in++;
            if (sout_valid && sout_ready) beats_out++;
            if (!sin_valid || sin_ready) begin
                sin_valid <= 1'b1;
                sin_data  <= {$urandom, $urandom};
            end
            sout_ready <= ($urandom_range(15) != 0);
        end
    end

    task automatic register_access(logic write, logic [7:0] address, logic [31:0] value);
        int waited;
        @(posedge cfg_clk);
        reg_req   <= 1'b1;
        reg_we    <= write;
        reg_addr  <= address;
        reg_wdata <= value;
        waited = 0;
        do begin
            @(posedge cfg_clk);
            waited++;
        end while (reg_ack !== 1'b1 && waited < ACK_LIMIT);
        if (reg_ack !== 1'b1)
            fault("reg_ack", $sformatf("address %h not acknowledged in %0d cycles", address, ACK_LIMIT));
        reg_req <= 1'b0;
        waited = 0;
        do begin
            @(posedge cfg_clk);
            waited++;
        end while (reg_ack !== 1'b0 && waited < ACK_LIMIT);
        if (reg_ack !== 1'b0)
            fault("reg_ack", $sformatf("acknowledge of address %h stays high", address));
    endtask

    task automatic tap_commit();
        int waited = 0;
        @(posedge clk);
        tap_data  <= {1'b1, 45'd0, 2'b11};
        tap_valid <= 1'b1;
        do begin
            @(posedge clk);
            waited++;
        end while (tap_ready !== 1'b1 && waited < RUN_LIMIT);
        tap_valid <= 1'b0;
        if (waited >= RUN_LIMIT) fault("tap_ready", "commit not accepted");
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    int release_cycle;
    int run_cycle;

    task automatic finish();
        foreach (last_unknown[signal])
            $display("%s unknown until cycle %0d of its clock", signal, last_unknown[signal]);
        foreach (reported[signal])
            $display("%s: %0d faults", signal, reported[signal]);
        if (faults) begin
            $display("RESET XCHECK FAIL: %0d faults", faults);
            $fatal(1);
        end
        $display("RESET XCHECK PASS: %0d clk cycles, %0d after the ports became ready, %0d beats in, %0d out",
                 core_cycle, core_cycle - run_cycle, beats_in, beats_out);
        $finish;
    endtask

    // Both resets start low with both clocks running, and end off the clock
    // edges, cfg_rst_n first.
    initial begin
        #(RESET_NS + 0.3);
        cfg_rst_n = 1'b1;
        cfg_reset = 1'b0;
        #0.8;
        rst_n = 1'b1;
        core_phase = CORE_CLEAR;
        release_cycle = core_cycle;
        $display("resets released at clk cycle %0d, cfg_clk cycle %0d", core_cycle, cfg_cycle);

        while (!(sin_ready === 1'b1 && tap_ready === 1'b1) && core_cycle - release_cycle < RUN_LIMIT)
            @(negedge clk);
        if (sin_ready !== 1'b1 || tap_ready !== 1'b1) begin
            fault("sin_ready", $sformatf("ports not ready %0d clk cycles after the reset", RUN_LIMIT));
            finish();
        end
        run_cycle = core_cycle;
        core_phase = CORE_RUN;
        $display("ports ready %0d clk cycles after rst_n rose", run_cycle - release_cycle);

        fork
            begin
                register_access(1'b0, 8'h00, 32'd0);
                register_access(1'b1, 8'h04, 32'd1);
                register_access(1'b0, 8'h20, 32'd0);
            end
            begin
                repeat (200) @(posedge clk);
                tap_commit();
            end
            repeat (TRAFFIC) @(negedge clk);
        join
        finish();
    end

endmodule
