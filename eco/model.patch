diff -ru a/model/caramel_model_pkg.sv b/model/caramel_model_pkg.sv
--- a/model/caramel_model_pkg.sv
+++ b/model/caramel_model_pkg.sv
@@ -93,6 +93,15 @@
     return int'(sat_bits(((h1 * m) >>> 16) + c0, 16));
   endfunction
 
+  // OUTPUT BUS
+  localparam int BUS_WORDS = 11;
+
+  // out_strobe of a bus word, for CTRL.FRAME_STROBE as the framer took it at that word's load.
+  function automatic bit word_strobe(int word, bit frame_strobe);
+    if (word < 0 || word >= BUS_WORDS) return 0;
+    return word == 0 || frame_strobe;
+  endfunction
+
   // FRAME RECORD
   typedef struct {
     longint       tick_cycle;                   // chip time t
