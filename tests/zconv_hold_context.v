// =============================================================================
// zconv_hold_context.v : reset, hold and input port for a proof
// =============================================================================

// The hold decision with every module that its inputs come from, wired as in
// zconv.v. The configured flag stands for that of the register file: a core
// reset clears it and any cycle may set it, which covers every order of end
// markers that the crossing can deliver.
module zconv_hold_context (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        end_marker,
    input  wire        sin_valid,
    input  wire [63:0] sin_data,
    input  wire        sout_ready,
    output wire        sin_ready,
    output wire [63:0] in_data,
    output wire [7:0]  hold,
    output wire        in_slot,
    output wire        in_miss,
    output wire        core_rst,
    output wire        clear_active,
    output wire [7:0]  clear_addr,
    output wire        run_next,
    output wire [7:0]  dp_rst,
    output reg         configured
);

    wire in_full;

    always @(posedge clk) begin
        if (core_rst) begin
            configured <= 1'b0;
        end else if (end_marker) begin
            configured <= 1'b1;
        end
    end

    zconv_rstctl u_rstctl (
        .clk          (clk),
        .rst_n        (rst_n),
        .configured   (configured),
        .core_rst     (core_rst),
        .clear_active (clear_active),
        .clear_addr   (clear_addr),
        .run_next     (run_next),
        .dp_rst       (dp_rst)
    );

    zconv_hold u_hold (
        .clk        (clk),
        .rst        (dp_rst[7]),
        .run_next   (run_next),
        .sin_valid  (sin_valid),
        .sin_ready  (sin_ready),
        .in_full    (in_full),
        .sout_ready (sout_ready),
        .hold       (hold),
        .in_slot    (in_slot),
        .in_miss    (in_miss)
    );

    zconv_sin u_sin (
        .clk       (clk),
        .rst       (dp_rst[0]),
        .run_next  (run_next),
        .hold      (hold[0]),
        .in_slot   (in_slot),
        .sin_valid (sin_valid),
        .sin_data  (sin_data),
        .sin_ready (sin_ready),
        .in_full   (in_full),
        .in_data   (in_data)
    );

endmodule
