// ============================================================================
// zconv_taps.v : tap store of one carrier, two sets
// ============================================================================
module zconv_taps #(
    parameter FIRST_CACHE = 0
) (
    input             clk,
    input             rst,
    input             scan_en,
    input             hold,
    input             clear_active,
    input      [5:0]  clear_addr,
    input             link_write,
    input      [4:0]  link_entry,
    input      [34:0] link_word,
    input             swap,
    input             swap_pending,
    input             read,
    input      [4:0]  read_entry,
    input             cache_first,
    input             cache_second,
    output     [34:0] tap_word,
    output reg        active_set
);

// ----------------------------------------------------------------------------
// Active set
// ----------------------------------------------------------------------------
always @(posedge clk) begin
    if (rst) begin
        active_set <= 1'b0;
    end else if (swap) begin
        active_set <= ~active_set;
    end
end

// ----------------------------------------------------------------------------
// Register file
// ----------------------------------------------------------------------------
wire        read_clk;
wire        write_clk;
wire        write = clear_active | link_write;
wire [63:0] read_data;

zconv_icg u_icg (
    .clk  (clk),
    .en   (~hold & read),
    .te   (scan_en),
    .gclk (read_clk)
);

// Link writes go to the shadow set and are never held.
zconv_icg u_gate_write (
    .clk  (clk),
    .en   (write),
    .te   (scan_en),
    .gclk (write_clk)
);

fakeregfile_64x64 u_regfile (
    .wclk      (write_clk),
    .wen_in    (write),
    .waddr_in  (clear_active ? clear_addr : {~active_set, link_entry}),
    .wdata_in  (clear_active ? 64'd0 : {29'd0, link_word}),
    .wmask_in  ({64{1'b1}}),
    .rclk      (read_clk),
    .ren_in    (read),
    .raddr_in  ({active_set, read_entry}),
    .rdata_out (read_data)
);

// ----------------------------------------------------------------------------
// First two entries of both sets
// ----------------------------------------------------------------------------
// The entries of ticks 0 and 1 are read in ticks 158 and 159, before the
// swap. Copies of them in flops, written with the register file, let the
// swap decided in tick 159 still choose the set.
generate
    if (FIRST_CACHE) begin : g_cache
        reg [34:0] copy_set0_entry0;
        reg [34:0] copy_set0_entry1;
        reg [34:0] copy_set1_entry0;
        reg [34:0] copy_set1_entry1;

        wire copy_write = link_write & (link_entry[4:1] == 4'd0);
        wire next_set   = active_set ^ swap_pending;

        wire load_set0_entry0 = rst | (copy_write & active_set & ~link_entry[0]);
        wire load_set0_entry1 = rst | (copy_write & active_set & link_entry[0]);
        wire load_set1_entry0 = rst | (copy_write & ~active_set & ~link_entry[0]);
        wire load_set1_entry1 = rst | (copy_write & ~active_set & link_entry[0]);

        wire clk_set0_entry0;
        wire clk_set0_entry1;
        wire clk_set1_entry0;
        wire clk_set1_entry1;

        zconv_icg u_gate_set0_entry0 (
            .clk  (clk),
            .en   (load_set0_entry0),
            .te   (scan_en),
            .gclk (clk_set0_entry0)
        );

        zconv_icg u_gate_set0_entry1 (
            .clk  (clk),
            .en   (load_set0_entry1),
            .te   (scan_en),
            .gclk (clk_set0_entry1)
        );

        zconv_icg u_gate_set1_entry0 (
            .clk  (clk),
            .en   (load_set1_entry0),
            .te   (scan_en),
            .gclk (clk_set1_entry0)
        );

        zconv_icg u_gate_set1_entry1 (
            .clk  (clk),
            .en   (load_set1_entry1),
            .te   (scan_en),
            .gclk (clk_set1_entry1)
        );

        wire [34:0] copy_word = rst ? 35'd0 : link_word;

        always @(posedge clk_set0_entry0) begin
            copy_set0_entry0 <= copy_word;
        end

        always @(posedge clk_set0_entry1) begin
            copy_set0_entry1 <= copy_word;
        end

        always @(posedge clk_set1_entry0) begin
            copy_set1_entry0 <= copy_word;
        end

        always @(posedge clk_set1_entry1) begin
            copy_set1_entry1 <= copy_word;
        end

        wire [34:0] first_word  = next_set ? copy_set1_entry0 : copy_set0_entry0;
        wire [34:0] second_word = active_set ? copy_set1_entry1 : copy_set0_entry1;

        assign tap_word = cache_first ? first_word : (cache_second ? second_word : read_data[34:0]);
    end else begin : g_direct
        assign tap_word = read_data[34:0];
    end
endgenerate

endmodule
