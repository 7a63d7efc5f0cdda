// ============================================================================
// zconv_synth_hb.v : carrier B three-stage interpolator, one receive antenna
// ============================================================================

module zconv_synth_hb (
    input          gclk,
    input          rst,
    input          scan_en,
    input  [5:0]   slot,
    input  [3:0]   cycle,
    input          load,
    input  [1:0]   base,
    input  [127:0] window,
    output [31:0]  z
);

    // ------------------------------------------------------------------------
    // Sample stores
    // ------------------------------------------------------------------------
    // The stores hold y[n] at n mod 16, the even HB3 outputs v[2M] at M mod 4
    // and the even HB2 outputs w[2s] at s mod 4. Odd outputs of a stage are
    // taps of the stage before.
    reg [31:0] ystore [0:15];
    reg [31:0] vstore [0:3];
    reg [31:0] wstore [0:3];
    integer    i;

    // ------------------------------------------------------------------------
    // Slot table
    // ------------------------------------------------------------------------
    localparam [1:0] KY = 2'd0;
    localparam [1:0] KV = 2'd1;
    localparam [1:0] KW = 2'd2;

    localparam [2:0] DN  = 3'd0;
    localparam [2:0] DV  = 3'd1;
    localparam [2:0] DW0 = 3'd2;
    localparam [2:0] DW1 = 3'd3;
    localparam [2:0] DZ  = 3'd4;

    localparam [3:0] C31 = 4'd0;
    localparam [3:0] C32 = 4'd1;
    localparam [3:0] C33 = 4'd2;
    localparam [3:0] C34 = 4'd3;
    localparam [3:0] C35 = 4'd4;
    localparam [3:0] C21 = 4'd5;
    localparam [3:0] C22 = 4'd6;
    localparam [3:0] C23 = 4'd7;
    localparam [3:0] C11 = 4'd8;
    localparam [3:0] C12 = 4'd9;

    // rail, first operand, second operand, coefficient, first product, target
    reg [20:0] entry;

    always @(*) begin
        case (slot)
            6'd0:    entry = {1'b0, KY, 4'd7, KW, 4'd4, C12, 1'b0, DZ};
            6'd1:    entry = {1'b1, KW, 4'd3, KV, 4'd3, C11, 1'b1, DN};
            6'd2:    entry = {1'b1, KY, 4'd7, KW, 4'd4, C12, 1'b0, DZ};
            6'd3:    entry = {1'b0, KY, 4'd4, KY, 4'd5, C31, 1'b1, DN};
            6'd4:    entry = {1'b0, KY, 4'd3, KY, 4'd6, C32, 1'b0, DN};
            6'd5:    entry = {1'b0, KY, 4'd2, KY, 4'd7, C33, 1'b0, DN};
            6'd6:    entry = {1'b0, KY, 4'd1, KY, 4'd8, C34, 1'b0, DN};
            6'd7:    entry = {1'b0, KY, 4'd0, KY, 4'd9, C35, 1'b0, DV};
            6'd9:    entry = {1'b0, KY, 4'd7, KW, 4'd3, C11, 1'b1, DN};
            6'd10:   entry = {1'b0, KW, 4'd2, KV, 4'd3, C12, 1'b0, DZ};
            6'd11:   entry = {1'b1, KY, 4'd7, KW, 4'd3, C11, 1'b1, DN};
            6'd12:   entry = {1'b1, KW, 4'd2, KV, 4'd3, C12, 1'b0, DZ};
            6'd13:   entry = {1'b1, KY, 4'd4, KY, 4'd5, C31, 1'b1, DN};
            6'd14:   entry = {1'b1, KY, 4'd3, KY, 4'd6, C32, 1'b0, DN};
            6'd15:   entry = {1'b1, KY, 4'd2, KY, 4'd7, C33, 1'b0, DN};
            6'd16:   entry = {1'b1, KY, 4'd1, KY, 4'd8, C34, 1'b0, DN};
            6'd17:   entry = {1'b1, KY, 4'd0, KY, 4'd9, C35, 1'b0, DV};
            6'd19:   entry = {1'b0, KW, 4'd2, KY, 4'd7, C11, 1'b1, DN};
            6'd20:   entry = {1'b0, KV, 4'd2, KW, 4'd3, C12, 1'b0, DZ};
            6'd21:   entry = {1'b1, KW, 4'd2, KY, 4'd7, C11, 1'b1, DN};
            6'd22:   entry = {1'b1, KV, 4'd2, KW, 4'd3, C12, 1'b0, DZ};
            6'd23:   entry = {1'b0, KV, 4'd1, KY, 4'd6, C21, 1'b1, DN};
            6'd24:   entry = {1'b0, KY, 4'd5, KV, 4'd2, C22, 1'b0, DN};
            6'd25:   entry = {1'b0, KV, 4'd0, KY, 4'd7, C23, 1'b0, DW0};
            6'd26:   entry = {1'b1, KV, 4'd1, KY, 4'd6, C21, 1'b1, DN};
            6'd27:   entry = {1'b1, KY, 4'd5, KV, 4'd2, C22, 1'b0, DN};
            6'd28:   entry = {1'b1, KV, 4'd0, KY, 4'd7, C23, 1'b0, DW0};
            6'd29:   entry = {1'b0, KV, 4'd2, KW, 4'd2, C11, 1'b1, DN};
            6'd30:   entry = {1'b0, KW, 4'd1, KY, 4'd7, C12, 1'b0, DZ};
            6'd31:   entry = {1'b1, KV, 4'd2, KW, 4'd2, C11, 1'b1, DN};
            6'd32:   entry = {1'b1, KW, 4'd1, KY, 4'd7, C12, 1'b0, DZ};
            6'd33:   entry = {1'b0, KY, 4'd5, KV, 4'd1, C21, 1'b1, DN};
            6'd34:   entry = {1'b0, KV, 4'd0, KY, 4'd6, C22, 1'b0, DN};
            6'd35:   entry = {1'b0, KY, 4'd4, KV, 4'd2, C23, 1'b0, DW1};
            6'd36:   entry = {1'b1, KY, 4'd5, KV, 4'd1, C21, 1'b1, DN};
            6'd37:   entry = {1'b1, KV, 4'd0, KY, 4'd6, C22, 1'b0, DN};
            6'd38:   entry = {1'b1, KY, 4'd4, KV, 4'd2, C23, 1'b0, DW1};
            6'd39:   entry = {1'b0, KW, 4'd1, KV, 4'd2, C11, 1'b1, DN};
            default: entry = {1'b0, KY, 4'd0, KY, 4'd0, C31, 1'b1, DN};
        endcase
    end

    // ------------------------------------------------------------------------
    // Decoded slot
    // ------------------------------------------------------------------------
    // The table, the store indices and the operands are registered, so a
    // product of slot s of cycle M is summed in tick 40M + 181 + s. HB1 sums
    // reach the output register in ticks 5q+232 and 5q+234 of their beats.
    wire [1:0] twice = {cycle[0], 1'b0};
    reg        rail;
    reg  [1:0] first_kind;
    reg  [1:0] second_kind;
    reg  [3:0] code;
    reg        first;
    reg  [2:0] target;
    reg  [3:0] ya;
    reg  [3:0] yb;
    reg  [1:0] va;
    reg  [1:0] vb;
    reg  [1:0] wa;
    reg  [1:0] wb;
    reg  [1:0] index_now;
    reg        odd_load;
    reg  [1:0] odd_kind;
    reg  [3:0] odd_index;

    always @(posedge gclk) begin
        rail        <= entry[20];
        first_kind  <= entry[19:18];
        second_kind <= entry[13:12];
        code        <= entry[7:4];
        first       <= entry[3];
        target      <= entry[2:0];
        ya          <= cycle - entry[17:14];
        yb          <= cycle - entry[11:8];
        va          <= cycle[1:0] - entry[15:14];
        vb          <= cycle[1:0] - entry[9:8];
        wa          <= twice - entry[15:14];
        wb          <= twice - entry[9:8];
        case (entry[2:0])
            DV:      index_now <= cycle[1:0];
            DW1:     index_now <= twice + 2'd1;
            default: index_now <= twice;
        endcase
        odd_load <= (slot == 6'd1) | (slot == 6'd11) | (slot == 6'd21) | (slot == 6'd31);
        case (slot)
            6'd1: begin
                odd_kind  <= KV;
                odd_index <= {2'd0, cycle[1:0] - 2'd3};
            end
            6'd11: begin
                odd_kind  <= KW;
                odd_index <= {2'd0, twice - 2'd3};
            end
            6'd21: begin
                odd_kind  <= KY;
                odd_index <= cycle - 4'd7;
            end
            default: begin
                odd_kind  <= KW;
                odd_index <= {2'd0, twice - 2'd2};
            end
        endcase
    end

    // ------------------------------------------------------------------------
    // Operand fetch
    // ------------------------------------------------------------------------
    wire [31:0] first_word  = (first_kind == KY) ? ystore[ya] :
                              (first_kind == KV) ? vstore[va] : wstore[wa];
    wire [31:0] second_word = (second_kind == KY) ? ystore[yb] :
                              (second_kind == KV) ? vstore[vb] : wstore[wb];
    wire signed [15:0] first_half  = rail ? first_word[31:16] : first_word[15:0];
    wire signed [15:0] second_half = rail ? second_word[31:16] : second_word[15:0];

    reg signed [16:0] coef;

    always @(*) begin
        case (code)
            C31:     coef = 17'sd40507;
            C32:     coef = -17'sd10631;
            C33:     coef = 17'sd3845;
            C34:     coef = -17'sd1175;
            C35:     coef = 17'sd222;
            C21:     coef = 17'sd38762;
            C22:     coef = -17'sd6972;
            C23:     coef = 17'sd978;
            C11:     coef = 17'sd37006;
            default: coef = -17'sd4238;
        endcase
    end

    // ------------------------------------------------------------------------
    // Multiply-accumulate
    // ------------------------------------------------------------------------
    reg signed [15:0] first_q;
    reg signed [15:0] second_q;
    reg signed [16:0] coef_op;
    reg        [4:0]  ctl_op;
    reg        [1:0]  index_op;
    reg signed [16:0] pair_q;
    reg signed [16:0] coef_q;
    reg signed [33:0] product;
    reg signed [33:0] acc;
    reg        [4:0]  ctl_mi;
    reg        [4:0]  ctl_mp;
    reg        [3:0]  ctl_acc;
    reg        [1:0]  index_mi;
    reg        [1:0]  index_mp;
    reg        [1:0]  index_acc;

    always @(posedge gclk) begin
        first_q   <= first_half;
        second_q  <= second_half;
        coef_op   <= coef;
        ctl_op    <= {rail, first, target};
        index_op  <= index_now;
        pair_q    <= first_q + second_q;
        coef_q    <= coef_op;
        ctl_mi    <= ctl_op;
        index_mi  <= index_op;
        product   <= pair_q * coef_q;
        ctl_mp    <= ctl_mi;
        index_mp  <= index_mi;
        ctl_acc   <= {ctl_mp[4], ctl_mp[2:0]};
        index_acc <= index_mp;
        if (rst | ctl_mp[3])
            acc <= product;
        else
            acc <= acc + product;
    end

    // Narrowing by 16 bits
    wire signed [33:0] rounded = (acc + 34'sd32768) >>> 16;
    wire signed [15:0] narrow  = (rounded > 34'sd32767) ? 16'sh7fff :
                                 (rounded < -34'sd32768) ? 16'sh8000 : rounded[15:0];
    wire               done_rail = ctl_acc[3];
    wire        [2:0]  done      = ctl_acc[2:0];

    // ------------------------------------------------------------------------
    // Store writes
    // ------------------------------------------------------------------------
    // Zeros are written through the normal write ports while rst is high.
    wire [127:0] fill   = rst ? 128'd0 : window;
    wire [15:0]  result = rst ? 16'd0 : narrow;
    wire         to_v   = rst | (done == DV);
    wire         to_w   = rst | (done == DW0) | (done == DW1);
    wire         ystore_clk;
    wire         vstore_clk;
    wire         wstore_clk;

    zconv_icg u_gate_ystore (
        .clk  (gclk),
        .en   (rst | load),
        .te   (scan_en),
        .gclk (ystore_clk)
    );

    zconv_icg u_gate_vstore (
        .clk  (gclk),
        .en   (to_v),
        .te   (scan_en),
        .gclk (vstore_clk)
    );

    zconv_icg u_gate_wstore (
        .clk  (gclk),
        .en   (to_w),
        .te   (scan_en),
        .gclk (wstore_clk)
    );

    always @(posedge ystore_clk) begin
        for (i = 0; i < 16; i = i + 1) begin
            if (rst | (base == i[3:2]))
                ystore[i] <= fill[32 * (i % 4) +: 32];
        end
    end

    always @(posedge vstore_clk) begin
        for (i = 0; i < 4; i = i + 1) begin
            if ((rst | (index_acc == i[1:0])) & (rst | done_rail))
                vstore[i][31:16] <= result;
            if ((rst | (index_acc == i[1:0])) & (rst | ~done_rail))
                vstore[i][15:0] <= result;
        end
    end

    always @(posedge wstore_clk) begin
        for (i = 0; i < 4; i = i + 1) begin
            if ((rst | (index_acc == i[1:0])) & (rst | done_rail))
                wstore[i][31:16] <= result;
            if ((rst | (index_acc == i[1:0])) & (rst | ~done_rail))
                wstore[i][15:0] <= result;
        end
    end

    // ------------------------------------------------------------------------
    // Output beat
    // ------------------------------------------------------------------------
    // Even beats come from the HB1 sums. Odd beats are loaded whole after
    // slots 1, 11, 21 and 31 from w[p-1], whichever store now holds it.
    reg [15:0] z_i;
    reg [15:0] z_q;
    wire [31:0] odd_word = (odd_kind == KY) ? ystore[odd_index] :
                           (odd_kind == KV) ? vstore[odd_index[1:0]] : wstore[odd_index[1:0]];

    wire z_clk;

    zconv_icg u_gate_z (
        .clk  (gclk),
        .en   ((done == DZ) | odd_load),
        .te   (scan_en),
        .gclk (z_clk)
    );

    always @(posedge z_clk) begin
        if ((done == DZ) & ~done_rail)
            z_i <= narrow;
        else if (odd_load)
            z_i <= odd_word[15:0];
        if ((done == DZ) & done_rail)
            z_q <= narrow;
        else if (odd_load)
            z_q <= odd_word[31:16];
    end

    assign z = {z_q, z_i};

endmodule
