// =============================================================================
// zconv_chan.v : channelizer, NCO mix and halfband decimation
// =============================================================================

module zconv_chan (
    input         gclk_a,
    input         gclk_b,
    input         rst_a,
    input         rst_b,
    input         scan_en,
    input  [63:0] in_data,
    input  [31:0] nco_a,
    input  [31:0] nco_b,
    output        a_strobe,
    output [23:0] a_s0,
    output [23:0] a_s1,
    output        b_strobe,
    output [23:0] b_s0,
    output [23:0] b_s1
);

// -----------------------------------------------------------------------------
// Beat phase
// -----------------------------------------------------------------------------
reg [2:0] beat;

always @(posedge gclk_a) begin
    if (rst_a)
        beat <= 3'd0;
    else if (beat == 3'd4)
        beat <= 3'd0;
    else
        beat <= beat + 3'd1;
end

// -----------------------------------------------------------------------------
// Mix phase accumulators
// -----------------------------------------------------------------------------
// The phase of beat k is read in ticks 5k - 1 to 5k + 2, so the step to beat
// k + 1 is taken at the end of tick 5k + 3, still with the word of the frame
// of tick 5k.
reg [31:0] phase_a;
reg [31:0] phase_b;

wire phase_clk;

zconv_icg u_gate_phase (
    .clk  (gclk_a),
    .en   (rst_a | (beat == 3'd3)),
    .te   (scan_en),
    .gclk (phase_clk)
);

always @(posedge phase_clk) begin
    if (rst_a) begin
        phase_a <= 32'd0;
        phase_b <= 32'd0;
    end else begin
        phase_a <= phase_a + nco_a;
        phase_b <= phase_b + nco_b;
    end
end

// -----------------------------------------------------------------------------
// Sine table
// -----------------------------------------------------------------------------
// The table answers two ticks later: carrier A in beat phases 1 and 2, carrier
// B in phases 3 and 4.
wire        table_b = (beat == 3'd1) | (beat == 3'd2);
wire [11:0] table_phase = table_b ? phase_b[31:20] : phase_a[31:20];
wire [15:0] sine;
wire [15:0] cosine;

zconv_sine_rom u_sine_rom (
    .clk   (gclk_a),
    .phase (table_phase),
    .sin_q (sine),
    .cos_q (cosine)
);

// -----------------------------------------------------------------------------
// Input beat
// -----------------------------------------------------------------------------
// The beat is taken in phase 0 and its halves swap every tick after, so the
// low half gives antenna 0, 1, 0, 1 to the mixer in phases 1 to 4.
reg [63:0] beat_data;

always @(posedge gclk_a) begin
    if (beat == 3'd0)
        beat_data <= in_data;
    else
        beat_data <= {beat_data[31:0], beat_data[63:32]};
end

wire signed [15:0] x_i = beat_data[15:0];
wire signed [15:0] x_q = beat_data[31:16];
wire signed [15:0] c   = cosine;
wire signed [15:0] s   = sine;

// -----------------------------------------------------------------------------
// Mixer
// -----------------------------------------------------------------------------
// Three products per complex multiply:
//   k1 = C (xi + xq), k2 = xi (-S - C), k3 = xq (C - S)
//   ui = k1 - k3 = xi C + xq S, uq = k1 + k2 = xq C - xi S
// Phases 1 to 4 carry carrier A antenna 0 and 1, then carrier B antenna 0
// and 1, and the result follows three ticks later.
reg signed [15:0] factor1;
reg signed [16:0] factor1_sum;
reg signed [15:0] factor2;
reg signed [16:0] factor2_sum;
reg signed [15:0] factor3;
reg signed [16:0] factor3_sum;

always @(posedge gclk_a) begin
    factor1     <= c;
    factor1_sum <= x_i + x_q;
    factor2     <= x_i;
    factor2_sum <= -(s + c);
    factor3     <= x_q;
    factor3_sum <= c - s;
end

reg signed [32:0] k1;
reg signed [32:0] k2;
reg signed [32:0] k3;

always @(posedge gclk_a) begin
    k1 <= factor1 * factor1_sum;
    k2 <= factor2 * factor2_sum;
    k3 <= factor3 * factor3_sum;
end

// Narrowing by 15 bits to 16 bits
wire signed [33:0] real_sum = k1 - k3 + 34'sd16384;
wire signed [33:0] imag_sum = k1 + k2 + 34'sd16384;

wire real_fits = (real_sum[33:30] == 4'b0000) | (real_sum[33:30] == 4'b1111);
wire imag_fits = (imag_sum[33:30] == 4'b0000) | (imag_sum[33:30] == 4'b1111);

wire [15:0] real_narrow = real_fits ? real_sum[30:15] : {real_sum[33], {15{~real_sum[33]}}};
wire [15:0] imag_narrow = imag_fits ? imag_sum[30:15] : {imag_sum[33], {15{~imag_sum[33]}}};

// The mixer output is held at zero until the products of beat 0 reach it.
// Ticks 0 to 2 otherwise hand values from the reset period to the filters,
// which take them as samples before index 0.
reg [1:0]  settle;
reg [31:0] mixed;

always @(posedge gclk_a) begin
    settle <= {settle[0], rst_a};
end

always @(posedge gclk_a) begin
    if (rst_a | (|settle))
        mixed <= 32'd0;
    else
        mixed <= {imag_narrow, real_narrow};
end

// -----------------------------------------------------------------------------
// Carrier A, HA
// -----------------------------------------------------------------------------
// Antenna 1 runs one tick behind antenna 0, so its strobe marks both samples.
zconv_chan_ha #(
    .START (4'd0)
) u_ha0 (
    .clk     (gclk_a),
    .rst     (rst_a),
    .scan_en (scan_en),
    .mixed   (mixed),
    .sample  (a_s0),
    .done    ()
);

zconv_chan_ha #(
    .START (4'd9)
) u_ha1 (
    .clk     (gclk_a),
    .rst     (rst_a),
    .scan_en (scan_en),
    .mixed   (mixed),
    .sample  (a_s1),
    .done    (a_strobe)
);

// -----------------------------------------------------------------------------
// Carrier B, HB1 to HB3
// -----------------------------------------------------------------------------
zconv_chan_hb #(
    .START (6'd34)
) u_hb0 (
    .clk     (gclk_b),
    .rst     (rst_b),
    .scan_en (scan_en),
    .mixed   (mixed),
    .sample  (b_s0),
    .done    ()
);

zconv_chan_hb #(
    .START (6'd33)
) u_hb1 (
    .clk     (gclk_b),
    .rst     (rst_b),
    .scan_en (scan_en),
    .mixed   (mixed),
    .sample  (b_s1),
    .done    (b_strobe)
);

endmodule
