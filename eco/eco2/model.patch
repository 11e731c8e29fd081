--- a/model/rseq_ref_pkg.sv
+++ b/model/rseq_ref_pkg.sv
@@ -38,6 +38,9 @@
   localparam int WORD_FREE_SLOTS = 24;
   localparam int WORD_PLANE_DROP_FULL = 28;
 
+  // plane 0's buffer-full flag in word 0, plane p's at bit 16 + p
+  localparam int FULL_FLAG_BIT = 16;
+
   typedef struct {
     int unsigned emitted;
     int unsigned holes;
@@ -190,6 +193,9 @@
       words[w] = '0;
     masks = '0;
     masks[NUM_SOURCES-1:0] = enabled;
+    // The buffer-full flags in word 0 depend on the cycle in which the cell is captured, which
+    // the model does not keep, so they stay zero here. The bench checks them against the movement
+    // of words 28 to 31 instead.
     words[0] = {16'h0, tag, 1'b0, CONFIG_SOURCE};
     words[1] = masks[31:0];
     words[2] = masks[63:32];
