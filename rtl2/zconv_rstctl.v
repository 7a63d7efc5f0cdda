// ============================================================================
// zconv_rstctl.v : core reset, memory clear and datapath start
// ============================================================================

module zconv_rstctl (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       configured,
    output wire       core_rst,
    output wire       clear_active,
    output wire [7:0] clear_addr,
    output wire       run_next,
    output wire [7:0] dp_rst
);

    // ------------------------------------------------------------------------
    // Reset synchronizer and pipeline
    // ------------------------------------------------------------------------
    wire rst_n_sync;

    zconv_sync u_sync_rst (
        .clk (clk),
        .d   (rst_n),
        .q   (rst_n_sync)
    );

    reg core_rst_q;

    always @(posedge clk) begin
        core_rst_q <= ~rst_n_sync;
    end

    // ------------------------------------------------------------------------
    // Memory clear
    // ------------------------------------------------------------------------
    // The clear is reset one stage ahead of core_rst, so clear_active rises in
    // the cycle in which core_rst falls and the two never leave a gap.
    reg       clear_active_q;
    reg       clear_done_q;
    reg [7:0] clear_addr_q;

    always @(posedge clk) begin
        if (!rst_n_sync) begin
            clear_active_q <= 1'b0;
            clear_done_q   <= 1'b0;
            clear_addr_q   <= 8'd0;
        end else if (clear_active_q) begin
            clear_addr_q <= clear_addr_q + 8'd1;
            if (&clear_addr_q) begin
                clear_active_q <= 1'b0;
                clear_done_q   <= 1'b1;
            end
        end else if (!clear_done_q) begin
            clear_active_q <= 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Datapath start
    // ------------------------------------------------------------------------
    reg       run_next_q;
    reg [7:0] dp_rst_q;

    always @(posedge clk) begin
        run_next_q <= rst_n_sync & clear_done_q & configured;
    end

    always @(posedge clk) begin
        dp_rst_q <= {8{~run_next_q}};
    end

    assign core_rst     = core_rst_q;
    assign clear_active = clear_active_q;
    assign clear_addr   = clear_addr_q;
    assign run_next     = run_next_q;
    assign dp_rst       = dp_rst_q;

endmodule
