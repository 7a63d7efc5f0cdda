// ==============================================================================
// enable_census.sv : load cycles of each register group
// ==============================================================================

// Bound into the top level, so the probe expressions name units from there.
// The probes are generated from the design's group table.
module enable_census (
    input clk,
    input cfg_clk
);

    longint unsigned clk_cycles = 0;
    longint unsigned cfg_cycles = 0;

    always @(posedge clk) clk_cycles <= clk_cycles + 1;
    always @(posedge cfg_clk) cfg_cycles <= cfg_cycles + 1;

    `include "census_probes.svh"

endmodule

bind zconv enable_census u_enable_census (
    .clk     (clk),
    .cfg_clk (cfg_clk)
);
