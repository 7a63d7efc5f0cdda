// ============================================================================
// zconv_sout_no_reset.v : output port with sout_valid left out of reset
// ============================================================================

module zconv_sout (
    input  wire        clk,
    input  wire        rst,
    input  wire        hold,
    input  wire        out_strobe,
    input  wire [63:0] out_data,
    input  wire        sout_ready,
    output wire        sout_valid,
    output wire [63:0] sout_data
);

    reg        sout_valid_q;
    reg [63:0] sout_data_q;

    wire load     = out_strobe & ~hold;
    wire transfer = sout_valid_q & sout_ready;

    always @(posedge clk) begin
        if (load) begin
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

    assign sout_valid = sout_valid_q;
    assign sout_data  = sout_data_q;

endmodule
