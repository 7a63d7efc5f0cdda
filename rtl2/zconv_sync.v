// ============================================================================
// zconv_sync.v : two-stage level synchronizer
// ============================================================================

module zconv_sync (
    input  wire clk,
    input  wire d,
    output wire q
);

    reg stage1_q;
    reg stage2_q;

    // No reset on either stage: they follow the foreign level through a reset
    // of their own domain, so no edge is made or lost when it ends.
    always @(posedge clk) begin
        stage1_q <= d;
        stage2_q <= stage1_q;
    end

    assign q = stage2_q;

endmodule
