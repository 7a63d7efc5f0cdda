// ============================================================================
// zconv_seq.v : frame schedule, tap link and read addresses
// ============================================================================
module zconv_seq (
    input             clk,
    input             gclk,
    input             rst,
    input             core_rst,
    input             scan_en,
    input             run_next,
    input             hold,
    input             tap_valid,
    input      [47:0] tap_data,
    output reg        tap_ready,
    output            link_write_a,
    output            link_write_b,
    output     [4:0]  link_entry,
    output     [34:0] link_word,
    output            swap_a,
    output            swap_b,
    output            swap_pending_a,
    output            swap_pending_b,
    output            read_a,
    output            read_b,
    output     [4:0]  read_entry,
    output            cache_first,
    output            cache_second,
    input      [34:0] tap_word_a,
    input      [34:0] tap_word_b,
    input      [3:0]  taps_a,
    input      [2:0]  taps_b,
    output     [7:0]  bank_addr_even,
    output     [7:0]  bank_addr_odd,
    output            read_bank_a,
    output            read_bank_b,
    output            rot_b_load,
    output reg        rot_odd_first,
    output reg [2:0]  rot_offset,
    output reg [23:0] coef,
    output reg        lane_sel_b,
    output            acc_first,
    output            acc_capture,
    output reg        y_valid,
    output reg        y_carrier,
    output reg        y_rx,
    output reg [1:0]  y_window
);

// ----------------------------------------------------------------------------
// Read position
// ----------------------------------------------------------------------------
// read_pos is the schedule tick whose tap store read is issued now, two
// ticks ahead of its bank read, so it is 1 in the last tick of a frame.
reg [7:0] read_pos;

always @(posedge gclk) begin
    if (rst) begin
        read_pos <= 8'd2;
    end else if (read_pos == 8'd159) begin
        read_pos <= 8'd0;
    end else begin
        read_pos <= read_pos + 8'd1;
    end
end

wire frame_last = (read_pos == 8'd1);
wire boundary   = frame_last & ~hold;

// ----------------------------------------------------------------------------
// Tap link
// ----------------------------------------------------------------------------
wire tap_accept = tap_valid & tap_ready;
wire tap_commit = tap_accept & tap_data[47];

reg        commit_pending;
reg [1:0]  commit_mask;
reg        link_valid;
reg        link_carrier;
reg [4:0]  link_entry_q;
reg [9:0]  link_delay;
reg [23:0] link_coef;

// The link is never held. A commit is taken from the pins, so that a boundary
// in the next cycle already applies it.
always @(posedge clk) begin
    if (core_rst) begin
        tap_ready      <= 1'b0;
        commit_pending <= 1'b0;
        commit_mask    <= 2'b00;
        link_valid     <= 1'b0;
    end else begin
        tap_ready  <= run_next & ~tap_commit & ~(commit_pending & ~boundary);
        link_valid <= tap_accept & ~tap_data[47];
        if (tap_commit) begin
            commit_pending <= 1'b1;
            commit_mask    <= tap_data[1:0];
        end else if (boundary) begin
            commit_pending <= 1'b0;
        end
    end
end

always @(posedge clk) begin
    if (tap_accept) begin
        link_carrier <= tap_data[46];
        link_entry_q <= tap_data[44:40];
        link_delay   <= tap_data[33:24];
        link_coef    <= tap_data[23:0];
    end
end

// Delay split. d div 5 is (d * 1639) >> 13, which is exact up to 1023.
wire [20:0] delay_scaled = link_delay * 11'd1639;
wire [7:0]  delay_words  = delay_scaled[20:13];
wire [9:0]  delay_rest   = link_delay - delay_words * 3'd5;

assign link_write_a   = link_valid & ~link_carrier;
assign link_write_b   = link_valid & link_carrier;
assign link_entry     = link_entry_q;
assign link_word      = {delay_words, delay_rest[2:0], link_coef};
assign swap_pending_a = commit_pending & commit_mask[0];
assign swap_pending_b = commit_pending & commit_mask[1];
assign swap_a         = boundary & swap_pending_a;
assign swap_b         = boundary & swap_pending_b;

// ----------------------------------------------------------------------------
// Tap store read
// ----------------------------------------------------------------------------
wire read_is_a  = ~read_pos[7];
wire read_is_b  = (read_pos[7:4] == 4'b1000);
wire read_early = read_is_a & (read_pos[6:1] == 6'd0);

assign read_a     = read_is_a & ~read_early;
assign read_b     = read_is_b;
assign read_entry = {read_is_a & read_pos[6], read_pos[3:0]};

// ----------------------------------------------------------------------------
// Tap word stage
// ----------------------------------------------------------------------------
reg       word_is_a;
reg       word_is_b;
reg       word_rx;
reg [1:0] word_window;
reg       word_ant;
reg [2:0] word_tap;
reg       word_first;
reg       word_last;
reg       word_cache_first;
reg       word_cache_second;

// The reset values are those of schedule tick 1.
always @(posedge gclk) begin
    if (rst) begin
        word_is_a         <= 1'b1;
        word_is_b         <= 1'b0;
        word_rx           <= 1'b0;
        word_window       <= 2'd0;
        word_ant          <= 1'b0;
        word_tap          <= 3'd1;
        word_first        <= 1'b0;
        word_last         <= 1'b0;
        word_cache_first  <= 1'b0;
        word_cache_second <= 1'b1;
    end else begin
        word_is_a         <= read_is_a;
        word_is_b         <= read_is_b;
        word_rx           <= read_is_a ? read_pos[6] : read_pos[3];
        word_window       <= read_pos[5:4];
        word_ant          <= read_is_a ? read_pos[3] : read_pos[2];
        word_tap          <= read_is_a ? read_pos[2:0] : {1'b0, read_pos[1:0]};
        word_first        <= read_is_a ? (read_pos[3:0] == 4'd0) : (read_is_b & (read_pos[2:0] == 3'd0));
        word_last         <= read_is_a ? (read_pos[3:0] == 4'd15) : (read_is_b & (read_pos[2:0] == 3'd7));
        word_cache_first  <= read_early & ~read_pos[0];
        word_cache_second <= read_early & read_pos[0];
    end
end

assign cache_first  = word_cache_first;
assign cache_second = word_cache_second;

wire [34:0] tap_word = word_is_b ? tap_word_b : tap_word_a;

// ----------------------------------------------------------------------------
// Window start bases
// ----------------------------------------------------------------------------
// Each base is n - D of the frame's first window as a word and an offset,
// -57 on carrier A and -8 on carrier B in frame 0. The bases advance in
// tick 148, when neither carrier's tap word stage uses them.
reg [7:0] base_a_word;
reg [2:0] base_a_offset;
reg [7:0] base_b_word;
reg [2:0] base_b_offset;

wire base_clk;

zconv_icg u_gate_base (
    .clk  (gclk),
    .en   (rst | (read_pos == 8'd150)),
    .te   (scan_en),
    .gclk (base_clk)
);

always @(posedge base_clk) begin
    if (rst) begin
        base_a_word   <= 8'd244;
        base_a_offset <= 3'd3;
        base_b_word   <= 8'd254;
        base_b_offset <= 3'd2;
    end else begin
        if (base_a_offset == 3'd4) begin
            base_a_word   <= base_a_word + 8'd4;
            base_a_offset <= 3'd0;
        end else begin
            base_a_word   <= base_a_word + 8'd3;
            base_a_offset <= base_a_offset + 3'd1;
        end
        if (base_b_offset == 3'd0) begin
            base_b_offset <= 3'd4;
        end else begin
            base_b_word   <= base_b_word + 8'd1;
            base_b_offset <= base_b_offset - 3'd1;
        end
    end
end

// window w of carrier A starts 4w samples later
reg [1:0] window_words;
reg [2:0] window_offset;

always @(*) begin
    case (word_window)
        2'd0: begin
            window_words  = 2'd0;
            window_offset = 3'd0;
        end
        2'd1: begin
            window_words  = 2'd0;
            window_offset = 3'd4;
        end
        2'd2: begin
            window_words  = 2'd1;
            window_offset = 3'd3;
        end
        default: begin
            window_words  = 2'd2;
            window_offset = 3'd2;
        end
    endcase
end

wire [7:0] base_word    = word_is_b ? base_b_word : base_a_word;
wire [2:0] base_offset  = word_is_b ? base_b_offset : base_a_offset;
wire [2:0] start_step   = word_is_b ? 3'd0 : window_offset;
wire [1:0] start_words  = word_is_b ? 2'd0 : window_words;
wire [3:0] start_sum    = {1'b0, base_offset} + {1'b0, start_step};
wire       start_carry  = (start_sum >= 4'd5);
wire [2:0] start_offset = start_carry ? start_sum[2:0] - 3'd5 : start_sum[2:0];
wire [7:0] start_word   = base_word + {6'd0, start_words} + {7'd0, start_carry};

// ----------------------------------------------------------------------------
// Address stage
// ----------------------------------------------------------------------------
reg        addr_is_a;
reg        addr_is_b;
reg        addr_rx;
reg [1:0]  addr_window;
reg        addr_ant;
reg [2:0]  addr_tap;
reg        addr_first;
reg        addr_last;
reg [23:0] addr_coef;
reg [7:0]  addr_delay_words;
reg [2:0]  addr_delay_offset;
reg [7:0]  addr_start_word;
reg [2:0]  addr_start_offset;

// The reset values are those of schedule tick 0 in frame 0, whose tap
// entry is cleared.
always @(posedge gclk) begin
    if (rst) begin
        addr_is_a         <= 1'b1;
        addr_is_b         <= 1'b0;
        addr_rx           <= 1'b0;
        addr_window       <= 2'd0;
        addr_ant          <= 1'b0;
        addr_tap          <= 3'd0;
        addr_first        <= 1'b1;
        addr_last         <= 1'b0;
        addr_coef         <= 24'd0;
        addr_delay_words  <= 8'd0;
        addr_delay_offset <= 3'd0;
        addr_start_word   <= 8'd244;
        addr_start_offset <= 3'd3;
    end else begin
        addr_is_a         <= word_is_a;
        addr_is_b         <= word_is_b;
        addr_rx           <= word_rx;
        addr_window       <= word_window;
        addr_ant          <= word_ant;
        addr_tap          <= word_tap;
        addr_first        <= word_first;
        addr_last         <= word_last;
        addr_coef         <= tap_word[23:0];
        addr_delay_words  <= tap_word[34:27];
        addr_delay_offset <= tap_word[26:24];
        addr_start_word   <= start_word;
        addr_start_offset <= start_offset;
    end
end

// window start minus delay, one borrow between offset and word
wire       read_borrow = (addr_start_offset < addr_delay_offset);
wire [2:0] read_diff   = addr_start_offset - addr_delay_offset;
wire [2:0] read_offset = read_borrow ? read_diff + 3'd5 : read_diff;
wire [7:0] read_word   = addr_start_word - addr_delay_words - read_borrow;

assign bank_addr_odd  = {addr_ant, read_word[7:1]};
assign bank_addr_even = {addr_ant, read_word[7:1] + read_word[0]};
assign read_bank_a    = addr_is_a;
assign read_bank_b    = addr_is_b;

// taps at or beyond the tap count add nothing
wire tap_used = addr_is_a ? ({1'b0, addr_tap} < taps_a) : (addr_is_b & (addr_tap < taps_b));

// ----------------------------------------------------------------------------
// Lane controls
// ----------------------------------------------------------------------------
reg [23:0] coef_early;
reg        sel_b_early;
reg [4:0]  first_pipe;
reg [5:0]  last_pipe;
reg        done_carrier;
reg        done_rx;
reg [1:0]  done_window;

always @(posedge gclk) begin
    rot_odd_first <= read_word[0];
    rot_offset    <= read_offset;
    coef_early    <= tap_used ? addr_coef : 24'd0;
    sel_b_early   <= addr_is_b;
    coef          <= coef_early;
    lane_sel_b    <= sel_b_early;
end

always @(posedge gclk) begin
    if (rst) begin
        first_pipe <= 5'd0;
        last_pipe  <= 6'd0;
    end else begin
        first_pipe <= {first_pipe[3:0], addr_first};
        last_pipe  <= {last_pipe[4:0], addr_last};
    end
end

assign rot_b_load  = sel_b_early;
assign acc_first   = first_pipe[4];
assign acc_capture = last_pipe[5];

// ----------------------------------------------------------------------------
// Window strobes
// ----------------------------------------------------------------------------
always @(posedge gclk) begin
    if (addr_last) begin
        done_carrier <= addr_is_b;
        done_rx      <= addr_rx;
        done_window  <= addr_window;
    end
end

always @(posedge gclk) begin
    if (rst) begin
        y_valid   <= 1'b0;
        y_carrier <= 1'b0;
        y_rx      <= 1'b0;
        y_window  <= 2'd0;
    end else begin
        y_valid <= last_pipe[5];
        if (last_pipe[5]) begin
            y_carrier <= done_carrier;
            y_rx      <= done_rx;
            y_window  <= done_window;
        end
    end
end

endmodule
