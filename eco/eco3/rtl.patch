diff -ru a/rtl/zconv.v b/rtl/zconv.v
--- a/rtl/zconv.v
+++ b/rtl/zconv.v
@@ -483,6 +483,7 @@
     // ------------------------------------------------------------------------
     wire        out_strobe;
     wire [63:0] out_data;
+    wire [3:0]  out_sat;
 
     zconv_synth u_synth (
         .gclk       (gclk_syn),
@@ -500,7 +501,8 @@
         .en_a       (en_a),
         .en_b       (en_b),
         .out_strobe (out_strobe),
-        .out_data   (out_data)
+        .out_data   (out_data),
+        .out_sat    (out_sat)
     );
 
     zconv_sout u_sout (
@@ -509,6 +511,7 @@
         .hold       (hold[7]),
         .out_strobe (out_strobe),
         .out_data   (out_data),
+        .out_sat    (out_sat),
         .sout_ready (sout_ready),
         .sout_valid (sout_valid),
         .sout_data  (sout_data),
diff -ru a/rtl/zconv_regs.v b/rtl/zconv_regs.v
--- a/rtl/zconv_regs.v
+++ b/rtl/zconv_regs.v
@@ -39,7 +39,7 @@
     localparam [7:0]  ADDR_TAPS    = 8'h10;
     localparam [7:0]  ADDR_STATUS  = 8'h20;
 
-    localparam [31:0] ID_VALUE     = 32'h5A43_0002;
+    localparam [31:0] ID_VALUE     = 32'h5A43_0003;
     localparam [1:0]  CTRL_RESET   = 2'b11;
     localparam [3:0]  TAPS_A_RESET = 4'd8;
     localparam [2:0]  TAPS_B_RESET = 3'd4;
diff -ru a/rtl/zconv_sout.v b/rtl/zconv_sout.v
--- a/rtl/zconv_sout.v
+++ b/rtl/zconv_sout.v
@@ -8,6 +8,7 @@
     input  wire        hold,
     input  wire        out_strobe,
     input  wire [63:0] out_data,
+    input  wire [3:0]  out_sat,
     input  wire        sout_ready,
     output wire        sout_valid,
     output wire [63:0] sout_data,
@@ -39,19 +40,11 @@
     end
 
     // ------------------------------------------------------------------------
-    // Full scale
+    // Saturation
     // ------------------------------------------------------------------------
-    // A beat loaded with the largest or smallest 16-bit code in any of its
-    // four words: bits 14:0 all equal and bit 15 their complement.
-    function full_scale;
-        input [15:0] word;
-        begin
-            full_scale = (&word[14:0] | ~|word[14:0]) & (word[15] ^ word[14]);
-        end
-    endfunction
-
-    assign clip = load & (full_scale(out_data[15:0])  | full_scale(out_data[31:16])
-                        | full_scale(out_data[47:32]) | full_scale(out_data[63:48]));
+    // A beat loaded whose output narrowing saturated in any of its four
+    // words: out_sat is registered with the beat.
+    assign clip = load & |out_sat;
 
     assign sout_valid = sout_valid_q;
     assign sout_data  = sout_data_q;
diff -ru a/rtl/zconv_synth.v b/rtl/zconv_synth.v
--- a/rtl/zconv_synth.v
+++ b/rtl/zconv_synth.v
@@ -18,7 +18,8 @@
     input         en_a,
     input         en_b,
     output        out_strobe,
-    output [63:0] out_data
+    output [63:0] out_data,
+    output [3:0]  out_sat
 );
 
     // ------------------------------------------------------------------------
@@ -171,7 +172,8 @@
         .en_a       (en_a),
         .en_b       (en_b),
         .out_strobe (out_strobe),
-        .out_data   (out_data)
+        .out_data   (out_data),
+        .out_sat    (out_sat)
     );
 
 endmodule
diff -ru a/rtl/zconv_synth_mix.v b/rtl/zconv_synth_mix.v
--- a/rtl/zconv_synth_mix.v
+++ b/rtl/zconv_synth_mix.v
@@ -17,7 +17,8 @@
     input             en_a,
     input             en_b,
     output reg        out_strobe,
-    output reg [63:0] out_data
+    output reg [63:0] out_data,
+    output reg [3:0]  out_sat
 );
 
     // ------------------------------------------------------------------------
@@ -156,10 +157,23 @@
         end
     endfunction
 
+    // A word saturates where its rounded value lies above 32767 or below
+    // -32768. A value that rounds to exactly 32767 or -32768 does not.
+    function saturates15;
+        input signed [33:0] value;
+        reg   signed [33:0] rounded;
+        begin
+            rounded     = (value + 34'sd16384) >>> 15;
+            saturates15 = (rounded > 34'sd32767) | (rounded < -34'sd32768);
+        end
+    endfunction
+
     always @(posedge gclk) begin
         out_strobe <= ~rst & present;
-        if (present)
+        if (present) begin
             out_data <= {narrow15(sum1_im), narrow15(sum1_re), narrow15(sum0_im), narrow15(sum0_re)};
+            out_sat  <= {saturates15(sum1_im), saturates15(sum1_re), saturates15(sum0_im), saturates15(sum0_re)};
+        end
     end
 
 endmodule
