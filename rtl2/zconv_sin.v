// ============================================================================
// zconv_sin.v : input register and sin_ready
// ============================================================================

module zconv_sin (
    input  wire        clk,
    input  wire        rst,
    input  wire        run_next,
    input  wire        hold,
    input  wire        in_slot,
    input  wire        sin_valid,
    input  wire [63:0] sin_data,
    output wire        sin_ready,
    output wire        in_full,
    output wire [63:0] in_data
);

    reg        sin_ready_q;
    reg        in_full_q;
    reg [63:0] in_data_q;

    wire accept    = sin_valid & sin_ready_q;
    wire consume   = in_slot & ~hold;
    wire full_next = (in_full_q & ~consume) | accept;

    // ------------------------------------------------------------------------
    // Port state
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        if (rst) begin
            in_full_q   <= 1'b0;
            sin_ready_q <= run_next;
        end else begin
            in_full_q   <= full_next;
            sin_ready_q <= run_next & ~full_next;
        end
    end

    // ------------------------------------------------------------------------
    // Beat
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        if (accept) begin
            in_data_q <= sin_data;
        end
    end

    assign sin_ready = sin_ready_q;
    assign in_full   = in_full_q;
    assign in_data   = in_data_q;

endmodule
