diff -ru a/model/zconv_model_pkg.sv b/model/zconv_model_pkg.sv
--- a/model/zconv_model_pkg.sv
+++ b/model/zconv_model_pkg.sv
@@ -37,13 +37,15 @@
   // ---------------------------------------------------------------------------
   // Narrowing, round half up and saturate
   // ---------------------------------------------------------------------------
-  function automatic longint narrow(longint x, int shift, int width);
-    longint rounded;
+  function automatic longint round_shift(longint x, int shift);
+    return (x + (64'sd1 <<< (shift - 1))) >>> shift;
+  endfunction
+
+  function automatic longint saturate(longint rounded, int width);
     longint top;
     longint bottom;
-    rounded = (x + (64'sd1 <<< (shift - 1))) >>> shift;
-    top     = (64'sd1 <<< (width - 1)) - 1;
-    bottom  = -(64'sd1 <<< (width - 1));
+    top    = (64'sd1 <<< (width - 1)) - 1;
+    bottom = -(64'sd1 <<< (width - 1));
     if (rounded > top)
       return top;
     if (rounded < bottom)
@@ -51,6 +53,10 @@
     return rounded;
   endfunction
 
+  function automatic longint narrow(longint x, int shift, int width);
+    return saturate(round_shift(x, shift), width);
+  endfunction
+
   // ---------------------------------------------------------------------------
   // Sine table
   // ---------------------------------------------------------------------------
@@ -122,12 +128,18 @@
     return {q1, i1, q0, i0};
   endfunction
 
-  // An output beat with a word at either end of the 16-bit range sets STATUS.CLIP.
-  function automatic bit full_scale(bit [63:0] beat);
-    for (int word = 0; word < 4; word++)
-      if (beat[16 * word +: 16] == 16'h7FFF || beat[16 * word +: 16] == 16'h8000)
-        return 1;
-    return 0;
+  localparam bit [31:0] BLOCK_ID = 32'h5A43_0003;
+
+  // Saturation of the output narrowing, bit 2 * word + 1 above 32767 and bit
+  // 2 * word below -32768. Any bit set in a loaded beat sets STATUS.CLIP.
+  function automatic bit [7:0] saturated_ends(quad_t rounded);
+    bit [7:0] ends;
+    ends = '0;
+    for (int word = 0; word < 4; word++) begin
+      ends[2 * word + 1] = field(rounded, word / 2, word % 2) > 32767;
+      ends[2 * word]     = field(rounded, word / 2, word % 2) < -32768;
+    end
+    return ends;
   endfunction
 
   class zconv_model;
@@ -168,6 +180,7 @@
 
     bit [31:0] remix_phase [2];
     bit [63:0] output_beat [$];
+    quad_t     output_rounded [$];
 
     function new(bit [31:0] nco_a = 0, bit [31:0] nco_b = 0, bit [1:0] ctrl = 2'b11,
                  bit [3:0] taps_a = 8, bit [2:0] taps_b = 4);
@@ -502,6 +515,7 @@
         longint    sine [2];
         longint    cosine [2];
         longint    sum [4];
+        longint    rounded [4];
         quad_t     carrier_out [2];
         bit [63:0] packed_beat;
         beat    = output_beat.size();
@@ -528,12 +542,25 @@
           remix_phase[c] += setting(c == 0 ? SET_NCO_A : SET_NCO_B, frame);
         end
         for (int f = 0; f < 4; f++)
-          packed_beat[16 * f +: 16] = 16'(narrow(sum[f], 15, 16));
+          rounded[f] = round_shift(sum[f], 15);
+        for (int f = 0; f < 4; f++)
+          packed_beat[16 * f +: 16] = 16'(saturate(rounded[f], 16));
         output_beat.push_back(packed_beat);
+        output_rounded.push_back(quad(int'(rounded[0]), int'(rounded[1]), int'(rounded[2]), int'(rounded[3])));
       end
       return output_beat[q];
     endfunction
 
+    // the four words of output beat q before the clamp
+    function quad_t output_round_at(int q);
+      void'(output_at(q));
+      return output_rounded[q];
+    endfunction
+
+    function bit [7:0] output_saturation(int q);
+      return saturated_ends(output_round_at(q));
+    endfunction
+
   endclass
 
 endpackage
