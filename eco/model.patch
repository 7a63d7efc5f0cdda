diff -ru a/model/zconv_model_pkg.sv b/model/zconv_model_pkg.sv
--- a/model/zconv_model_pkg.sv
+++ b/model/zconv_model_pkg.sv
@@ -122,6 +122,14 @@
     return {q1, i1, q0, i0};
   endfunction
 
+  // An output beat with a word at either end of the 16-bit range sets STATUS.CLIP.
+  function automatic bit full_scale(bit [63:0] beat);
+    for (int word = 0; word < 4; word++)
+      if (beat[16 * word +: 16] == 16'h7FFF || beat[16 * word +: 16] == 16'h8000)
+        return 1;
+    return 0;
+  endfunction
+
   class zconv_model;
 
     // settings in use from a frame on, in the order entered
