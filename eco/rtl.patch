diff -ru a/rtl/zconv.v b/rtl/zconv.v
--- a/rtl/zconv.v
+++ b/rtl/zconv.v
@@ -41,6 +41,8 @@
     wire       in_slot;
     wire       configured;
     wire       in_full;
+    wire       in_miss;
+    wire       out_clip;
 
     zconv_rstctl u_rstctl (
         .clk          (clk),
@@ -62,7 +64,8 @@
         .in_full    (in_full),
         .sout_ready (sout_ready),
         .hold       (hold),
-        .in_slot    (in_slot)
+        .in_slot    (in_slot),
+        .in_miss    (in_miss)
     );
 
     wire gclk_in;
@@ -150,6 +153,8 @@
         .dp_rst       (dp_rst[4]),
         .set_a        (set_a),
         .set_b        (set_b),
+        .out_clip     (out_clip),
+        .in_miss      (in_miss),
         .configured   (configured),
         .en_a         (en_a),
         .en_b         (en_b),
@@ -506,7 +511,8 @@
         .out_data   (out_data),
         .sout_ready (sout_ready),
         .sout_valid (sout_valid),
-        .sout_data  (sout_data)
+        .sout_data  (sout_data),
+        .clip       (out_clip)
     );
 
     // Chains are stitched in the layout.
diff -ru a/rtl/zconv_hold.v b/rtl/zconv_hold.v
--- a/rtl/zconv_hold.v
+++ b/rtl/zconv_hold.v
@@ -11,7 +11,8 @@
     input  wire       in_full,
     input  wire       sout_ready,
     output wire [7:0] hold,
-    output wire       in_slot
+    output wire       in_slot,
+    output wire       in_miss
 );
 
     reg [7:0] hold_q;
@@ -50,6 +51,11 @@
         hold_q <= {8{hold_next}};
     end
 
+    // An input beat misses its slot: the port is ready and has no beat for a
+    // slot that the datapath needs. The port is not ready during a reset, the
+    // memory clear and the settings, so those cycles are never counted.
+    assign in_miss = empty_slot & sin_ready & ~sin_valid;
+
     assign hold    = hold_q;
     assign in_slot = phase_q[0];
 
diff -ru a/rtl/zconv_regs.v b/rtl/zconv_regs.v
--- a/rtl/zconv_regs.v
+++ b/rtl/zconv_regs.v
@@ -18,6 +18,8 @@
     input  wire        dp_rst,
     input  wire        set_a,
     input  wire        set_b,
+    input  wire        out_clip,
+    input  wire        in_miss,
     output wire        configured,
     output wire        en_a,
     output wire        en_b,
@@ -37,7 +39,7 @@
     localparam [7:0]  ADDR_TAPS    = 8'h10;
     localparam [7:0]  ADDR_STATUS  = 8'h20;
 
-    localparam [31:0] ID_VALUE     = 32'h5A43_0001;
+    localparam [31:0] ID_VALUE     = 32'h5A43_0002;
     localparam [1:0]  CTRL_RESET   = 2'b11;
     localparam [3:0]  TAPS_A_RESET = 4'd8;
     localparam [2:0]  TAPS_B_RESET = 3'd4;
@@ -49,6 +51,9 @@
     localparam [2:0]  INDEX_NCO_A  = 3'd2;
     localparam [2:0]  INDEX_NCO_B  = 3'd3;
     localparam [2:0]  INDEX_TAPS   = 3'd4;
+    // Indices 5 to 7 carry a write of STATUS: bit 0 clears CLIP, bit 1 MISS.
+    localparam        STATUS_CLIP  = 3;
+    localparam        STATUS_MISS  = 4;
 
     localparam [1:0]  HOST_IDLE    = 2'd0;
     localparam [1:0]  HOST_SEND    = 2'd1;
@@ -67,7 +72,7 @@
     reg        configured_q;
     reg        wr_ack_q;
     reg        st_req_q;
-    reg [26:0] st_hold_q;
+    reg [28:0] st_hold_q;
 
     // ========================================================================
     // cfg_clk side
@@ -126,6 +131,10 @@
     wire addr_taps   = reg_addr == ADDR_TAPS;
     wire addr_status = reg_addr == ADDR_STATUS;
     wire addr_core   = addr_ctrl | addr_nco_a | addr_nco_b | addr_taps;
+    // A write of STATUS that clears a flag goes to the core like a setting;
+    // one that clears nothing is acknowledged at once.
+    wire status_clear = addr_status & (reg_wdata[STATUS_CLIP] | reg_wdata[STATUS_MISS]);
+    wire addr_sent    = addr_core | status_clear;
 
     // ------------------------------------------------------------------------
     // Register file
@@ -135,7 +144,7 @@
     reg [31:0] nco_b_q;
     reg [3:0]  taps_a_q;
     reg [2:0]  taps_b_q;
-    reg [26:0] st_copy_q;
+    reg [28:0] st_copy_q;
     reg [1:0]  host_state_q;
 
     wire host_accept = (host_state_q == HOST_IDLE) & reg_req;
@@ -170,7 +179,7 @@
     // RUN is masked until the end marker, because the status copy can still
     // hold a word from before a core reset.
     wire        run_seen  = st_copy_q[0] & configured_sync;
-    wire [31:0] status    = {st_copy_q[26:3], 5'd0, st_copy_q[2:1], run_seen};
+    wire [31:0] status    = {st_copy_q[26:3], 3'd0, st_copy_q[28:27], st_copy_q[2:1], run_seen};
 
     reg [31:0] read_value;
 
@@ -285,7 +294,7 @@
             case (host_state_q)
                 HOST_IDLE: begin
                     if (reg_req) begin
-                        if (reg_we & addr_core & ~core_down_sync) begin
+                        if (reg_we & addr_sent & ~core_down_sync) begin
                             host_state_q <= HOST_SEND;
                         end else begin
                             host_state_q <= HOST_DONE;
@@ -315,7 +324,8 @@
 
     always @(posedge cfg_clk) begin
         if (host_accept) begin
-            host_index_q <= reg_addr[4:2];
+            host_index_q <= addr_status ? {1'b1, reg_wdata[STATUS_MISS], reg_wdata[STATUS_CLIP]}
+                                        : reg_addr[4:2];
         end
     end
 
@@ -325,7 +335,7 @@
     always @(posedge cfg_clk) begin
         if (cfg_rst_q) begin
             st_ack_q  <= 1'b0;
-            st_copy_q <= 27'd0;
+            st_copy_q <= 29'd0;
         end else if (st_req_sync & ~st_ack_q) begin
             st_ack_q  <= 1'b1;
             st_copy_q <= st_hold_q;
@@ -506,6 +516,27 @@
     end
 
     // ------------------------------------------------------------------------
+    // Sticky flags
+    // ------------------------------------------------------------------------
+    // A write of STATUS reaches the core as index 5 to 7. A set in the cycle
+    // of the clear wins, so that no event is lost.
+    reg clip_q;
+    reg miss_q;
+
+    wire clear_clip = freq_valid_q & freq_index_q[2] & freq_index_q[0];
+    wire clear_miss = freq_valid_q & freq_index_q[2] & freq_index_q[1];
+
+    always @(posedge clk) begin
+        if (core_rst) begin
+            clip_q <= 1'b0;
+            miss_q <= 1'b0;
+        end else begin
+            clip_q <= out_clip | (clip_q & ~clear_clip);
+            miss_q <= in_miss | (miss_q & ~clear_miss);
+        end
+    end
+
+    // ------------------------------------------------------------------------
     // Status crossing, sending side
     // ------------------------------------------------------------------------
     // The pause after each transfer sets the refresh to about 40 cfg_clk
@@ -513,7 +544,7 @@
     // reset cut short drain before the held word changes.
     reg [8:0] st_gap_q;
 
-    wire [26:0] status_word = {update_frame_q, updates_q, set_b, set_a, ~dp_rst};
+    wire [28:0] status_word = {miss_q, clip_q, update_frame_q, updates_q, set_b, set_a, ~dp_rst};
     wire        st_launch   = ~st_req_q & (st_gap_q == STATUS_GAP) & ~st_ack_sync;
 
     always @(posedge clk) begin
diff -ru a/rtl/zconv_sout.v b/rtl/zconv_sout.v
--- a/rtl/zconv_sout.v
+++ b/rtl/zconv_sout.v
@@ -10,7 +10,8 @@
     input  wire [63:0] out_data,
     input  wire        sout_ready,
     output wire        sout_valid,
-    output wire [63:0] sout_data
+    output wire [63:0] sout_data,
+    output wire        clip
 );
 
     reg        sout_valid_q;
@@ -37,6 +38,21 @@
         end
     end
 
+    // ------------------------------------------------------------------------
+    // Full scale
+    // ------------------------------------------------------------------------
+    // A beat loaded with the largest or smallest 16-bit code in any of its
+    // four words: bits 14:0 all equal and bit 15 their complement.
+    function full_scale;
+        input [15:0] word;
+        begin
+            full_scale = (&word[14:0] | ~|word[14:0]) & (word[15] ^ word[14]);
+        end
+    endfunction
+
+    assign clip = load & (full_scale(out_data[15:0])  | full_scale(out_data[31:16])
+                        | full_scale(out_data[47:32]) | full_scale(out_data[63:48]));
+
     assign sout_valid = sout_valid_q;
     assign sout_data  = sout_data_q;
 
