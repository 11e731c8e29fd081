--- a/rtl/top/rseq_core.sv
+++ b/rtl/top/rseq_core.sv
@@ -379,6 +379,7 @@
     .skip_cycles(skip_cycles),
     .free_count(free_count),
     .tag(stage3_tag),
+    .capture(stage3_status),
     .words(status_words)
   );
 
--- a/rtl/top/rseq_status.sv
+++ b/rtl/top/rseq_status.sv
@@ -29,6 +29,7 @@
   input  logic [15:0]            skip_cycles,
   input  logic [3:0][SLOT_BITS:0] free_count,
   input  logic [7:0]             tag,
+  input  logic                   capture,
   output logic [31:0][31:0]      words
 );
 
@@ -83,6 +84,21 @@
     end
   end
 
+  // buffer-full flags, status word 0 bits 19:16
+  // Plane p's flag is set at the edge at which its count takes a drop, and cleared at the edge that
+  // captures a status cell (capture is high in that cell's last cycle). A drop taken at the
+  // capturing edge sets it again, so each status cell's flag is 1 exactly when word 28 + p has moved
+  // since the status cell before it, or since core reset.
+  logic [3:0] full_drop_flag;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      full_drop_flag <= '0;
+    end else begin
+      full_drop_flag <= full_drop_held | (full_drop_flag & {4{!capture}});
+    end
+  end
+
   // status words
   logic [63:0] enabled_wide;
   logic [63:0] draining_wide;
@@ -92,7 +108,7 @@
 
   always_comb begin
     words = '0;
-    words[0] = {16'd0, tag, 1'b0, CONFIG_SOURCE};
+    words[0] = {12'd0, full_drop_flag, tag, 1'b0, CONFIG_SOURCE};
     words[1] = enabled_wide[31:0];
     words[2] = enabled_wide[63:32];
     words[3] = draining_wide[31:0];
