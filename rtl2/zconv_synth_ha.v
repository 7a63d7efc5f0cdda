// ============================================================================
// zconv_synth_ha.v : carrier A halfband interpolator, one receive antenna
// ============================================================================

module zconv_synth_ha (
    input             gclk,
    input             rst,
    input             scan_en,
    input      [3:0]  phase,
    input      [1:0]  lane,
    input             load,
    input      [127:0] window,
    output     [31:0] z
);

    // ------------------------------------------------------------------------
    // Window ring
    // ------------------------------------------------------------------------
    // Nine windows rotate one place a tick. A window is loaded when its slot
    // passes the load point, so lane l of window u comes round to the tap of
    // lane l in tick 40u + 218 + 10l, as the new ring takes it.
    reg  [127:0] ahead [0:8];
    wire [31:0]  tap0 = ahead[8][31:0];
    wire [31:0]  tap1 = ahead[7][63:32];
    wire [31:0]  tap2 = ahead[6][95:64];
    wire [31:0]  tap3 = ahead[5][127:96];
    reg  [31:0]  incoming;
    integer      i;

    always @(*) begin
        case (lane)
            2'd0:    incoming = tap0;
            2'd1:    incoming = tap1;
            2'd2:    incoming = tap2;
            default: incoming = tap3;
        endcase
    end

    // Every ring of this unit is filled with zeros while rst is high, through
    // its one insertion point, so the reset must last at least 22 ticks.
    always @(posedge gclk) begin
        for (i = 0; i < 8; i = i + 1)
            ahead[i] <= ahead[i + 1];
        if (rst)
            ahead[8] <= 128'd0;
        else if (load)
            ahead[8] <= window;
        else
            ahead[8] <= ahead[0];
    end

    // ------------------------------------------------------------------------
    // Phase decode, one tick ahead
    // ------------------------------------------------------------------------
    reg last;
    reg even_beat;
    reg odd_beat;

    always @(posedge gclk) begin
        last      <= (phase == 4'd8);
        even_beat <= (phase == 4'd1);
        odd_beat  <= (phase == 4'd6);
    end

    // ------------------------------------------------------------------------
    // Folded delay line
    // ------------------------------------------------------------------------
    // In period p the new ring holds y[p-10..p] and the old ring y[p-19..p-11].
    // Both rotate one row a tick. Ten rotations of eleven and nine rows give
    // the shift of a period, so only the rows behind the insertion points
    // need a multiplexer.
    reg  [31:0] newer [0:10];
    reg  [31:0] older [0:8];
    reg  [31:0] old10;
    reg  [31:0] old11;
    wire        insert = last | rst;
    wire [31:0] fresh  = rst ? 32'd0 : incoming;
    wire        insert_clk;

    zconv_icg u_gate_insert (
        .clk  (gclk),
        .en   (insert),
        .te   (scan_en),
        .gclk (insert_clk)
    );

    always @(posedge insert_clk) begin
        old10 <= older[0];
        old11 <= old10;
    end

    always @(posedge gclk) begin
        newer[0] <= newer[10];
        newer[1] <= newer[0];
        newer[2] <= insert ? fresh : newer[1];
        for (i = 3; i < 11; i = i + 1)
            newer[i] <= newer[i - 1];
        older[0] <= older[8];
        older[1] <= insert ? newer[1] : older[0];
        for (i = 2; i < 9; i = i + 1)
            older[i] <= older[i - 1];
    end

    // ------------------------------------------------------------------------
    // Coefficient by phase
    // ------------------------------------------------------------------------
    reg signed [16:0] coef;

    always @(*) begin
        case (phase)
            4'd0:    coef = 17'sd238;
            4'd1:    coef = -17'sd493;
            4'd2:    coef = 17'sd918;
            4'd3:    coef = -17'sd1588;
            4'd4:    coef = 17'sd2622;
            4'd5:    coef = -17'sd4246;
            4'd6:    coef = 17'sd7033;
            4'd7:    coef = -17'sd13083;
            4'd8:    coef = 17'sd41435;
            default: coef = -17'sd96;
        endcase
    end

    // ------------------------------------------------------------------------
    // Multiply-accumulate, I and Q rails
    // ------------------------------------------------------------------------
    wire half_clk;

    zconv_icg u_gate_half (
        .clk  (gclk),
        .en   (even_beat | odd_beat),
        .te   (scan_en),
        .gclk (half_clk)
    );

    genvar rail;

    generate
        for (rail = 0; rail < 2; rail = rail + 1) begin : g_rail
            wire signed [15:0] new_tap  = newer[0][16 * rail + 15 -: 16];
            wire signed [15:0] old_tap  = older[0][16 * rail + 15 -: 16];
            wire signed [15:0] new_a10  = newer[10][16 * rail + 15 -: 16];
            wire signed [15:0] old_a10  = old10[16 * rail + 15 -: 16];
            wire signed [15:0] new_a11  = newer[2][16 * rail + 15 -: 16];
            wire signed [15:0] old_a11  = old11[16 * rail + 15 -: 16];
            wire signed [15:0] odd_tap  = older[8][16 * rail + 15 -: 16];
            wire signed [16:0] pair_a11 = new_a11 + old_a11;
            wire signed [16:0] pair     = last ? (new_a10 + old_a10) : (new_tap + old_tap);
            reg  signed [16:0] pair_q;
            reg  signed [16:0] coef_q;
            reg  signed [16:0] a11_q;
            reg  signed [33:0] product;
            reg  signed [21:0] a11_term;
            reg  signed [33:0] acc;
            wire signed [33:0] rounded;
            wire signed [15:0] narrow;
            reg         [15:0] z_half;

            // Stages
            always @(posedge gclk) begin
                pair_q   <= pair;
                coef_q   <= coef;
                a11_q    <= pair_a11;
                product  <= pair_q * coef_q;
                a11_term <= {a11_q, 5'd0} - {{3{a11_q[16]}}, a11_q, 2'd0};
                if (rst | even_beat)
                    acc <= {{12{a11_term[21]}}, a11_term} + product;
                else
                    acc <= acc + product;
            end

            // Narrowing by 16 bits
            assign rounded = (acc + 34'sd32768) >>> 16;
            assign narrow  = (rounded > 34'sd32767) ? 16'sh7fff :
                             (rounded < -34'sd32768) ? 16'sh8000 : rounded[15:0];

            // Even beats from the sum, odd beats from the centre tap
            always @(posedge half_clk) begin
                if (even_beat)
                    z_half <= narrow;
                else
                    z_half <= odd_tap;
            end
        end
    endgenerate

    assign z = {g_rail[1].z_half, g_rail[0].z_half};

endmodule
