// ============================================================================
// zconv_synth.v : interpolation, remix and carrier sum to the output
// ============================================================================

module zconv_synth (
    input         gclk,
    input         rst,
    input         scan_en,
    input         y_valid,
    input         y_carrier,
    input         y_rx,
    input  [1:0]  y_window,
    input  [31:0] y_lane0,
    input  [31:0] y_lane1,
    input  [31:0] y_lane2,
    input  [31:0] y_lane3,
    input  [31:0] nco_a,
    input  [31:0] nco_b,
    input         en_a,
    input         en_b,
    output        out_strobe,
    output [63:0] out_data,
    output [3:0]  out_sat
);

    // ------------------------------------------------------------------------
    // Tick counters
    // ------------------------------------------------------------------------
    // Every counter holds its tick 0 value while rst is high.
    reg [3:0] period;
    reg [1:0] lane;
    reg [3:0] nine;
    reg [7:0] position;
    reg [3:0] frame9;
    reg [1:0] frame4;
    reg [5:0] slot;
    reg [3:0] cycle;
    reg [2:0] beat;
    reg [7:0] elapsed;

    always @(posedge gclk) begin
        if (rst) begin
            period   <= 4'd1;
            lane     <= 2'd3;
            nine     <= 4'd0;
            position <= 8'd0;
            frame9   <= 4'd0;
            frame4   <= 2'd0;
            slot     <= 6'd23;
            cycle    <= 4'd11;
            beat     <= 3'd0;
            elapsed  <= 8'd0;
        end else begin
            period <= (period == 4'd9) ? 4'd0 : period + 4'd1;
            if (period == 4'd9)
                lane <= lane + 2'd1;
            nine <= (nine == 4'd8) ? 4'd0 : nine + 4'd1;
            position <= (position == 8'd159) ? 8'd0 : position + 8'd1;
            if (position == 8'd159) begin
                frame9 <= (frame9 == 4'd8) ? 4'd0 : frame9 + 4'd1;
                frame4 <= frame4 + 2'd1;
            end
            slot <= (slot == 6'd39) ? 6'd0 : slot + 6'd1;
            if (slot == 6'd39)
                cycle <= cycle + 4'd1;
            beat <= (beat == 3'd4) ? 3'd0 : beat + 3'd1;
            if (elapsed != 8'd239)
                elapsed <= elapsed + 8'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Carrier A window staging
    // ------------------------------------------------------------------------
    // A window waits here until its ring slot reaches the load point, which
    // is when the tick count mod 9 equals 40u + 217 mod 9 for window
    // u = 4f + w. The next window of carrier A comes 16 ticks later, after
    // at most 9 ticks of waiting.
    wire         arrive_a = y_valid & ~y_carrier;
    wire         arrive_b = y_valid & y_carrier;
    wire [127:0] window   = {y_lane3, y_lane2, y_lane1, y_lane0};
    wire [6:0]   residue  = {frame9, 3'd0} - {3'd0, frame9} + {3'd0, y_window, 2'd0} + 7'd1;
    wire [6:0]   modulo9  = residue % 7'd9;
    reg  [127:0] staged;
    reg          staged_rx;
    reg  [3:0]   staged_slot;
    reg          staged_full;
    wire         release_a = staged_full & (nine == staged_slot);

    wire         staged_clk;

    zconv_icg u_gate_staged (
        .clk  (gclk),
        .en   (arrive_a),
        .te   (scan_en),
        .gclk (staged_clk)
    );

    always @(posedge staged_clk) begin
        staged      <= window;
        staged_rx   <= y_rx;
        staged_slot <= modulo9[3:0];
    end

    always @(posedge gclk) begin
        if (rst)
            staged_full <= 1'b0;
        else if (arrive_a)
            staged_full <= 1'b1;
        else if (release_a)
            staged_full <= 1'b0;
    end

    // ------------------------------------------------------------------------
    // Interpolators
    // ------------------------------------------------------------------------
    wire [31:0] za0;
    wire [31:0] za1;
    wire [31:0] zb0;
    wire [31:0] zb1;

    zconv_synth_ha u_ha0 (
        .gclk    (gclk),
        .rst     (rst),
        .scan_en (scan_en),
        .phase   (period),
        .lane    (lane),
        .load    (release_a & ~staged_rx),
        .window  (staged),
        .z       (za0)
    );

    zconv_synth_ha u_ha1 (
        .gclk    (gclk),
        .rst     (rst),
        .scan_en (scan_en),
        .phase   (period),
        .lane    (lane),
        .load    (release_a & staged_rx),
        .window  (staged),
        .z       (za1)
    );

    zconv_synth_hb u_hb0 (
        .gclk    (gclk),
        .rst     (rst),
        .scan_en (scan_en),
        .slot    (slot),
        .cycle   (cycle),
        .load    (arrive_b & ~y_rx),
        .base    (frame4),
        .window  (window),
        .z       (zb0)
    );

    zconv_synth_hb u_hb1 (
        .gclk    (gclk),
        .rst     (rst),
        .scan_en (scan_en),
        .slot    (slot),
        .cycle   (cycle),
        .load    (arrive_b & y_rx),
        .base    (frame4),
        .window  (window),
        .z       (zb1)
    );

    // ------------------------------------------------------------------------
    // Remix and output
    // ------------------------------------------------------------------------
    // The phases step from tick 235 and beat 0 is presented in tick 240.
    wire advance = (beat == 3'd0) & (elapsed >= 8'd235);
    wire present = (beat == 3'd4) & (elapsed == 8'd239);

    zconv_synth_mix u_mix (
        .gclk       (gclk),
        .rst        (rst),
        .scan_en    (scan_en),
        .beat       (beat),
        .advance    (advance),
        .present    (present),
        .za0        (za0),
        .za1        (za1),
        .zb0        (zb0),
        .zb1        (zb1),
        .nco_a      (nco_a),
        .nco_b      (nco_b),
        .en_a       (en_a),
        .en_b       (en_b),
        .out_strobe (out_strobe),
        .out_data   (out_data),
        .out_sat    (out_sat)
    );

endmodule
