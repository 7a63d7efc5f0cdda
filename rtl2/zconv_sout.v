// ============================================================================
// zconv_sout.v : output register and sout_valid
// ============================================================================

module zconv_sout (
    input  wire        clk,
    input  wire        rst,
    input  wire        hold,
    input  wire        out_strobe,
    input  wire [63:0] out_data,
    input  wire [3:0]  out_sat,
    input  wire        sout_ready,
    output wire        sout_valid,
    output wire [63:0] sout_data,
    output wire        clip
);

    reg        sout_valid_q;
    reg [63:0] sout_data_q;

    wire load     = out_strobe & ~hold;
    wire transfer = sout_valid_q & sout_ready;

    always @(posedge clk) begin
        if (rst) begin
            sout_valid_q <= 1'b0;
        end else if (load) begin
            sout_valid_q <= 1'b1;
        end else if (transfer) begin
            sout_valid_q <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            sout_data_q <= 64'd0;
        end else if (load) begin
            sout_data_q <= out_data;
        end
    end

    // ------------------------------------------------------------------------
    // Saturation
    // ------------------------------------------------------------------------
    // A beat loaded whose output narrowing saturated in any of its four
    // words: out_sat is registered with the beat.
    assign clip = load & |out_sat;

    assign sout_valid = sout_valid_q;
    assign sout_data  = sout_data_q;

endmodule
