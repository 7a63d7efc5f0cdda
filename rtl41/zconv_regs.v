// ============================================================================
// zconv_regs.v : register port, crossings and core settings
// ============================================================================

module zconv_regs (
    input  wire        cfg_clk,
    input  wire        cfg_rst_n,
    input  wire        reg_req,
    input  wire        reg_we,
    input  wire [7:0]  reg_addr,
    input  wire [31:0] reg_wdata,
    output wire        reg_ack,
    output wire [31:0] reg_rdata,
    input  wire        clk,
    input  wire        gclk_seq,
    input  wire        scan_en,
    input  wire        core_rst,
    input  wire        clear_active,
    input  wire        dp_rst,
    input  wire        set_a,
    input  wire        set_b,
    input  wire        out_clip,
    input  wire        in_miss,
    output wire        configured,
    output wire        en_a,
    output wire        en_b,
    output wire [31:0] nco_a,
    output wire [31:0] nco_b,
    output wire [3:0]  taps_a,
    output wire [2:0]  taps_b
);

    // ------------------------------------------------------------------------
    // Addresses and values
    // ------------------------------------------------------------------------
    localparam [7:0]  ADDR_ID      = 8'h00;
    localparam [7:0]  ADDR_CTRL    = 8'h04;
    localparam [7:0]  ADDR_NCO_A   = 8'h08;
    localparam [7:0]  ADDR_NCO_B   = 8'h0C;
    localparam [7:0]  ADDR_TAPS    = 8'h10;
    localparam [7:0]  ADDR_STATUS  = 8'h20;

    localparam [31:0] ID_VALUE     = 32'h5A43_0003;
    localparam [1:0]  CTRL_RESET   = 2'b11;
    localparam [3:0]  TAPS_A_RESET = 4'd8;
    localparam [2:0]  TAPS_B_RESET = 3'd4;

    // Index carried by the write crossing, which is bits 4:2 of the address.
    // Index 0 is the end marker of a resend.
    localparam [2:0]  INDEX_END    = 3'd0;
    localparam [2:0]  INDEX_CTRL   = 3'd1;
    localparam [2:0]  INDEX_NCO_A  = 3'd2;
    localparam [2:0]  INDEX_NCO_B  = 3'd3;
    localparam [2:0]  INDEX_TAPS   = 3'd4;
    // Indices 5 to 7 carry a write of STATUS: bit 0 clears CLIP, bit 1 MISS.
    localparam        STATUS_CLIP  = 3;
    localparam        STATUS_MISS  = 4;

    localparam [1:0]  HOST_IDLE    = 2'd0;
    localparam [1:0]  HOST_SEND    = 2'd1;
    localparam [1:0]  HOST_DONE    = 2'd2;

    localparam [7:0]  FRAME_LAST   = 8'd159;
    localparam [8:0]  STATUS_GAP   = 9'd420;

    // Registers that cross, by the domain that drives them
    reg        cfg_rst_q;
    reg        wr_req_q;
    reg [2:0]  xfer_index_q;
    reg [31:0] xfer_value_q;
    reg        st_ack_q;
    reg        core_down_q;
    reg        configured_q;
    reg        wr_ack_q;
    reg        st_req_q;
    reg [28:0] st_hold_q;

    // ========================================================================
    // cfg_clk side
    // ========================================================================

    // ------------------------------------------------------------------------
    // Reset and synchronizers
    // ------------------------------------------------------------------------
    wire cfg_rst_n_sync;
    wire core_down_sync;
    wire configured_sync;
    wire wr_ack_sync;
    wire st_req_sync;

    zconv_sync u_sync_cfg_rst (
        .clk (cfg_clk),
        .d   (cfg_rst_n),
        .q   (cfg_rst_n_sync)
    );

    always @(posedge cfg_clk) begin
        cfg_rst_q <= ~cfg_rst_n_sync;
    end

    zconv_sync u_sync_core_down (
        .clk (cfg_clk),
        .d   (core_down_q),
        .q   (core_down_sync)
    );

    zconv_sync u_sync_configured (
        .clk (cfg_clk),
        .d   (configured_q),
        .q   (configured_sync)
    );

    zconv_sync u_sync_wr_ack (
        .clk (cfg_clk),
        .d   (wr_ack_q),
        .q   (wr_ack_sync)
    );

    zconv_sync u_sync_st_req (
        .clk (cfg_clk),
        .d   (st_req_q),
        .q   (st_req_sync)
    );

    // ------------------------------------------------------------------------
    // Address decode
    // ------------------------------------------------------------------------
    wire addr_id     = reg_addr == ADDR_ID;
    wire addr_ctrl   = reg_addr == ADDR_CTRL;
    wire addr_nco_a  = reg_addr == ADDR_NCO_A;
    wire addr_nco_b  = reg_addr == ADDR_NCO_B;
    wire addr_taps   = reg_addr == ADDR_TAPS;
    wire addr_status = reg_addr == ADDR_STATUS;
    wire addr_core   = addr_ctrl | addr_nco_a | addr_nco_b | addr_taps;
    // A write of STATUS that clears a flag goes to the core like a setting;
    // one that clears nothing is acknowledged at once.
    wire status_clear = addr_status & (reg_wdata[STATUS_CLIP] | reg_wdata[STATUS_MISS]);
    wire addr_sent    = addr_core | status_clear;

    // ------------------------------------------------------------------------
    // Register file
    // ------------------------------------------------------------------------
    reg [1:0]  ctrl_q;
    reg [31:0] nco_a_q;
    reg [31:0] nco_b_q;
    reg [3:0]  taps_a_q;
    reg [2:0]  taps_b_q;
    reg [28:0] st_copy_q;
    reg [1:0]  host_state_q;

    wire host_accept = (host_state_q == HOST_IDLE) & reg_req;
    wire host_write  = host_accept & reg_we;

    always @(posedge cfg_clk) begin
        if (cfg_rst_q) begin
            ctrl_q   <= CTRL_RESET;
            nco_a_q  <= 32'd0;
            nco_b_q  <= 32'd0;
            taps_a_q <= TAPS_A_RESET;
            taps_b_q <= TAPS_B_RESET;
        end else if (host_write) begin
            if (addr_ctrl) begin
                ctrl_q <= reg_wdata[1:0];
            end
            if (addr_nco_a) begin
                nco_a_q <= reg_wdata;
            end
            if (addr_nco_b) begin
                nco_b_q <= reg_wdata;
            end
            if (addr_taps) begin
                taps_a_q <= reg_wdata[3:0];
                taps_b_q <= reg_wdata[10:8];
            end
        end
    end

    wire [31:0] ctrl_word = {30'd0, ctrl_q};
    wire [31:0] taps_word = {21'd0, taps_b_q, 4'd0, taps_a_q};
    // RUN is masked until the end marker, because the status copy can still
    // hold a word from before a core reset.
    wire        run_seen  = st_copy_q[0] & configured_sync;
    wire [31:0] status    = {st_copy_q[26:3], 3'd0, st_copy_q[28:27], st_copy_q[2:1], run_seen};

    reg [31:0] read_value;

    always @(*) begin
        read_value = 32'd0;
        if (addr_id) begin
            read_value = ID_VALUE;
        end
        if (addr_ctrl) begin
            read_value = ctrl_word;
        end
        if (addr_nco_a) begin
            read_value = nco_a_q;
        end
        if (addr_nco_b) begin
            read_value = nco_b_q;
        end
        if (addr_taps) begin
            read_value = taps_word;
        end
        if (addr_status) begin
            read_value = status;
        end
    end

    // ------------------------------------------------------------------------
    // Write crossing, sending side
    // ------------------------------------------------------------------------
    // One register a request. A host write has priority over the resend, and
    // every request carries the register file's value at its launch, so the
    // core ends with the latest value whatever the order.
    reg       xfer_host_q;
    reg       resend_active_q;
    reg [2:0] resend_index_q;
    reg [2:0] host_index_q;

    wire channel_idle  = ~wr_req_q & ~wr_ack_sync & ~core_down_sync;
    wire launch_host   = channel_idle & (host_state_q == HOST_SEND);
    wire launch_resend = channel_idle & ~launch_host & resend_active_q;
    wire launch        = launch_host | launch_resend;
    wire [2:0] launch_index = launch_host ? host_index_q : resend_index_q;
    wire channel_done  = wr_req_q & wr_ack_sync;
    wire resend_start  = channel_idle & ~resend_active_q & ~configured_sync;
    wire resend_step   = channel_done & ~xfer_host_q;

    reg [31:0] launch_value;

    always @(*) begin
        case (launch_index)
            INDEX_CTRL:  launch_value = ctrl_word;
            INDEX_NCO_A: launch_value = nco_a_q;
            INDEX_NCO_B: launch_value = nco_b_q;
            INDEX_TAPS:  launch_value = taps_word;
            default:     launch_value = 32'd0;
        endcase
    end

    // A request open when the core goes down is dropped, and the core gets
    // its value again from the resend that follows.
    always @(posedge cfg_clk) begin
        if (cfg_rst_q) begin
            wr_req_q <= 1'b0;
        end else if (launch) begin
            wr_req_q <= 1'b1;
        end else if (wr_ack_sync | core_down_sync) begin
            wr_req_q <= 1'b0;
        end
    end

    always @(posedge cfg_clk) begin
        if (launch) begin
            xfer_index_q <= launch_index;
            xfer_value_q <= launch_value;
            xfer_host_q  <= launch_host;
        end
    end

    always @(posedge cfg_clk) begin
        if (cfg_rst_q | core_down_sync) begin
            resend_active_q <= 1'b0;
            resend_index_q  <= INDEX_CTRL;
        end else if (resend_start) begin
            resend_active_q <= 1'b1;
            resend_index_q  <= INDEX_CTRL;
        end else if (resend_step) begin
            if (xfer_index_q == INDEX_END) begin
                resend_active_q <= 1'b0;
            end else if (xfer_index_q == INDEX_TAPS) begin
                resend_index_q <= INDEX_END;
            end else begin
                resend_index_q <= xfer_index_q + 3'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Host handshake
    // ------------------------------------------------------------------------
    // While the core is down a write of its registers is acknowledged at once,
    // because the core gets every register from the resend when it comes up.
    reg        reg_ack_q;
    reg [31:0] reg_rdata_q;

    wire host_sent = core_down_sync | (wr_req_q & xfer_host_q & wr_ack_sync);

    always @(posedge cfg_clk) begin
        if (cfg_rst_q) begin
            host_state_q <= HOST_IDLE;
            reg_ack_q    <= 1'b0;
            reg_rdata_q  <= 32'd0;
        end else begin
            case (host_state_q)
                HOST_IDLE: begin
                    if (reg_req) begin
                        if (reg_we & addr_sent & ~core_down_sync) begin
                            host_state_q <= HOST_SEND;
                        end else begin
                            host_state_q <= HOST_DONE;
                            reg_ack_q    <= 1'b1;
                            if (!reg_we) begin
                                reg_rdata_q <= read_value;
                            end
                        end
                    end
                end
                // A request lowered before its acknowledge, which only a
                // register-file reset allows, is abandoned without one.
                HOST_SEND: begin
                    if (!reg_req) begin
                        host_state_q <= HOST_IDLE;
                    end else if (host_sent) begin
                        host_state_q <= HOST_DONE;
                        reg_ack_q    <= 1'b1;
                    end
                end
                default: begin
                    if (!reg_req) begin
                        host_state_q <= HOST_IDLE;
                        reg_ack_q    <= 1'b0;
                        reg_rdata_q  <= 32'd0;
                    end
                end
            endcase
        end
    end

    always @(posedge cfg_clk) begin
        if (host_accept) begin
            host_index_q <= addr_status ? {1'b1, reg_wdata[STATUS_MISS], reg_wdata[STATUS_CLIP]}
                                        : reg_addr[4:2];
        end
    end

    // ------------------------------------------------------------------------
    // Status crossing, receiving side
    // ------------------------------------------------------------------------
    always @(posedge cfg_clk) begin
        if (cfg_rst_q) begin
            st_ack_q <= 1'b0;
        end else if (st_req_sync & ~st_ack_q) begin
            st_ack_q <= 1'b1;
        end else if (!st_req_sync) begin
            st_ack_q <= 1'b0;
        end
    end

    // The copy reads 0 while the core is in reset or clearing memory, where
    // the core's own state is cleared, and takes no word sent before it.
    always @(posedge cfg_clk) begin
        if (cfg_rst_q | core_down_sync) begin
            st_copy_q <= 29'd0;
        end else if (st_req_sync & ~st_ack_q) begin
            st_copy_q <= st_hold_q;
        end
    end

    assign reg_ack   = reg_ack_q;
    assign reg_rdata = reg_rdata_q;

    // ========================================================================
    // clk side
    // ========================================================================

    // ------------------------------------------------------------------------
    // Synchronizers
    // ------------------------------------------------------------------------
    wire cfg_down_sync;
    wire wr_req_sync;
    wire st_ack_sync;

    zconv_sync u_sync_cfg_down (
        .clk (clk),
        .d   (cfg_rst_q),
        .q   (cfg_down_sync)
    );

    zconv_sync u_sync_wr_req (
        .clk (clk),
        .d   (wr_req_q),
        .q   (wr_req_sync)
    );

    zconv_sync u_sync_st_ack (
        .clk (clk),
        .d   (st_ack_q),
        .q   (st_ack_sync)
    );

    // The register file sees the core down through reset and memory clear.
    always @(posedge clk) begin
        core_down_q <= core_rst | clear_active;
    end

    // ------------------------------------------------------------------------
    // Write crossing, receiving side
    // ------------------------------------------------------------------------
    // A request is taken whenever the core is up. The settings that arrive
    // before the end marker are in use from frame 0, and a later one from
    // the first frame boundary after it arrives.
    reg        freq_valid_q;
    reg [2:0]  freq_index_q;
    reg [31:0] freq_value_q;

    wire core_open = ~core_down_q & ~cfg_down_sync;
    wire capture   = wr_req_sync & ~wr_ack_q & ~freq_valid_q & core_open;

    always @(posedge clk) begin
        if (capture) begin
            freq_index_q <= xfer_index_q;
            freq_value_q <= xfer_value_q;
        end
    end

    always @(posedge clk) begin
        if (core_rst) begin
            freq_valid_q <= 1'b0;
            wr_ack_q     <= 1'b0;
            configured_q <= 1'b0;
        end else begin
            freq_valid_q <= capture;
            if (freq_valid_q) begin
                wr_ack_q <= 1'b1;
            end else if (!wr_req_sync) begin
                wr_ack_q <= 1'b0;
            end
            if (freq_valid_q & (freq_index_q == INDEX_END)) begin
                configured_q <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Pending settings
    // ------------------------------------------------------------------------
    reg [1:0]  pending_en_q;
    reg [31:0] pending_nco_a_q;
    reg [31:0] pending_nco_b_q;
    reg [3:0]  pending_taps_a_q;
    reg [2:0]  pending_taps_b_q;

    wire       taps_a_over = freq_value_q[3] & (|freq_value_q[2:0]);
    wire       taps_b_over = freq_value_q[10] & (|freq_value_q[9:8]);
    wire [3:0] taps_a_new  = taps_a_over ? 4'd8 : freq_value_q[3:0];
    wire [2:0] taps_b_new  = taps_b_over ? 3'd4 : freq_value_q[10:8];

    wire pending_en_clk;
    wire pending_nco_a_clk;
    wire pending_nco_b_clk;
    wire pending_taps_clk;

    zconv_icg u_gate_pending_en (
        .clk  (clk),
        .en   (core_rst | (freq_valid_q & (freq_index_q == INDEX_CTRL))),
        .te   (scan_en),
        .gclk (pending_en_clk)
    );

    zconv_icg u_gate_pending_nco_a (
        .clk  (clk),
        .en   (core_rst | (freq_valid_q & (freq_index_q == INDEX_NCO_A))),
        .te   (scan_en),
        .gclk (pending_nco_a_clk)
    );

    zconv_icg u_gate_pending_nco_b (
        .clk  (clk),
        .en   (core_rst | (freq_valid_q & (freq_index_q == INDEX_NCO_B))),
        .te   (scan_en),
        .gclk (pending_nco_b_clk)
    );

    zconv_icg u_gate_pending_taps (
        .clk  (clk),
        .en   (core_rst | (freq_valid_q & (freq_index_q == INDEX_TAPS))),
        .te   (scan_en),
        .gclk (pending_taps_clk)
    );

    always @(posedge pending_en_clk) begin
        if (core_rst) begin
            pending_en_q <= CTRL_RESET;
        end else begin
            pending_en_q <= freq_value_q[1:0];
        end
    end

    always @(posedge pending_nco_a_clk) begin
        if (core_rst) begin
            pending_nco_a_q <= 32'd0;
        end else begin
            pending_nco_a_q <= freq_value_q;
        end
    end

    always @(posedge pending_nco_b_clk) begin
        if (core_rst) begin
            pending_nco_b_q <= 32'd0;
        end else begin
            pending_nco_b_q <= freq_value_q;
        end
    end

    always @(posedge pending_taps_clk) begin
        if (core_rst) begin
            pending_taps_a_q <= TAPS_A_RESET;
            pending_taps_b_q <= TAPS_B_RESET;
        end else begin
            pending_taps_a_q <= taps_a_new;
            pending_taps_b_q <= taps_b_new;
        end
    end

    // ------------------------------------------------------------------------
    // Active settings and frame count
    // ------------------------------------------------------------------------
    reg [1:0]  active_en_q;
    reg [31:0] active_nco_a_q;
    reg [31:0] active_nco_b_q;
    reg [3:0]  active_taps_a_q;
    reg [2:0]  active_taps_b_q;
    reg [7:0]  frame_pos_q;
    reg [15:0] frame_q;
    reg [7:0]  updates_q;
    reg [15:0] update_frame_q;

    wire frame_end = frame_pos_q == FRAME_LAST;
    wire changed   = (pending_en_q     != active_en_q)
                   | (pending_nco_a_q  != active_nco_a_q)
                   | (pending_nco_b_q  != active_nco_b_q)
                   | (pending_taps_a_q != active_taps_a_q)
                   | (pending_taps_b_q != active_taps_b_q);

    // The comparison is registered at the boundary and counted in the next
    // tick, which keeps the wide compare and the counters in separate cycles.
    reg  changed_q;
    wire frame_clk;
    wire update_clk;

    zconv_icg u_gate_frame (
        .clk  (gclk_seq),
        .en   (dp_rst | frame_end),
        .te   (scan_en),
        .gclk (frame_clk)
    );

    zconv_icg u_gate_update (
        .clk  (gclk_seq),
        .en   (dp_rst | changed_q),
        .te   (scan_en),
        .gclk (update_clk)
    );

    always @(posedge frame_clk) begin
        active_en_q     <= pending_en_q;
        active_nco_a_q  <= pending_nco_a_q;
        active_nco_b_q  <= pending_nco_b_q;
        active_taps_a_q <= pending_taps_a_q;
        active_taps_b_q <= pending_taps_b_q;
    end

    always @(posedge frame_clk) begin
        if (dp_rst) begin
            frame_q <= 16'd0;
        end else begin
            frame_q <= frame_q + 16'd1;
        end
    end

    always @(posedge update_clk) begin
        if (dp_rst) begin
            updates_q      <= 8'd0;
            update_frame_q <= 16'd0;
        end else begin
            updates_q      <= updates_q + 8'd1;
            update_frame_q <= frame_q;
        end
    end

    always @(posedge gclk_seq) begin
        if (dp_rst) begin
            changed_q      <= 1'b0;
            frame_pos_q    <= 8'd0;
        end else begin
            changed_q <= frame_end & changed;
            if (frame_end) begin
                frame_pos_q <= 8'd0;
            end else begin
                frame_pos_q <= frame_pos_q + 8'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Sticky flags
    // ------------------------------------------------------------------------
    // A write of STATUS reaches the core as index 5 to 7. A set in the cycle
    // of the clear wins, so that no event is lost.
    reg clip_q;
    reg miss_q;

    wire clear_clip = freq_valid_q & freq_index_q[2] & freq_index_q[0];
    wire clear_miss = freq_valid_q & freq_index_q[2] & freq_index_q[1];

    always @(posedge clk) begin
        if (core_rst) begin
            clip_q <= 1'b0;
            miss_q <= 1'b0;
        end else begin
            clip_q <= out_clip | (clip_q & ~clear_clip);
            miss_q <= in_miss | (miss_q & ~clear_miss);
        end
    end

    // Set priority, in simulation only
    clip_set_wins: assert property (@(posedge clk) disable iff (core_rst) out_clip |=> clip_q)
        else $error("CLIP not set in the cycle after a clipped beat");
    miss_set_wins: assert property (@(posedge clk) disable iff (core_rst) in_miss |=> miss_q)
        else $error("MISS not set in the cycle after a missed slot");

    // ------------------------------------------------------------------------
    // Status crossing, sending side
    // ------------------------------------------------------------------------
    // The pause after each transfer sets the refresh to about 40 cfg_clk
    // cycles. A core reset restarts the pause, which lets a request that the
    // reset cut short drain before the held word changes.
    reg [8:0] st_gap_q;

    wire [28:0] status_word = {miss_q, clip_q, update_frame_q, updates_q, set_b, set_a, ~dp_rst};
    wire        st_launch   = ~st_req_q & (st_gap_q == STATUS_GAP) & ~st_ack_sync;

    always @(posedge clk) begin
        if (core_rst) begin
            st_req_q <= 1'b0;
            st_gap_q <= 9'd0;
        end else if (st_req_q) begin
            if (st_ack_sync) begin
                st_req_q <= 1'b0;
                st_gap_q <= 9'd0;
            end
        end else if (st_gap_q != STATUS_GAP) begin
            st_gap_q <= st_gap_q + 9'd1;
        end else if (st_launch) begin
            st_req_q <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (st_launch) begin
            st_hold_q <= status_word;
        end
    end

    assign configured = configured_q;
    assign en_a       = active_en_q[0];
    assign en_b       = active_en_q[1];
    assign nco_a      = active_nco_a_q;
    assign nco_b      = active_nco_b_q;
    assign taps_a     = active_taps_a_q;
    assign taps_b     = active_taps_b_q;

endmodule
