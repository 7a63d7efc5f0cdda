// ============================================================================
// zconv_mac_lane.v : complex multiply-accumulate lane
// ============================================================================
module zconv_mac_lane (
    input             gclk,
    input             scan_en,
    input      [23:0] sample_a,
    input      [23:0] sample_b,
    input             sel_b,
    input      [23:0] coef,
    input             acc_first,
    input             acc_capture,
    output reg [31:0] y
);

// ----------------------------------------------------------------------------
// Operands
// ----------------------------------------------------------------------------
reg signed [11:0] sample_i;
reg signed [11:0] sample_q;
reg signed [11:0] coef_i;
reg signed [11:0] coef_q;

always @(posedge gclk) begin
    sample_i <= sel_b ? sample_b[11:0] : sample_a[11:0];
    sample_q <= sel_b ? sample_b[23:12] : sample_a[23:12];
    coef_i   <= coef[11:0];
    coef_q   <= coef[23:12];
end

// ----------------------------------------------------------------------------
// Products and complex sum
// ----------------------------------------------------------------------------
reg signed [23:0] prod_ii;
reg signed [23:0] prod_qq;
reg signed [23:0] prod_iq;
reg signed [23:0] prod_qi;
reg signed [24:0] sum_i;
reg signed [24:0] sum_q;

always @(posedge gclk) begin
    prod_ii <= coef_i * sample_i;
    prod_qq <= coef_q * sample_q;
    prod_iq <= coef_i * sample_q;
    prod_qi <= coef_q * sample_i;
    sum_i   <= prod_ii - prod_qq;
    sum_q   <= prod_iq + prod_qi;
end

// ----------------------------------------------------------------------------
// Accumulator
// ----------------------------------------------------------------------------
reg signed [28:0] acc_i;
reg signed [28:0] acc_q;

always @(posedge gclk) begin
    if (acc_first) begin
        acc_i <= sum_i;
        acc_q <= sum_q;
    end else begin
        acc_i <= acc_i + sum_i;
        acc_q <= acc_q + sum_q;
    end
end

// ----------------------------------------------------------------------------
// Narrowing by 7 bits
// ----------------------------------------------------------------------------
wire signed [29:0] round_i  = acc_i + 30'sd64;
wire signed [29:0] round_q  = acc_q + 30'sd64;
wire        [22:0] shift_i  = round_i[29:7];
wire        [22:0] shift_q  = round_q[29:7];
wire               clip_i   = (shift_i[22:15] != {8{shift_i[22]}});
wire               clip_q   = (shift_q[22:15] != {8{shift_q[22]}});
wire        [15:0] narrow_i = clip_i ? {shift_i[22], {15{~shift_i[22]}}} : shift_i[15:0];
wire        [15:0] narrow_q = clip_q ? {shift_q[22], {15{~shift_q[22]}}} : shift_q[15:0];

wire y_clk;

zconv_icg u_gate_y (
    .clk  (gclk),
    .en   (acc_capture),
    .te   (scan_en),
    .gclk (y_clk)
);

always @(posedge y_clk) begin
    y <= {narrow_q, narrow_i};
end

endmodule
