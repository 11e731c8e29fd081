--- a/rtl/top/rseq_status.sv
+++ b/rtl/top/rseq_status.sv
@@ -65,6 +65,24 @@
     end
   end
 
+  // drops for a full plane buffer, counted by plane
+  // Each count sees its event one cycle late, as count 7 does, so the four sum to word 13 in
+  // every status cell.
+  logic [3:0] full_drop_held;
+  logic [3:0][31:0] full_drop_count;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      full_drop_held <= '0;
+      full_drop_count <= '0;
+    end else begin
+      full_drop_held <= full_hole;
+      for (int p = 0; p < 4; p++) begin
+        full_drop_count[p] <= full_drop_count[p] + 32'(full_drop_held[p]);
+      end
+    end
+  end
+
   // status words
   logic [63:0] enabled_wide;
   logic [63:0] draining_wide;
@@ -88,6 +106,7 @@
       words[16+p] = stat_block_drops[p];
       words[20+p] = count[9+p];
       words[24+p] = 32'(free_count[p]);
+      words[28+p] = full_drop_count[p];
     end
   end
 
