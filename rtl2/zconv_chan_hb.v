// =============================================================================
// zconv_chan_hb.v : carrier B halfband cascade, one antenna
// =============================================================================

module zconv_chan_hb #(
    parameter [5:0] START = 6'd0
) (
    input             clk,
    input             rst,
    input             scan_en,
    input      [31:0] mixed,
    output     [23:0] sample,
    output reg        done
);

// -----------------------------------------------------------------------------
// Cycle counter
// -----------------------------------------------------------------------------
// A cycle of 40 ticks takes eight mixed samples (one every fifth tick from
// count 0) and gives one output sample. One multiplier serves all three stages
// and both rails in 38 of the 40 ticks.
reg [5:0] count;

always @(posedge clk) begin
    if (rst)
        count <= START;
    else if (count == 6'd39)
        count <= 6'd0;
    else
        count <= count + 6'd1;
end

// -----------------------------------------------------------------------------
// Line write events
// -----------------------------------------------------------------------------
wire in_even   = (count == 6'd0)  | (count == 6'd10) | (count == 6'd20) | (count == 6'd30);
wire in_odd    = (count == 6'd5)  | (count == 6'd15) | (count == 6'd25) | (count == 6'd35);
wire w1i_even  = (count == 6'd11) | (count == 6'd31);
wire w1i_odd   = (count == 6'd21) | (count == 6'd1);
wire w1q_even  = (count == 6'd13) | (count == 6'd33);
wire w1q_odd   = (count == 6'd23) | (count == 6'd3);
wire w2i_even  = (count == 6'd27);
wire w2i_odd   = (count == 6'd7);
wire w2q_even  = (count == 6'd36);
wire w2q_odd   = (count == 6'd16);
wire out_i     = (count == 6'd28);
wire out_q     = (count == 6'd4);

// -----------------------------------------------------------------------------
// Accumulators and narrowing
// -----------------------------------------------------------------------------
reg signed [33:0] sum_main;
reg signed [33:0] sum_last;

wire sat_main = (sum_main[33] != sum_main[32]);
wire sat_last = (sum_last[33] != sum_last[32]);

wire [15:0] narrow_main = sat_main ? {sum_main[33], {15{~sum_main[33]}}} : sum_main[32:17];
wire [11:0] narrow_last = sat_last ? {sum_last[33], {11{~sum_last[33]}}} : sum_last[32:21];

// -----------------------------------------------------------------------------
// Sample lines
// -----------------------------------------------------------------------------
// Lines shift only on their write events. While rst is high every line
// shifts in zeros, which clears it long before the reset ends.
reg [31:0] in_odd_line  [0:3];
reg [31:0] in_even_line [0:1];
reg [15:0] w1i_odd_line  [0:5];
reg [15:0] w1i_even_line [0:2];
reg [15:0] w1q_odd_line  [0:5];
reg [15:0] w1q_even_line [0:2];
reg [15:0] w2i_odd_line  [0:9];
reg [15:0] w2i_even_line [0:4];
reg [15:0] w2q_odd_line  [0:9];
reg [15:0] w2q_even_line [0:4];

// The accumulator holds no sum before the first HB1 result, seven ticks after
// rst, and the writes that fall in that time store zeros.
reg [2:0] fresh;

always @(posedge clk) begin
    if (rst)
        fresh <= 3'd0;
    else if (fresh != 3'd7)
        fresh <= fresh + 3'd1;
end

wire clear = rst | (fresh != 3'd7);

wire [31:0] in_value = rst ? 32'd0 : mixed;
wire [15:0] w1_value = clear ? 16'd0 : narrow_main;

// Line clock gates
wire in_odd_clk;
wire in_even_clk;
wire w1i_odd_clk;
wire w1i_even_clk;
wire w1q_odd_clk;
wire w1q_even_clk;
wire w2i_odd_clk;
wire w2i_even_clk;
wire w2q_odd_clk;
wire w2q_even_clk;

zconv_icg u_gate_in_odd (
    .clk  (clk),
    .en   (rst | in_odd),
    .te   (scan_en),
    .gclk (in_odd_clk)
);

zconv_icg u_gate_in_even (
    .clk  (clk),
    .en   (rst | in_even),
    .te   (scan_en),
    .gclk (in_even_clk)
);

zconv_icg u_gate_w1i_odd (
    .clk  (clk),
    .en   (rst | w1i_odd),
    .te   (scan_en),
    .gclk (w1i_odd_clk)
);

zconv_icg u_gate_w1i_even (
    .clk  (clk),
    .en   (rst | w1i_even),
    .te   (scan_en),
    .gclk (w1i_even_clk)
);

zconv_icg u_gate_w1q_odd (
    .clk  (clk),
    .en   (rst | w1q_odd),
    .te   (scan_en),
    .gclk (w1q_odd_clk)
);

zconv_icg u_gate_w1q_even (
    .clk  (clk),
    .en   (rst | w1q_even),
    .te   (scan_en),
    .gclk (w1q_even_clk)
);

zconv_icg u_gate_w2i_odd (
    .clk  (clk),
    .en   (rst | w2i_odd),
    .te   (scan_en),
    .gclk (w2i_odd_clk)
);

zconv_icg u_gate_w2i_even (
    .clk  (clk),
    .en   (rst | w2i_even),
    .te   (scan_en),
    .gclk (w2i_even_clk)
);

zconv_icg u_gate_w2q_odd (
    .clk  (clk),
    .en   (rst | w2q_odd),
    .te   (scan_en),
    .gclk (w2q_odd_clk)
);

zconv_icg u_gate_w2q_even (
    .clk  (clk),
    .en   (rst | w2q_even),
    .te   (scan_en),
    .gclk (w2q_even_clk)
);

integer i;

always @(posedge in_odd_clk) begin
    in_odd_line[0] <= in_value;
    for (i = 1; i <= 3; i = i + 1)
        in_odd_line[i] <= in_odd_line[i - 1];
end

always @(posedge in_even_clk) begin
    in_even_line[0] <= in_value;
    in_even_line[1] <= in_even_line[0];
end

always @(posedge w1i_odd_clk) begin
    w1i_odd_line[0] <= w1_value;
    for (i = 1; i <= 5; i = i + 1)
        w1i_odd_line[i] <= w1i_odd_line[i - 1];
end

always @(posedge w1i_even_clk) begin
    w1i_even_line[0] <= w1_value;
    for (i = 1; i <= 2; i = i + 1)
        w1i_even_line[i] <= w1i_even_line[i - 1];
end

always @(posedge w1q_odd_clk) begin
    w1q_odd_line[0] <= w1_value;
    for (i = 1; i <= 5; i = i + 1)
        w1q_odd_line[i] <= w1q_odd_line[i - 1];
end

always @(posedge w1q_even_clk) begin
    w1q_even_line[0] <= w1_value;
    for (i = 1; i <= 2; i = i + 1)
        w1q_even_line[i] <= w1q_even_line[i - 1];
end

always @(posedge w2i_odd_clk) begin
    w2i_odd_line[0] <= w1_value;
    for (i = 1; i <= 9; i = i + 1)
        w2i_odd_line[i] <= w2i_odd_line[i - 1];
end

always @(posedge w2i_even_clk) begin
    w2i_even_line[0] <= w1_value;
    for (i = 1; i <= 4; i = i + 1)
        w2i_even_line[i] <= w2i_even_line[i - 1];
end

always @(posedge w2q_odd_clk) begin
    w2q_odd_line[0] <= w1_value;
    for (i = 1; i <= 9; i = i + 1)
        w2q_odd_line[i] <= w2q_odd_line[i - 1];
end

always @(posedge w2q_even_clk) begin
    w2q_even_line[0] <= w1_value;
    for (i = 1; i <= 4; i = i + 1)
        w2q_even_line[i] <= w2q_even_line[i - 1];
end

// -----------------------------------------------------------------------------
// Schedule
// -----------------------------------------------------------------------------
// stage 1 to 3 is HB1 to HB3 (0 idle), rail 0 is I and 1 is Q, and pair p
// takes coefficient a(p+1). The first product of a sum also loads its start.
localparam [1:0] IDLE = 2'd0;
localparam [1:0] HB1  = 2'd1;
localparam [1:0] HB2  = 2'd2;
localparam [1:0] HB3  = 2'd3;

reg [1:0] stage;
reg       rail;
reg [2:0] pair;
reg       first;

always @(*) begin
    stage = IDLE;
    rail  = 1'b0;
    pair  = 3'd0;
    first = 1'b0;
    case (count)
        6'd0:  {stage, rail, pair, first} = {HB1, 1'b1, 3'd1, 1'b0};
        6'd1:  {stage, rail, pair, first} = {HB3, 1'b1, 3'd4, 1'b0};
        6'd2:  {stage, rail, pair, first} = {HB2, 1'b0, 3'd0, 1'b1};
        6'd3:  {stage, rail, pair, first} = {HB2, 1'b0, 3'd1, 1'b0};
        6'd4:  {stage, rail, pair, first} = {HB2, 1'b0, 3'd2, 1'b0};
        6'd7:  {stage, rail, pair, first} = {HB1, 1'b0, 3'd0, 1'b1};
        6'd8:  {stage, rail, pair, first} = {HB1, 1'b0, 3'd1, 1'b0};
        6'd9:  {stage, rail, pair, first} = {HB1, 1'b1, 3'd0, 1'b1};
        6'd10: {stage, rail, pair, first} = {HB1, 1'b1, 3'd1, 1'b0};
        6'd11: {stage, rail, pair, first} = {HB2, 1'b1, 3'd0, 1'b1};
        6'd12: {stage, rail, pair, first} = {HB2, 1'b1, 3'd1, 1'b0};
        6'd13: {stage, rail, pair, first} = {HB2, 1'b1, 3'd2, 1'b0};
        6'd14: {stage, rail, pair, first} = {HB3, 1'b0, 3'd0, 1'b1};
        6'd15: {stage, rail, pair, first} = {HB3, 1'b0, 3'd1, 1'b0};
        6'd16: {stage, rail, pair, first} = {HB3, 1'b0, 3'd2, 1'b0};
        6'd17: {stage, rail, pair, first} = {HB1, 1'b0, 3'd0, 1'b1};
        6'd18: {stage, rail, pair, first} = {HB1, 1'b0, 3'd1, 1'b0};
        6'd19: {stage, rail, pair, first} = {HB1, 1'b1, 3'd0, 1'b1};
        6'd20: {stage, rail, pair, first} = {HB1, 1'b1, 3'd1, 1'b0};
        6'd21: {stage, rail, pair, first} = {HB3, 1'b0, 3'd3, 1'b0};
        6'd22: {stage, rail, pair, first} = {HB2, 1'b0, 3'd0, 1'b1};
        6'd23: {stage, rail, pair, first} = {HB2, 1'b0, 3'd1, 1'b0};
        6'd24: {stage, rail, pair, first} = {HB2, 1'b0, 3'd2, 1'b0};
        6'd25: {stage, rail, pair, first} = {HB3, 1'b0, 3'd4, 1'b0};
        6'd26: {stage, rail, pair, first} = {HB3, 1'b1, 3'd0, 1'b1};
        6'd27: {stage, rail, pair, first} = {HB1, 1'b0, 3'd0, 1'b1};
        6'd28: {stage, rail, pair, first} = {HB1, 1'b0, 3'd1, 1'b0};
        6'd29: {stage, rail, pair, first} = {HB1, 1'b1, 3'd0, 1'b1};
        6'd30: {stage, rail, pair, first} = {HB1, 1'b1, 3'd1, 1'b0};
        6'd31: {stage, rail, pair, first} = {HB2, 1'b1, 3'd0, 1'b1};
        6'd32: {stage, rail, pair, first} = {HB2, 1'b1, 3'd1, 1'b0};
        6'd33: {stage, rail, pair, first} = {HB2, 1'b1, 3'd2, 1'b0};
        6'd34: {stage, rail, pair, first} = {HB3, 1'b1, 3'd1, 1'b0};
        6'd35: {stage, rail, pair, first} = {HB3, 1'b1, 3'd2, 1'b0};
        6'd36: {stage, rail, pair, first} = {HB3, 1'b1, 3'd3, 1'b0};
        6'd37: {stage, rail, pair, first} = {HB1, 1'b0, 3'd0, 1'b1};
        6'd38: {stage, rail, pair, first} = {HB1, 1'b0, 3'd1, 1'b0};
        6'd39: {stage, rail, pair, first} = {HB1, 1'b1, 3'd0, 1'b1};
        default: ;
    endcase
end

// -----------------------------------------------------------------------------
// Operand selection
// -----------------------------------------------------------------------------
// Pair p of a stage with K pairs adds odd taps K - 1 - p and K + p, and the
// centre is even tap K - 1.
reg [15:0] near;
reg [15:0] far;
reg [15:0] coefficient;

always @(*) begin
    near        = 16'd0;
    far         = 16'd0;
    coefficient = 16'd0;
    case ({stage, rail, pair})
        {HB1, 1'b0, 3'd0}: {near, far, coefficient} = {in_odd_line[1][15:0],  in_odd_line[2][15:0],  16'd37006};
        {HB1, 1'b0, 3'd1}: {near, far, coefficient} = {in_odd_line[0][15:0],  in_odd_line[3][15:0],  16'd4238};
        {HB1, 1'b1, 3'd0}: {near, far, coefficient} = {in_odd_line[1][31:16], in_odd_line[2][31:16], 16'd37006};
        {HB1, 1'b1, 3'd1}: {near, far, coefficient} = {in_odd_line[0][31:16], in_odd_line[3][31:16], 16'd4238};
        {HB2, 1'b0, 3'd0}: {near, far, coefficient} = {w1i_odd_line[2], w1i_odd_line[3], 16'd38762};
        {HB2, 1'b0, 3'd1}: {near, far, coefficient} = {w1i_odd_line[1], w1i_odd_line[4], 16'd6972};
        {HB2, 1'b0, 3'd2}: {near, far, coefficient} = {w1i_odd_line[0], w1i_odd_line[5], 16'd978};
        {HB2, 1'b1, 3'd0}: {near, far, coefficient} = {w1q_odd_line[2], w1q_odd_line[3], 16'd38762};
        {HB2, 1'b1, 3'd1}: {near, far, coefficient} = {w1q_odd_line[1], w1q_odd_line[4], 16'd6972};
        {HB2, 1'b1, 3'd2}: {near, far, coefficient} = {w1q_odd_line[0], w1q_odd_line[5], 16'd978};
        {HB3, 1'b0, 3'd0}: {near, far, coefficient} = {w2i_odd_line[4], w2i_odd_line[5], 16'd40507};
        {HB3, 1'b0, 3'd1}: {near, far, coefficient} = {w2i_odd_line[3], w2i_odd_line[6], 16'd10631};
        {HB3, 1'b0, 3'd2}: {near, far, coefficient} = {w2i_odd_line[2], w2i_odd_line[7], 16'd3845};
        {HB3, 1'b0, 3'd3}: {near, far, coefficient} = {w2i_odd_line[1], w2i_odd_line[8], 16'd1175};
        {HB3, 1'b0, 3'd4}: {near, far, coefficient} = {w2i_odd_line[0], w2i_odd_line[9], 16'd222};
        {HB3, 1'b1, 3'd0}: {near, far, coefficient} = {w2q_odd_line[4], w2q_odd_line[5], 16'd40507};
        {HB3, 1'b1, 3'd1}: {near, far, coefficient} = {w2q_odd_line[3], w2q_odd_line[6], 16'd10631};
        {HB3, 1'b1, 3'd2}: {near, far, coefficient} = {w2q_odd_line[2], w2q_odd_line[7], 16'd3845};
        {HB3, 1'b1, 3'd3}: {near, far, coefficient} = {w2q_odd_line[1], w2q_odd_line[8], 16'd1175};
        {HB3, 1'b1, 3'd4}: {near, far, coefficient} = {w2q_odd_line[0], w2q_odd_line[9], 16'd222};
        default: ;
    endcase
end

// -----------------------------------------------------------------------------
// Pre-add and tags
// -----------------------------------------------------------------------------
reg signed [16:0] pair_sum;
reg        [15:0] pair_coefficient;
reg        [1:0]  read_stage;
reg               read_rail;
reg               read_first;
reg               read_negate;

always @(posedge clk) begin
    pair_sum         <= $signed(near) + $signed(far);
    pair_coefficient <= coefficient;
    read_stage       <= stage;
    read_rail        <= rail;
    read_first       <= first;
    read_negate      <= pair[0];
end

// -----------------------------------------------------------------------------
// Multiplier and start value
// -----------------------------------------------------------------------------
// The start value is the centre tap times 2^16 plus the rounding constant of
// the stage, 2^16 for HB1 and HB2 and 2^20 for HB3.
reg [15:0] centre;

always @(*) begin
    case ({read_stage, read_rail})
        {HB1, 1'b0}: centre = in_even_line[1][15:0];
        {HB1, 1'b1}: centre = in_even_line[1][31:16];
        {HB2, 1'b0}: centre = w1i_even_line[2];
        {HB2, 1'b1}: centre = w1q_even_line[2];
        {HB3, 1'b0}: centre = w2i_even_line[4];
        {HB3, 1'b1}: centre = w2q_even_line[4];
        default:     centre = 16'd0;
    endcase
end

wire signed [16:0] rounding = (read_stage == HB3) ? 17'sd16 : 17'sd1;

reg signed [32:0] product;
reg signed [33:0] base;
reg        [1:0]  product_stage;
reg               product_first;
reg               product_negate;

always @(posedge clk) begin
    product        <= pair_sum * $signed({1'b0, pair_coefficient});
    base           <= $signed({$signed(centre) + rounding, 16'd0});
    product_stage  <= read_stage;
    product_first  <= read_first;
    product_negate <= read_negate;
end

// -----------------------------------------------------------------------------
// Accumulation
// -----------------------------------------------------------------------------
// HB1 and HB2 sums follow each other in one accumulator. HB3 products fill
// the gaps between them, so HB3 keeps its own.
wire signed [33:0] addend   = product_negate ? -product : product;
wire signed [33:0] start    = product_first ? base : (product_stage == HB3 ? sum_last : sum_main);
wire signed [33:0] next_sum = start + addend;

always @(posedge clk) begin
    if ((product_stage == HB1) | (product_stage == HB2))
        sum_main <= next_sum;
end

wire last_clk;

zconv_icg u_gate_sum_last (
    .clk  (clk),
    .en   (product_stage == HB3),
    .te   (scan_en),
    .gclk (last_clk)
);

always @(posedge last_clk) begin
    sum_last <= next_sum;
end

// -----------------------------------------------------------------------------
// Output
// -----------------------------------------------------------------------------
wire out_i_clk;
wire out_q_clk;

zconv_icg u_gate_out_i (
    .clk  (clk),
    .en   (out_i),
    .te   (scan_en),
    .gclk (out_i_clk)
);

zconv_icg u_gate_out_q (
    .clk  (clk),
    .en   (out_q),
    .te   (scan_en),
    .gclk (out_q_clk)
);

reg [11:0] sample_i;
reg [11:0] sample_q;

always @(posedge out_i_clk) begin
    sample_i <= narrow_last;
end

always @(posedge out_q_clk) begin
    sample_q <= narrow_last;
end

assign sample = {sample_q, sample_i};

// The first two outputs after reset fall before sample 0.
reg [1:0] warm;

always @(posedge clk) begin
    if (rst)
        warm <= 2'd0;
    else if (out_q & ~warm[1])
        warm <= warm + 2'd1;
end

always @(posedge clk) begin
    if (rst)
        done <= 1'b0;
    else
        done <= out_q & warm[1];
end

endmodule
