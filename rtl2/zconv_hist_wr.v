// ============================================================================
// zconv_hist_wr.v : packs history words and writes the banks
// ============================================================================
module zconv_hist_wr (
    input          gclk,
    input          rst,
    input          scan_en,
    input          clear_active,
    input  [7:0]   clear_addr,
    input          a_strobe,
    input  [23:0]  a_s0,
    input  [23:0]  a_s1,
    input          b_strobe,
    input  [23:0]  b_s0,
    input  [23:0]  b_s1,
    output         a_we_even,
    output         a_we_odd,
    output [7:0]   a_addr,
    output [119:0] a_data,
    output         b_we_even,
    output         b_we_odd,
    output [7:0]   b_addr,
    output [119:0] b_data
);

// ----------------------------------------------------------------------------
// Frame position
// ----------------------------------------------------------------------------
reg [7:0] frame_pos;

always @(posedge gclk) begin
    if (rst) begin
        frame_pos <= 8'd0;
    end else if (frame_pos == 8'd159) begin
        frame_pos <= 8'd0;
    end else begin
        frame_pos <= frame_pos + 8'd1;
    end
end

wire a_free = frame_pos[7];
wire b_free = ~frame_pos[7] | frame_pos[4];

// ----------------------------------------------------------------------------
// Carrier A sample ring
// ----------------------------------------------------------------------------
// Four words of each antenna are kept. A word that completes while the banks
// are read waits up to 130 ticks for its write, and its slot is refilled 160
// ticks after it completes.
reg  [2:0]   a_sample;
reg  [7:0]   a_word;
reg  [7:0]   a_write_word;
reg          a_write_ant;
wire [479:0] a_ring0;
wire [479:0] a_ring1;

wire a_count_clk;

zconv_icg u_gate_a_count (
    .clk  (gclk),
    .en   (rst | a_strobe),
    .te   (scan_en),
    .gclk (a_count_clk)
);

always @(posedge a_count_clk) begin
    if (rst) begin
        a_sample <= 3'd0;
        a_word   <= 8'd0;
    end else begin
        if (a_sample == 3'd4) begin
            a_sample <= 3'd0;
            a_word   <= a_word + 8'd1;
        end else begin
            a_sample <= a_sample + 3'd1;
        end
    end
end

genvar slot;
generate
    for (slot = 0; slot < 20; slot = slot + 1) begin : g_a_ring
        localparam [1:0] RING_WORD  = slot / 5;
        localparam [2:0] WORD_PLACE = slot % 5;

        wire slot_clk;

        zconv_icg u_gate_slot (
            .clk  (gclk),
            .en   (a_strobe & (a_word[1:0] == RING_WORD) & (a_sample == WORD_PLACE)),
            .te   (scan_en),
            .gclk (slot_clk)
        );

        reg [23:0] ring0_sample;
        reg [23:0] ring1_sample;

        always @(posedge slot_clk) begin
            ring0_sample <= a_s0;
            ring1_sample <= a_s1;
        end

        assign a_ring0[24 * slot +: 24] = ring0_sample;
        assign a_ring1[24 * slot +: 24] = ring1_sample;
    end
endgenerate

// ----------------------------------------------------------------------------
// Carrier A writes
// ----------------------------------------------------------------------------
wire         a_write = a_free & (a_write_word != a_word);
wire [479:0] a_ring  = a_write_ant ? a_ring1 : a_ring0;
wire [119:0] a_next  = a_ring[120 * a_write_word[1:0] +: 120];

wire a_write_clk;

zconv_icg u_gate_a_write (
    .clk  (gclk),
    .en   (rst | a_write),
    .te   (scan_en),
    .gclk (a_write_clk)
);

always @(posedge a_write_clk) begin
    if (rst) begin
        a_write_word <= 8'd0;
        a_write_ant  <= 1'b0;
    end else begin
        a_write_ant <= ~a_write_ant;
        if (a_write_ant) begin
            a_write_word <= a_write_word + 8'd1;
        end
    end
end

// ----------------------------------------------------------------------------
// Carrier B word
// ----------------------------------------------------------------------------
// One word of each antenna is enough. A completed word waits at most 18
// ticks, and the next sample arrives 40 ticks later.
reg  [2:0]   b_sample;
reg  [7:0]   b_word;
reg  [7:0]   b_write_word;
reg          b_write_ant;
wire [119:0] b_ring0;
wire [119:0] b_ring1;

wire b_count_clk;

zconv_icg u_gate_b_count (
    .clk  (gclk),
    .en   (rst | b_strobe),
    .te   (scan_en),
    .gclk (b_count_clk)
);

always @(posedge b_count_clk) begin
    if (rst) begin
        b_sample <= 3'd0;
        b_word   <= 8'd0;
    end else begin
        if (b_sample == 3'd4) begin
            b_sample <= 3'd0;
            b_word   <= b_word + 8'd1;
        end else begin
            b_sample <= b_sample + 3'd1;
        end
    end
end

// Every slot is written at a constant offset, as for carrier A. A write at
// b_sample * 24 reads back from synthesis as a negative shift, which the
// simulator gets wrong.
generate
    for (slot = 0; slot < 5; slot = slot + 1) begin : g_b_ring
        wire slot_clk;

        zconv_icg u_gate_slot (
            .clk  (gclk),
            .en   (b_strobe & (b_sample == slot)),
            .te   (scan_en),
            .gclk (slot_clk)
        );

        reg [23:0] ring0_sample;
        reg [23:0] ring1_sample;

        always @(posedge slot_clk) begin
            ring0_sample <= b_s0;
            ring1_sample <= b_s1;
        end

        assign b_ring0[24 * slot +: 24] = ring0_sample;
        assign b_ring1[24 * slot +: 24] = ring1_sample;
    end
endgenerate

// ----------------------------------------------------------------------------
// Carrier B writes
// ----------------------------------------------------------------------------
wire b_write = b_free & (b_write_word != b_word);

wire b_write_clk;

zconv_icg u_gate_b_write (
    .clk  (gclk),
    .en   (rst | b_write),
    .te   (scan_en),
    .gclk (b_write_clk)
);

always @(posedge b_write_clk) begin
    if (rst) begin
        b_write_word <= 8'd0;
        b_write_ant  <= 1'b0;
    end else begin
        b_write_ant <= ~b_write_ant;
        if (b_write_ant) begin
            b_write_word <= b_write_word + 8'd1;
        end
    end
end

// ----------------------------------------------------------------------------
// Bank write ports and clear
// ----------------------------------------------------------------------------
assign a_we_even = clear_active | (a_write & ~a_write_word[0]);
assign a_we_odd  = clear_active | (a_write & a_write_word[0]);
assign a_addr    = clear_active ? clear_addr : {a_write_ant, a_write_word[7:1]};
assign a_data    = clear_active ? 120'd0 : a_next;

assign b_we_even = clear_active | (b_write & ~b_write_word[0]);
assign b_we_odd  = clear_active | (b_write & b_write_word[0]);
assign b_addr    = clear_active ? clear_addr : {b_write_ant, b_write_word[7:1]};
assign b_data    = clear_active ? 120'd0 : (b_write_ant ? b_ring1 : b_ring0);

endmodule
