// ============================================================================
// zconv.v : 2x2 MIMO channel convolver top level
// ============================================================================

module zconv (
    input  wire        clk,
    input  wire        cfg_clk,
    input  wire        rst_n,
    input  wire        cfg_rst_n,
    input  wire        sin_valid,
    input  wire [63:0] sin_data,
    output wire        sin_ready,
    output wire        sout_valid,
    output wire [63:0] sout_data,
    input  wire        sout_ready,
    input  wire        tap_valid,
    input  wire [47:0] tap_data,
    output wire        tap_ready,
    input  wire        reg_req,
    input  wire        reg_we,
    input  wire [7:0]  reg_addr,
    input  wire [31:0] reg_wdata,
    output wire        reg_ack,
    output wire [31:0] reg_rdata,
    input  wire        scan_en,
    input  wire [23:0] scan_in,
    output wire [23:0] scan_out
);

    localparam LANES = 4;

    // ------------------------------------------------------------------------
    // Reset, hold and region clocks
    // ------------------------------------------------------------------------
    wire       core_rst;
    wire       clear_active;
    wire [7:0] clear_addr;
    wire       run_next;
    wire [7:0] dp_rst;
    wire [7:0] hold;
    wire       in_slot;
    wire       configured;
    wire       in_full;
    wire       in_miss;
    wire       out_clip;

    zconv_rstctl u_rstctl (
        .clk          (clk),
        .rst_n        (rst_n),
        .configured   (configured),
        .core_rst     (core_rst),
        .clear_active (clear_active),
        .clear_addr   (clear_addr),
        .run_next     (run_next),
        .dp_rst       (dp_rst)
    );

    zconv_hold u_hold (
        .clk        (clk),
        .rst        (dp_rst[7]),
        .run_next   (run_next),
        .sin_valid  (sin_valid),
        .sin_ready  (sin_ready),
        .in_full    (in_full),
        .sout_ready (sout_ready),
        .hold       (hold),
        .in_slot    (in_slot),
        .in_miss    (in_miss)
    );

    wire gclk_in;
    wire gclk_chb;
    wire gclk_hist;
    wire gclk_rot;
    wire gclk_seq;
    wire gclk_mac;
    wire gclk_syn;

    zconv_icg u_icg_in (
        .clk  (clk),
        .en   (~hold[0]),
        .te   (scan_en),
        .gclk (gclk_in)
    );

    zconv_icg u_icg_chb (
        .clk  (clk),
        .en   (~hold[1]),
        .te   (scan_en),
        .gclk (gclk_chb)
    );

    zconv_icg u_icg_hist (
        .clk  (clk),
        .en   (~hold[2]),
        .te   (scan_en),
        .gclk (gclk_hist)
    );

    zconv_icg u_icg_rot (
        .clk  (clk),
        .en   (~hold[3]),
        .te   (scan_en),
        .gclk (gclk_rot)
    );

    zconv_icg u_icg_seq (
        .clk  (clk),
        .en   (~hold[4]),
        .te   (scan_en),
        .gclk (gclk_seq)
    );

    zconv_icg u_icg_mac (
        .clk  (clk),
        .en   (~hold[5]),
        .te   (scan_en),
        .gclk (gclk_mac)
    );

    zconv_icg u_icg_syn (
        .clk  (clk),
        .en   (~hold[6]),
        .te   (scan_en),
        .gclk (gclk_syn)
    );

    // ------------------------------------------------------------------------
    // Register file and settings
    // ------------------------------------------------------------------------
    wire        en_a;
    wire        en_b;
    wire [31:0] nco_a;
    wire [31:0] nco_b;
    wire [3:0]  taps_a;
    wire [2:0]  taps_b;
    wire        set_a;
    wire        set_b;

    zconv_regs u_regs (
        .cfg_clk      (cfg_clk),
        .cfg_rst_n    (cfg_rst_n),
        .reg_req      (reg_req),
        .reg_we       (reg_we),
        .reg_addr     (reg_addr),
        .reg_wdata    (reg_wdata),
        .reg_ack      (reg_ack),
        .reg_rdata    (reg_rdata),
        .clk          (clk),
        .gclk_seq     (gclk_seq),
        .scan_en      (scan_en),
        .core_rst     (core_rst),
        .clear_active (clear_active),
        .dp_rst       (dp_rst[4]),
        .set_a        (set_a),
        .set_b        (set_b),
        .out_clip     (out_clip),
        .in_miss      (in_miss),
        .configured   (configured),
        .en_a         (en_a),
        .en_b         (en_b),
        .nco_a        (nco_a),
        .nco_b        (nco_b),
        .taps_a       (taps_a),
        .taps_b       (taps_b)
    );

    // ------------------------------------------------------------------------
    // Input port and channelizer
    // ------------------------------------------------------------------------
    wire [63:0] in_data;
    wire        a_strobe;
    wire [23:0] a_s0;
    wire [23:0] a_s1;
    wire        b_strobe;
    wire [23:0] b_s0;
    wire [23:0] b_s1;

    zconv_sin u_sin (
        .clk       (clk),
        .rst       (dp_rst[0]),
        .run_next  (run_next),
        .hold      (hold[0]),
        .in_slot   (in_slot),
        .sin_valid (sin_valid),
        .sin_data  (sin_data),
        .sin_ready (sin_ready),
        .in_full   (in_full),
        .in_data   (in_data)
    );

    zconv_chan u_chan (
        .gclk_a   (gclk_in),
        .gclk_b   (gclk_chb),
        .rst_a    (dp_rst[0]),
        .rst_b    (dp_rst[1]),
        .scan_en  (scan_en),
        .in_data  (in_data),
        .nco_a    (nco_a),
        .nco_b    (nco_b),
        .a_strobe (a_strobe),
        .a_s0     (a_s0),
        .a_s1     (a_s1),
        .b_strobe (b_strobe),
        .b_s0     (b_s0),
        .b_s1     (b_s1)
    );

    // ------------------------------------------------------------------------
    // History
    // ------------------------------------------------------------------------
    wire         a_we_even;
    wire         a_we_odd;
    wire [7:0]   a_addr;
    wire [119:0] a_data;
    wire         b_we_even;
    wire         b_we_odd;
    wire [7:0]   b_addr;
    wire [119:0] b_data;
    wire [7:0]   bank_addr_even;
    wire [7:0]   bank_addr_odd;
    wire         read_bank_a;
    wire         read_bank_b;
    wire         rot_b_load;
    wire [119:0] a_even_word;
    wire [119:0] a_odd_word;
    wire [119:0] b_even_word;
    wire [119:0] b_odd_word;

    zconv_hist_wr u_hist_wr (
        .gclk         (gclk_hist),
        .rst          (dp_rst[2]),
        .scan_en      (scan_en),
        .clear_active (clear_active),
        .clear_addr   (clear_addr),
        .a_strobe     (a_strobe),
        .a_s0         (a_s0),
        .a_s1         (a_s1),
        .b_strobe     (b_strobe),
        .b_s0         (b_s0),
        .b_s1         (b_s1),
        .a_we_even    (a_we_even),
        .a_we_odd     (a_we_odd),
        .a_addr       (a_addr),
        .a_data       (a_data),
        .b_we_even    (b_we_even),
        .b_we_odd     (b_we_odd),
        .b_addr       (b_addr),
        .b_data       (b_data)
    );

    zconv_hist_bank u_hist_a_even (
        .clk     (clk),
        .scan_en (scan_en),
        .hold    (hold[2]),
        .read    (read_bank_a),
        .we      (a_we_even),
        .waddr   (a_addr),
        .wdata   (a_data),
        .raddr   (bank_addr_even),
        .rdata   (a_even_word)
    );

    zconv_hist_bank u_hist_a_odd (
        .clk     (clk),
        .scan_en (scan_en),
        .hold    (hold[2]),
        .read    (read_bank_a),
        .we      (a_we_odd),
        .waddr   (a_addr),
        .wdata   (a_data),
        .raddr   (bank_addr_odd),
        .rdata   (a_odd_word)
    );

    zconv_hist_bank u_hist_b_even (
        .clk     (clk),
        .scan_en (scan_en),
        .hold    (hold[3]),
        .read    (read_bank_b),
        .we      (b_we_even),
        .waddr   (b_addr),
        .wdata   (b_data),
        .raddr   (bank_addr_even),
        .rdata   (b_even_word)
    );

    zconv_hist_bank u_hist_b_odd (
        .clk     (clk),
        .scan_en (scan_en),
        .hold    (hold[3]),
        .read    (read_bank_b),
        .we      (b_we_odd),
        .waddr   (b_addr),
        .wdata   (b_data),
        .raddr   (bank_addr_odd),
        .rdata   (b_odd_word)
    );

    // ------------------------------------------------------------------------
    // Window rotators
    // ------------------------------------------------------------------------
    wire                  rot_odd_first;
    wire [2:0]            rot_offset;
    wire [24*LANES-1:0]   window_a;
    wire [24*LANES-1:0]   window_b;

    zconv_rotator #(
        .GATED (0)
    ) u_rot_a (
        .gclk      (gclk_rot),
        .scan_en   (scan_en),
        .load      (1'b1),
        .even_word (a_even_word),
        .odd_word  (a_odd_word),
        .odd_first (rot_odd_first),
        .offset    (rot_offset),
        .window    (window_a)
    );

    // Carrier B banks are read in ticks 128 to 143 alone.
    zconv_rotator #(
        .GATED (1)
    ) u_rot_b (
        .gclk      (gclk_rot),
        .scan_en   (scan_en),
        .load      (rot_b_load),
        .even_word (b_even_word),
        .odd_word  (b_odd_word),
        .odd_first (rot_odd_first),
        .offset    (rot_offset),
        .window    (window_b)
    );

    // ------------------------------------------------------------------------
    // Tap stores and sequencer
    // ------------------------------------------------------------------------
    wire        link_write_a;
    wire        link_write_b;
    wire [4:0]  link_entry;
    wire [34:0] link_word;
    wire        swap_a;
    wire        swap_b;
    wire        swap_pending_a;
    wire        swap_pending_b;
    wire        read_a;
    wire        read_b;
    wire [4:0]  read_entry;
    wire        cache_first;
    wire        cache_second;
    wire [34:0] tap_word_a;
    wire [34:0] tap_word_b;
    wire [23:0] coef;
    wire        lane_sel_b;
    wire        acc_first;
    wire        acc_capture;
    wire        y_valid;
    wire        y_carrier;
    wire        y_rx;
    wire [1:0]  y_window;

    // Only carrier A reads its first entries in the ticks before a swap.
    zconv_taps #(
        .FIRST_CACHE (1)
    ) u_taps_a (
        .clk          (clk),
        .rst          (core_rst),
        .scan_en      (scan_en),
        .hold         (hold[4]),
        .clear_active (clear_active),
        .clear_addr   (clear_addr[5:0]),
        .link_write   (link_write_a),
        .link_entry   (link_entry),
        .link_word    (link_word),
        .swap         (swap_a),
        .swap_pending (swap_pending_a),
        .read         (read_a),
        .read_entry   (read_entry),
        .cache_first  (cache_first),
        .cache_second (cache_second),
        .tap_word     (tap_word_a),
        .active_set   (set_a)
    );

    zconv_taps #(
        .FIRST_CACHE (0)
    ) u_taps_b (
        .clk          (clk),
        .rst          (core_rst),
        .scan_en      (scan_en),
        .hold         (hold[4]),
        .clear_active (clear_active),
        .clear_addr   (clear_addr[5:0]),
        .link_write   (link_write_b),
        .link_entry   (link_entry),
        .link_word    (link_word),
        .swap         (swap_b),
        .swap_pending (swap_pending_b),
        .read         (read_b),
        .read_entry   (read_entry),
        .cache_first  (cache_first),
        .cache_second (cache_second),
        .tap_word     (tap_word_b),
        .active_set   (set_b)
    );

    zconv_seq u_seq (
        .clk            (clk),
        .gclk           (gclk_seq),
        .rst            (dp_rst[4]),
        .core_rst       (core_rst),
        .scan_en        (scan_en),
        .run_next       (run_next),
        .hold           (hold[4]),
        .tap_valid      (tap_valid),
        .tap_data       (tap_data),
        .tap_ready      (tap_ready),
        .link_write_a   (link_write_a),
        .link_write_b   (link_write_b),
        .link_entry     (link_entry),
        .link_word      (link_word),
        .swap_a         (swap_a),
        .swap_b         (swap_b),
        .swap_pending_a (swap_pending_a),
        .swap_pending_b (swap_pending_b),
        .read_a         (read_a),
        .read_b         (read_b),
        .read_entry     (read_entry),
        .cache_first    (cache_first),
        .cache_second   (cache_second),
        .tap_word_a     (tap_word_a),
        .tap_word_b     (tap_word_b),
        .taps_a         (taps_a),
        .taps_b         (taps_b),
        .bank_addr_even (bank_addr_even),
        .bank_addr_odd  (bank_addr_odd),
        .read_bank_a    (read_bank_a),
        .read_bank_b    (read_bank_b),
        .rot_b_load     (rot_b_load),
        .rot_odd_first  (rot_odd_first),
        .rot_offset     (rot_offset),
        .coef           (coef),
        .lane_sel_b     (lane_sel_b),
        .acc_first      (acc_first),
        .acc_capture    (acc_capture),
        .y_valid        (y_valid),
        .y_carrier      (y_carrier),
        .y_rx           (y_rx),
        .y_window       (y_window)
    );

    // ------------------------------------------------------------------------
    // MAC lanes
    // ------------------------------------------------------------------------
    wire [31:0] y_lane0;
    wire [31:0] y_lane1;
    wire [31:0] y_lane2;
    wire [31:0] y_lane3;

    zconv_mac_lane u_lane0 (
        .gclk        (gclk_mac),
        .scan_en     (scan_en),
        .sample_a    (window_a[23:0]),
        .sample_b    (window_b[23:0]),
        .sel_b       (lane_sel_b),
        .coef        (coef),
        .acc_first   (acc_first),
        .acc_capture (acc_capture),
        .y           (y_lane0)
    );

    zconv_mac_lane u_lane1 (
        .gclk        (gclk_mac),
        .scan_en     (scan_en),
        .sample_a    (window_a[47:24]),
        .sample_b    (window_b[47:24]),
        .sel_b       (lane_sel_b),
        .coef        (coef),
        .acc_first   (acc_first),
        .acc_capture (acc_capture),
        .y           (y_lane1)
    );

    zconv_mac_lane u_lane2 (
        .gclk        (gclk_mac),
        .scan_en     (scan_en),
        .sample_a    (window_a[71:48]),
        .sample_b    (window_b[71:48]),
        .sel_b       (lane_sel_b),
        .coef        (coef),
        .acc_first   (acc_first),
        .acc_capture (acc_capture),
        .y           (y_lane2)
    );

    zconv_mac_lane u_lane3 (
        .gclk        (gclk_mac),
        .scan_en     (scan_en),
        .sample_a    (window_a[95:72]),
        .sample_b    (window_b[95:72]),
        .sel_b       (lane_sel_b),
        .coef        (coef),
        .acc_first   (acc_first),
        .acc_capture (acc_capture),
        .y           (y_lane3)
    );

    // ------------------------------------------------------------------------
    // Synthesis and output port
    // ------------------------------------------------------------------------
    wire        out_strobe;
    wire [63:0] out_data;
    wire [3:0]  out_sat;

    zconv_synth u_synth (
        .gclk       (gclk_syn),
        .rst        (dp_rst[6]),
        .scan_en    (scan_en),
        .y_valid    (y_valid),
        .y_carrier  (y_carrier),
        .y_rx       (y_rx),
        .y_window   (y_window),
        .y_lane0    (y_lane0),
        .y_lane1    (y_lane1),
        .y_lane2    (y_lane2),
        .y_lane3    (y_lane3),
        .nco_a      (nco_a),
        .nco_b      (nco_b),
        .en_a       (en_a),
        .en_b       (en_b),
        .out_strobe (out_strobe),
        .out_data   (out_data),
        .out_sat    (out_sat)
    );

    zconv_sout u_sout (
        .clk        (clk),
        .rst        (dp_rst[7]),
        .hold       (hold[7]),
        .out_strobe (out_strobe),
        .out_data   (out_data),
        .out_sat    (out_sat),
        .sout_ready (sout_ready),
        .sout_valid (sout_valid),
        .sout_data  (sout_data),
        .clip       (out_clip)
    );

    // Chains are stitched in the layout.
    assign scan_out = 24'd0;

endmodule
