// ============================================================================
// zconv_rotator.v : picks a four-sample window from two words
// ============================================================================
module zconv_rotator #(
    parameter GATED = 0
) (
    input          gclk,
    input          scan_en,
    input          load,
    input  [119:0] even_word,
    input  [119:0] odd_word,
    input          odd_first,
    input  [2:0]   offset,
    output [95:0]  window
);

reg [119:0] even_q;
reg [119:0] odd_q;
reg         odd_first_q;
reg [2:0]   offset_q;

// A rotator whose banks are read in few ticks loads only after a read.
wire load_clk;

generate
    if (GATED) begin : g_gate
        zconv_icg u_gate_load (
            .clk  (gclk),
            .en   (load),
            .te   (scan_en),
            .gclk (load_clk)
        );
    end else begin : g_free
        assign load_clk = gclk;
    end
endgenerate

// bank words
always @(posedge load_clk) begin
    even_q      <= even_word;
    odd_q       <= odd_word;
    odd_first_q <= odd_first;
    offset_q    <= offset;
end

// ten samples in order, four from the offset
wire [263:0] samples = odd_first_q ? {24'd0, even_q, odd_q} : {24'd0, odd_q, even_q};

assign window = samples[offset_q * 24 +: 96];

endmodule
