// =============================================================================
// zconv_chan_ha.v : carrier A halfband decimator, one antenna
// =============================================================================

module zconv_chan_ha #(
    parameter [3:0] START = 4'd0
) (
    input             clk,
    input             rst,
    input             scan_en,
    input      [31:0] mixed,
    output reg [23:0] sample,
    output reg        done
);

// -----------------------------------------------------------------------------
// Slot counter
// -----------------------------------------------------------------------------
// Slot 4 carries mixed sample 2m and slot 9 carries 2m + 1. The sum of output
// m runs through slots 0 to 9 after slot 9, and the sample is loaded in the
// following slot 2.
reg [3:0] slot;

always @(posedge clk) begin
    if (rst)
        slot <= START;
    else if (slot == 4'd9)
        slot <= 4'd0;
    else
        slot <= slot + 4'd1;
end

wire last_slot  = (slot == 4'd9);
wire even_slot  = (slot == 4'd4);
wire first_slot = (slot == 4'd0);
wire load_slot  = (slot == 4'd2);

// -----------------------------------------------------------------------------
// Sample rings
// -----------------------------------------------------------------------------
// The rings rotate by one position every tick and take a new sample every
// ten ticks. A word in an eleven-entry ring moves back by one position a
// period and a word in the nine-entry ring moves forward by one, so reads at
// fixed positions pair the odd samples of ages a and 21 - a without a read
// multiplexer.
//
// Every step around a ring inverts its word, so each flop feeds the next from
// its inverted output and needs no inverter. All odd words are therefore
// inverted in odd slots and all even words in even slots.
//
// The rings hold no reset. For twelve ticks after rst they take zeros of the
// right polarity in place of the words that come round, which clears every
// position before the first sample comes back.
reg [3:0] fresh;

always @(posedge clk) begin
    if (rst)
        fresh <= 4'd0;
    else if (fresh != 4'd12)
        fresh <= fresh + 4'd1;
end

wire clear = rst | (fresh != 4'd12);

wire [31:0] odd_zero  = {32{~slot[0]}};
wire [31:0] even_zero = {32{slot[0]}};

reg [31:0] odd_new [0:10];
reg [31:0] odd_old [0:8];
reg [31:0] odd_age20;
reg [31:0] odd_age21;
reg [31:0] even_ring [0:10];

integer i;

always @(posedge clk) begin
    for (i = 1; i <= 10; i = i + 1)
        odd_new[i] <= ~odd_new[i - 1];
    for (i = 1; i <= 8; i = i + 1)
        odd_old[i] <= ~odd_old[i - 1];
    for (i = 1; i <= 10; i = i + 1)
        even_ring[i] <= ~even_ring[i - 1];
end

always @(posedge clk) begin
    if (last_slot)
        odd_new[0] <= mixed;
    else if (clear)
        odd_new[0] <= odd_zero;
    else
        odd_new[0] <= ~odd_new[10];
end

always @(posedge clk) begin
    if (clear)
        odd_old[0] <= odd_zero;
    else if (last_slot)
        odd_old[0] <= ~odd_new[10];
    else
        odd_old[0] <= ~odd_old[8];
end

always @(posedge clk) begin
    if (even_slot)
        even_ring[0] <= mixed;
    else if (clear)
        even_ring[0] <= even_zero;
    else
        even_ring[0] <= ~even_ring[10];
end

wire age_clk;

zconv_icg u_gate_age (
    .clk  (clk),
    .en   (clear | last_slot),
    .te   (scan_en),
    .gclk (age_clk)
);

always @(posedge age_clk) begin
    if (clear) begin
        odd_age20 <= 32'd0;
        odd_age21 <= 32'd0;
    end else begin
        odd_age20 <= ~odd_old[8];
        odd_age21 <= odd_age20;
    end
end

// -----------------------------------------------------------------------------
// Coefficients a10 down to a1, magnitudes
// -----------------------------------------------------------------------------
reg [15:0] coefficient;

always @(posedge clk) begin
    case (slot)
        4'd0:    coefficient <= 16'd96;
        4'd1:    coefficient <= 16'd238;
        4'd2:    coefficient <= 16'd493;
        4'd3:    coefficient <= 16'd918;
        4'd4:    coefficient <= 16'd1588;
        4'd5:    coefficient <= 16'd2622;
        4'd6:    coefficient <= 16'd4246;
        4'd7:    coefficient <= 16'd7033;
        4'd8:    coefficient <= 16'd13083;
        default: coefficient <= 16'd41435;
    endcase
end

// -----------------------------------------------------------------------------
// Pre-adds
// -----------------------------------------------------------------------------
wire [31:0] newest  = odd_new[10] ^ {32{slot[0]}};
wire [31:0] partner = first_slot ? odd_age20 : odd_old[0] ^ {32{slot[0]}};

reg signed [16:0] pair_i;
reg signed [16:0] pair_q;
reg signed [16:0] outer_i;
reg signed [16:0] outer_q;

always @(posedge clk) begin
    pair_i  <= $signed(newest[15:0]) + $signed(partner[15:0]);
    pair_q  <= $signed(newest[31:16]) + $signed(partner[31:16]);
    outer_i <= $signed(odd_new[0][15:0]) + $signed(odd_age21[15:0]);
    outer_q <= $signed(odd_new[0][31:16]) + $signed(odd_age21[31:16]);
end

// -----------------------------------------------------------------------------
// Start value: centre tap, a11 = 28 and the rounding constant
// -----------------------------------------------------------------------------
wire signed [16:0] centre_i = $signed(even_ring[7][15:0]) + 17'sd16;
wire signed [16:0] centre_q = $signed(even_ring[7][31:16]) + 17'sd16;

reg signed [33:0] base_i;
reg signed [33:0] base_q;

always @(posedge clk) begin
    base_i <= $signed({centre_i, 16'd0}) + ($signed(outer_i) <<< 5) - ($signed(outer_i) <<< 2);
    base_q <= $signed({centre_q, 16'd0}) + ($signed(outer_q) <<< 5) - ($signed(outer_q) <<< 2);
end

// -----------------------------------------------------------------------------
// Multipliers
// -----------------------------------------------------------------------------
reg signed [32:0] product_i;
reg signed [32:0] product_q;

always @(posedge clk) begin
    product_i <= pair_i * $signed({1'b0, coefficient});
    product_q <= pair_q * $signed({1'b0, coefficient});
end

// -----------------------------------------------------------------------------
// Accumulators
// -----------------------------------------------------------------------------
// The product in the accumulator stage comes from the read two slots back,
// and its coefficient is negative exactly when the slot is even.
reg signed [33:0] sum_i;
reg signed [33:0] sum_q;

wire signed [33:0] start_i = load_slot ? base_i : sum_i;
wire signed [33:0] start_q = load_slot ? base_q : sum_q;

always @(posedge clk) begin
    if (slot[0]) begin
        sum_i <= start_i + product_i;
        sum_q <= start_q + product_q;
    end else begin
        sum_i <= start_i - product_i;
        sum_q <= start_q - product_q;
    end
end

// -----------------------------------------------------------------------------
// Narrowing by 21 bits to 12 bits
// -----------------------------------------------------------------------------
wire sat_i = (sum_i[33] != sum_i[32]);
wire sat_q = (sum_q[33] != sum_q[32]);

wire [11:0] narrow_i = sat_i ? {sum_i[33], {11{~sum_i[33]}}} : sum_i[32:21];
wire [11:0] narrow_q = sat_q ? {sum_q[33], {11{~sum_q[33]}}} : sum_q[32:21];

wire sample_clk;

zconv_icg u_gate_sample (
    .clk  (clk),
    .en   (load_slot),
    .te   (scan_en),
    .gclk (sample_clk)
);

always @(posedge sample_clk) begin
    sample <= {narrow_q, narrow_i};
end

// The first two loads after reset fall before sample 0.
reg [1:0] warm;

always @(posedge clk) begin
    if (rst)
        warm <= 2'd0;
    else if (load_slot & ~warm[1])
        warm <= warm + 2'd1;
end

always @(posedge clk) begin
    if (rst)
        done <= 1'b0;
    else
        done <= load_slot & warm[1];
end

endmodule
