// ============================================================================
// zconv_hist_bank.v : history bank with its clock gate
// ============================================================================
module zconv_hist_bank (
    input          clk,
    input          scan_en,
    input          hold,
    input          read,
    input          we,
    input  [7:0]   waddr,
    input  [119:0] wdata,
    input  [7:0]   raddr,
    output [119:0] rdata
);

wire         bank_clk;
wire [127:0] word;

// The bank is clocked only on ticks that read or write it. Its output keeps
// the last word in between, which no consumer takes.
zconv_icg u_icg (
    .clk  (clk),
    .en   (~hold & (read | we)),
    .te   (scan_en),
    .gclk (bank_clk)
);

// ce_in stays high, because the macro's output is undefined while it is low.
// The bank pauses by its gated clock instead.
fakeram_256x128 u_ram (
    .clk     (bank_clk),
    .ce_in   (1'b1),
    .we_in   (we),
    .addr_in (we ? waddr : raddr),
    .wd_in   ({8'd0, wdata}),
    .rd_out  (word)
);

assign rdata = word[119:0];

endmodule
