// ============================================================================
// scan_shift_tb.sv : random pattern shifted through all scan chains
// ============================================================================
`timescale 1ns/10ps

module scan_shift_tb;

    localparam CHAINS = 24;
    localparam CYCLES = 1280;
    localparam real HALF_PERIOD = 2.5;

    reg               clk     = 1'b0;
    reg               cfg_clk = 1'b0;
    reg  [CHAINS-1:0] scan_in = '0;
    wire [CHAINS-1:0] scan_out;

    zconv dut (
        .clk        (clk),
        .cfg_clk    (cfg_clk),
        .rst_n      (1'b1),
        .cfg_rst_n  (1'b1),
        .sin_valid  (1'b0),
        .sin_data   (64'd0),
        .sin_ready  (),
        .sout_valid (),
        .sout_data  (),
        .sout_ready (1'b1),
        .tap_valid  (1'b0),
        .tap_data   (48'd0),
        .tap_ready  (),
        .reg_req    (1'b0),
        .reg_we     (1'b0),
        .reg_addr   (8'd0),
        .reg_wdata  (32'd0),
        .reg_ack    (),
        .reg_rdata  (),
        .scan_en    (1'b1),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    // ------------------------------------------------------------------------
    // Shift
    // ------------------------------------------------------------------------
    // Both clocks pulse together at the tester's 5 ns. scan_in changes on the
    // falling edge and scan_out is sampled 1 ns after the rising edge.
    string  dump_path;
    integer dump;
    integer cycle;

    initial begin
        if (!$value$plusargs("dump=%s", dump_path)) $fatal(1, "no +dump= file given");
        dump = $fopen(dump_path, "w");
        if (dump == 0) $fatal(1, "cannot write %s", dump_path);
        $fdisplay(dump, "chains %0d cycles %0d", CHAINS, CYCLES);

        for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
            scan_in = $urandom;
            #(HALF_PERIOD);
            clk     = 1'b1;
            cfg_clk = 1'b1;
            #1.0;
            $fdisplay(dump, "%0d %b %b", cycle, scan_in, scan_out);
            #(HALF_PERIOD - 1.0);
            clk     = 1'b0;
            cfg_clk = 1'b0;
        end

        $fdisplay(dump, "end %0d", CYCLES);
        $fclose(dump);
        $finish;
    end

endmodule
