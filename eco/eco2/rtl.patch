diff -ru a/rtl/zconv_regs.v b/rtl/zconv_regs.v
--- a/rtl/zconv_regs.v
+++ b/rtl/zconv_regs.v
@@ -536,6 +536,12 @@
         end
     end
 
+    // Set priority, in simulation only
+    clip_set_wins: assert property (@(posedge clk) disable iff (core_rst) out_clip |=> clip_q)
+        else $error("CLIP not set in the cycle after a clipped beat");
+    miss_set_wins: assert property (@(posedge clk) disable iff (core_rst) in_miss |=> miss_q)
+        else $error("MISS not set in the cycle after a missed slot");
+
     // ------------------------------------------------------------------------
     // Status crossing, sending side
     // ------------------------------------------------------------------------
