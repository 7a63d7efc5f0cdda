// ============================================================================
// zconv_synth_mix.v : synthesis remix, carrier sum and output beat
// ============================================================================

module zconv_synth_mix (
    input             gclk,
    input             rst,
    input             scan_en,
    input      [2:0]  beat,
    input             advance,
    input             present,
    input      [31:0] za0,
    input      [31:0] za1,
    input      [31:0] zb0,
    input      [31:0] zb1,
    input      [31:0] nco_a,
    input      [31:0] nco_b,
    input             en_a,
    input             en_b,
    output reg        out_strobe,
    output reg [63:0] out_data,
    output reg [3:0]  out_sat
);

    // ------------------------------------------------------------------------
    // Remix phase accumulators
    // ------------------------------------------------------------------------
    // Beat q is worked in ticks 5q+231 to 5q+239. The table is read with R[q]
    // in the first four, and R[q+1] is formed at the end of tick 5q+235, the
    // first tick whose frame sets the word.
    reg  [31:0] remix_a;
    reg  [31:0] remix_b;

    wire        remix_clk;

    zconv_icg u_gate_remix (
        .clk  (gclk),
        .en   (rst | advance),
        .te   (scan_en),
        .gclk (remix_clk)
    );

    always @(posedge remix_clk) begin
        if (rst) begin
            remix_a <= 32'd0;
            remix_b <= 32'd0;
        end else begin
            remix_a <= remix_a + nco_a;
            remix_b <= remix_b + nco_b;
        end
    end

    // ------------------------------------------------------------------------
    // Sine table, carrier A then carrier B
    // ------------------------------------------------------------------------
    // The table answers two ticks after the phase.
    wire        [11:0] lookup = ((beat == 3'd1) | (beat == 3'd2)) ? remix_a[31:20] : remix_b[31:20];
    wire signed [15:0] sine;
    wire signed [15:0] cosine;

    zconv_sine_rom u_sine (
        .clk    (gclk),
        .phase  (lookup),
        .sin_q  (sine),
        .cos_q  (cosine)
    );

    // ------------------------------------------------------------------------
    // Operand select
    // ------------------------------------------------------------------------
    reg [31:0] z;

    always @(*) begin
        case (beat)
            3'd3:    z = za0;
            3'd4:    z = za1;
            3'd0:    z = zb0;
            default: z = zb1;
        endcase
    end

    wire signed [15:0] zi = z[15:0];
    wire signed [15:0] zq = z[31:16];

    // ------------------------------------------------------------------------
    // Three products per complex multiply
    // ------------------------------------------------------------------------
    // zi C - zq S = C (zi + zq) - zq (C + S) and zi S + zq C = C (zi + zq)
    // + zi (S - C), so three multipliers serve four combinations a beat.
    reg signed [15:0] cos_q;
    reg signed [16:0] sum_q;
    reg signed [16:0] diff_q;
    reg signed [15:0] zi_q;
    reg signed [16:0] both_q;
    reg signed [15:0] zq_q;
    reg signed [32:0] common;
    reg signed [32:0] imag_part;
    reg signed [32:0] real_part;

    always @(posedge gclk) begin
        cos_q     <= cosine;
        sum_q     <= zi + zq;
        diff_q    <= sine - cosine;
        zi_q      <= zi;
        both_q    <= cosine + sine;
        zq_q      <= zq;
        common    <= cos_q * sum_q;
        imag_part <= diff_q * zi_q;
        real_part <= both_q * zq_q;
    end

    wire signed [33:0] re = common - real_part;
    wire signed [33:0] im = common + imag_part;

    // ------------------------------------------------------------------------
    // Carrier sum
    // ------------------------------------------------------------------------
    // Carrier A lands first and is gated when carrier B is added, in ticks
    // 5q+237 and 5q+238, so both enables come from the frame of tick 5q+235.
    reg  signed [33:0] sum0_re;
    reg  signed [33:0] sum0_im;
    reg  signed [33:0] sum1_re;
    reg  signed [33:0] sum1_im;
    wire signed [33:0] keep0_re = en_a ? sum0_re : 34'sd0;
    wire signed [33:0] keep0_im = en_a ? sum0_im : 34'sd0;
    wire signed [33:0] keep1_re = en_a ? sum1_re : 34'sd0;
    wire signed [33:0] keep1_im = en_a ? sum1_im : 34'sd0;
    wire signed [33:0] add_re   = en_b ? re : 34'sd0;
    wire signed [33:0] add_im   = en_b ? im : 34'sd0;

    wire               sum0_clk;
    wire               sum1_clk;

    zconv_icg u_gate_sum0 (
        .clk  (gclk),
        .en   ((beat == 3'd0) | (beat == 3'd2)),
        .te   (scan_en),
        .gclk (sum0_clk)
    );

    zconv_icg u_gate_sum1 (
        .clk  (gclk),
        .en   ((beat == 3'd1) | (beat == 3'd3)),
        .te   (scan_en),
        .gclk (sum1_clk)
    );

    always @(posedge sum0_clk) begin
        if (beat == 3'd0) begin
            sum0_re <= re;
            sum0_im <= im;
        end else begin
            sum0_re <= keep0_re + add_re;
            sum0_im <= keep0_im + add_im;
        end
    end

    always @(posedge sum1_clk) begin
        if (beat == 3'd1) begin
            sum1_re <= re;
            sum1_im <= im;
        end else begin
            sum1_re <= keep1_re + add_re;
            sum1_im <= keep1_im + add_im;
        end
    end

    // ------------------------------------------------------------------------
    // Narrowing by 15 bits and output register
    // ------------------------------------------------------------------------
    function [15:0] narrow15;
        input signed [33:0] value;
        reg   signed [33:0] rounded;
        begin
            rounded = (value + 34'sd16384) >>> 15;
            if (rounded > 34'sd32767)
                narrow15 = 16'h7fff;
            else if (rounded < -34'sd32768)
                narrow15 = 16'h8000;
            else
                narrow15 = rounded[15:0];
        end
    endfunction

    // A word saturates where its rounded value lies above 32767 or below
    // -32768. A value that rounds to exactly 32767 or -32768 does not.
    function saturates15;
        input signed [33:0] value;
        reg   signed [33:0] rounded;
        begin
            rounded     = (value + 34'sd16384) >>> 15;
            saturates15 = (rounded > 34'sd32767) | (rounded < -34'sd32768);
        end
    endfunction

    wire out_clk;

    zconv_icg u_gate_out (
        .clk  (gclk),
        .en   (present),
        .te   (scan_en),
        .gclk (out_clk)
    );

    always @(posedge gclk) begin
        out_strobe <= ~rst & present;
    end

    always @(posedge out_clk) begin
        out_data <= {narrow15(sum1_im), narrow15(sum1_re), narrow15(sum0_im), narrow15(sum0_re)};
        out_sat  <= {saturates15(sum1_im), saturates15(sum1_re), saturates15(sum0_im), saturates15(sum0_re)};
    end

endmodule
