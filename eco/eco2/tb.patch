--- a/tb/rseq_tb.sv
+++ b/tb/rseq_tb.sv
@@ -795,6 +795,7 @@
       for (int s = 0; s < NUM_SOURCES; s++)
         high[WORD_PLANE_DROP_FULL + p] += expected[s].open_full(p);
     end
+    mask[0][FULL_FLAG_BIT +: PLANES] = '0;
   endfunction
 
   // A status cell taken in mid-traffic is held to its fixed words, and its
@@ -811,6 +812,8 @@
     bit [31:0] ceiling;
     bit counter;
     bit plane_word;
+    bit [31:0] previous;
+    bit moved;
     string drops;
     if (status_requests.size() == 0)
       fail("status cell with no request");
@@ -827,6 +830,17 @@
       fail($sformatf("status words 28 to 31 sum to %0d, word 13 is %0d", plane_sum,
                      eg_data[32*WORD_DROP_FULL +: 32]));
 
+    // buffer-full flags against the planes' counts
+    // A core reset clears the counts, so the first status cell after it is compared with zero.
+    for (int p = 0; p < PLANES; p++) begin
+      word = eg_data[32*(WORD_PLANE_DROP_FULL + p) +: 32];
+      previous = statuses_seen > 0 ? last_status[WORD_PLANE_DROP_FULL + p] : 0;
+      moved = word != previous;
+      if (eg_data[FULL_FLAG_BIT + p] != moved)
+        fail($sformatf("buffer-full flag of plane %0d is %0d, while word %0d went from %0d to %0d",
+                       p, eg_data[FULL_FLAG_BIT + p], WORD_PLANE_DROP_FULL + p, previous, word));
+    end
+
     for (int w = 0; w < 32; w++) begin
       word = eg_data[32*w +: 32];
       plane_word = w >= WORD_PLANE_DROP_FULL && w < WORD_PLANE_DROP_FULL + PLANES;
@@ -855,12 +869,14 @@
       last_status[w] = word;
     end
     statuses_seen++;
-    drops = $sformatf("%0d, %0d, %0d and %0d", eg_data[32*WORD_PLANE_DROP_FULL +: 32],
+    drops = $sformatf("%0d, %0d, %0d and %0d dropped by full planes, flags %b",
+                      eg_data[32*WORD_PLANE_DROP_FULL +: 32],
                       eg_data[32*(WORD_PLANE_DROP_FULL + 1) +: 32],
                       eg_data[32*(WORD_PLANE_DROP_FULL + 2) +: 32],
-                      eg_data[32*(WORD_PLANE_DROP_FULL + 3) +: 32]);
-    $display("%0.1f ns: status cell %02h checked (%0d cells emitted, %s dropped by full planes)",
-             $realtime, request.tag, eg_data[32*WORD_EMITTED +: 32], drops);
+                      eg_data[32*(WORD_PLANE_DROP_FULL + 3) +: 32],
+                      eg_data[FULL_FLAG_BIT +: PLANES]);
+    $display("%0.1f ns: status cell %02h checked (%0d cells emitted, %s)", $realtime, request.tag,
+             eg_data[32*WORD_EMITTED +: 32], drops);
   endfunction
 
   // configuration
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -64,6 +64,10 @@
   flight. Its words are checked against the bench's own counts.
 * In every status cell, words 28 to 31 (cells dropped by a full buffer on
   planes 0 to 3) sum to word 13 modulo 2^32.
+* In every status cell, bit 16 + p of word 0 (plane p's buffer-full flag) is
+  set exactly when word 28 + p differs from the previous status cell's, or
+  from zero in the first status cell after a core reset. Word 0's exact check
+  leaves out these four bits and holds bits 31:20 at zero.
 
 Each run ends by stopping the traffic and waiting until every cell that was
 sent has left. It then disables every source and asks for a status cell,
@@ -332,6 +336,9 @@
 Full-buffer drops counted per plane in words 28   errors, backpressure,
 to 31, their sum equal to word 13 in every status core_reset (the sum: all)
 cell, and cleared by a core reset
+Buffer-full flags in word 0 set exactly when      all, and the directed test
+words 28 to 31 moved since the previous status    ``tests/cases/drop_flags``
+cell or the core reset
 Acceptance of commands, drain, plane 0 only       config
 (R4, R8)
 Frame end on the plane just used (R3)             frame_ends
@@ -375,7 +382,13 @@
 No status cell is taken in a cycle in which a plane drops a cell because its
 buffer is full. The planes fill only while ``eg_ready`` is low, and no status
 cell can leave then, so the sum of words 28 to 31 is checked against word 13
-only in cells taken after the drops.
+only in cells taken after the drops. For the same reason a buffer-full flag
+whose clear wins over a drop taken at the capturing edge passes every run.
+Every run that drops cells for a full buffer does so on all four planes
+between two status cells, so the flags are only ever seen all set or all
+clear, and two planes' flags swapped pass every run too. The directed test
+``tests/cases/drop_flags`` covers both, with drops on one plane at a time two
+cycles, one cycle and zero cycles before a status cell's capture.
 
 No run delivers a row in the 64 cycles after a core reset in which the top
 writes its tables. The interface specification counts such a cell in status
