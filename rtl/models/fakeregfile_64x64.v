// ============================================================================
// fakeregfile_64x64.v : simulation model of the tap store macro
// ============================================================================
module fakeregfile_64x64 (
    output reg [63:0] rdata_out,
    input      [5:0]  raddr_in,
    input             ren_in,
    input             rclk,
    input      [63:0] wdata_in,
    input      [5:0]  waddr_in,
    input             wen_in,
    input      [63:0] wmask_in,
    input             wclk
);

reg [63:0] mem [0:63];

// write port, a set mask bit writes its data bit
always @(posedge wclk) begin
    if (wen_in) begin
        mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
end

// read port
always @(posedge rclk) begin
    if (ren_in) begin
        rdata_out <= mem[raddr_in];
    end
end

endmodule
