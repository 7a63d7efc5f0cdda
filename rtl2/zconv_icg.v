// ============================================================================
// zconv_icg.v : region clock gate on the kit cell
// ============================================================================

module zconv_icg (
    input  wire clk,
    input  wire en,
    input  wire te,
    output wire gclk
);

    // LVT like the rest of the clock tree
    ICGx4_ASAP7_75t_L u_cell (
        .CLK  (clk),
        .ENA  (en),
        .SE   (te),
        .GCLK (gclk)
    );

endmodule
