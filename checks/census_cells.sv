// ==============================================================================
// census_cells.sv : clock gate cell for RTL simulation
// ==============================================================================

// Enable latched while the clock is low, test enable forces it on
module ICGx4_ASAP7_75t_L (
    output wire GCLK,
    input  wire CLK,
    input  wire ENA,
    input  wire SE
);

    reg enabled;

    always @(*) begin
        if (!CLK)
            enabled = ENA | SE;
    end

    assign GCLK = CLK & enabled;

endmodule
