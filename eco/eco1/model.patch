--- a/model/rseq_ref_pkg.sv
+++ b/model/rseq_ref_pkg.sv
@@ -36,6 +36,7 @@
   localparam int WORD_BLOCK_DROPS = 16;
   localparam int WORD_ALIGN_LOSSES = 20;
   localparam int WORD_FREE_SLOTS = 24;
+  localparam int WORD_PLANE_DROP_FULL = 28;
 
   typedef struct {
     int unsigned emitted;
@@ -45,7 +46,7 @@
     int unsigned drop_source;
     int unsigned drop_header;
     int unsigned drop_crc;
-    int unsigned drop_full;
+    int unsigned drop_full [PLANES];
     int unsigned config_refused;
     int unsigned align_losses [PLANES];
   } counters_t;
@@ -200,12 +201,13 @@
     words[WORD_DROP_SOURCE] = counters.drop_source;
     words[WORD_DROP_HEADER] = counters.drop_header;
     words[WORD_DROP_CRC] = counters.drop_crc;
-    words[WORD_DROP_FULL] = counters.drop_full;
     words[WORD_CONFIG_REFUSED] = counters.config_refused;
     words[WORD_LANES] = 32'h000F_FFFF;
     for (int p = 0; p < PLANES; p++) begin
       words[WORD_ALIGN_LOSSES + p] = counters.align_losses[p];
       words[WORD_FREE_SLOTS + p] = SLOTS;
+      words[WORD_PLANE_DROP_FULL + p] = counters.drop_full[p];
+      words[WORD_DROP_FULL] += counters.drop_full[p];
     end
   endfunction
 
@@ -265,7 +267,7 @@
     int unsigned source;
     position_t queue [$];
     int unsigned holes_skipped;
-    int unsigned full_skipped;
+    int unsigned full_skipped [PLANES];
     int unsigned positions_skipped;
 
     function new(int unsigned source);
@@ -289,6 +291,16 @@
       return count;
     endfunction
 
+    // positions on the plane that may still turn out to be holes of a full buffer
+    function int unsigned open_full(int unsigned plane);
+      int unsigned count;
+      count = 0;
+      foreach (queue[i])
+        if (queue[i].fate == HOLE_OR_SENT && queue[i].plane == plane)
+          count++;
+      return count;
+    endfunction
+
     // Returns an empty string when the cell is the next one due.
     function string match(logic [1023:0] data, logic [31:0] header);
       logic skipped;
@@ -314,7 +326,7 @@
           queue.delete(i);
           repeat (leading_holes) begin
             if (queue[0].fate == HOLE_OR_SENT)
-              full_skipped++;
+              full_skipped[queue[0].plane]++;
             holes_skipped++;
             void'(queue.pop_front());
           end
@@ -328,7 +340,7 @@
       while (queue.size() > 0 && queue[0].fate != SENT
              && !(queue[0].fate inside {UNCERTAIN, HOLE_OR_SENT} && queue[0].data == data)) begin
         if (queue[0].fate == HOLE_OR_SENT)
-          full_skipped++;
+          full_skipped[queue[0].plane]++;
         if (queue[0].fate inside {HOLE, HOLE_OR_SENT})
           holes_skipped++;
         else
@@ -359,7 +371,7 @@
     function string settle();
       while (queue.size() > 0 && queue[0].fate inside {HOLE, HOLE_OR_SENT}) begin
         if (queue[0].fate == HOLE_OR_SENT)
-          full_skipped++;
+          full_skipped[queue[0].plane]++;
         holes_skipped++;
         void'(queue.pop_front());
       end
