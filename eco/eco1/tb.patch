--- a/tb/README.rst
+++ b/tb/README.rst
@@ -62,14 +62,19 @@
   ``NUM_SOURCES`` or more fails at once.
 * A status cell has the header 127 and the tag of the oldest request in
   flight. Its words are checked against the bench's own counts.
+* In every status cell, words 28 to 31 (cells dropped by a full buffer on
+  planes 0 to 3) sum to word 13 modulo 2^32.
 
 Each run ends by stopping the traffic and waiting until every cell that was
 sent has left. It then disables every source and asks for a status cell,
 which must match exactly: every counter, the enables, ``FRAME_CELLS`` and
 ``SKIP_CYCLES``, lane and alignment state, and 64 free slots on every plane.
 A status cell taken in mid-traffic is held to its fixed words exactly and to
-bounds on its counters. A failed check prints its reason and ``BENCH FAIL``
-and ends the run with ``$fatal``, so the simulator exits non-zero.
+bounds on its counters. A plane's count of full-buffer drops must lie between
+the drops that the bench has settled on that plane and that figure plus every
+cell that the plane may still hold, since any of them may have met a full
+buffer. A failed check prints its reason and ``BENCH FAIL`` and ends the run
+with ``$fatal``, so the simulator exits non-zero.
 
 Losses are injected only where the specification fixes the outcome. A header
 fails on the first four or last four cells of a frame, where the
@@ -88,7 +93,7 @@
 been skipped by time-out. While ``eg_ready`` is low a plane takes 64 cells.
 The five after them may be stored or become holes, depending on whether a
 cell waiting in an egress entry still holds its slot, and the bench counts
-each one as it turns out.
+each one on its plane as it turns out.
 
 In the round-robin phase of ``backpressure`` every cell has arrived and no row
 is being written, so every source with a cell on its expected plane can be
@@ -113,13 +118,17 @@
 core_reset     First a capture phase: traffic at part load on ``scan_clk``, then
                every reset pin low for 100 ns, which must change nothing. Cells
                must leave during it, and a status cell after the drain must
-               match exactly. Back in functional mode, ``core_rst_n`` alone for
-               24 ns in mid-traffic, ``eg_ready`` high throughout. Nothing leaves
-               in reset, the planes realign, the sources are enabled again and
-               traffic resumes. Last, every source sends in rounds with
-               ``FRAME_CELLS`` = 16, so that all 32 frames end within one round,
-               and ``core_rst_n`` falls once eight of those last cells have
-               left, while the seed table still steps the others
+               match exactly. Back in functional mode, ``eg_ready`` low for 400
+               cycles at line rate, so that every plane drops cells with its
+               buffer full, and then ``core_rst_n`` alone for 24 ns, with
+               ``eg_ready`` high from the reset on. Nothing leaves in reset,
+               the planes realign, the sources are enabled again and traffic
+               resumes. Once it has drained, a status cell must match exactly,
+               words 28 to 31 at zero included. Last, every source sends in
+               rounds with ``FRAME_CELLS`` = 16, so that all 32 frames end
+               within one round, and ``core_rst_n`` falls once eight of those
+               last cells have left, while the seed table still steps the
+               others
 lane_reset     One lane's reset alone for 24 ns in mid-traffic. Losses only on
                its plane and only around the event, one alignment loss counted.
                Then the elastic buffers of every plane overflow with the traffic
@@ -156,7 +165,11 @@
 backpressure   Random ``eg_ready`` at part load. Then ``eg_ready`` low one cycle
                in ten at line rate, with no cell lost and at least 0.845 cells
                a cycle over 2,500 cycles. Then 150 cycles of ``eg_ready`` low,
-               and the backlog must leave in round-robin order
+               and the backlog must leave in round-robin order. Last,
+               ``eg_ready`` low for 500 cycles at line rate, so that every
+               plane drops cells with its buffer full. Plane 3 takes no
+               traffic in the last 150 of them, and the sources run ahead to
+               it on planes 0 to 2, so the four planes' counts differ
 stale_marker   Four rounds, one for each lane l. The core reset is held while
                lane l of every plane sends its AM, and is released 3.5 lane
                periods later, which loses that AM by half a period. The other
@@ -193,7 +206,8 @@
 hole skipped (word 7 equal to words 12 and 13 together) and 64 free slots on
 every plane. It asks for a status cell again until both hold. The status
 cell is how a controller reads the block, so the bench looks at nothing
-inside the design.
+inside the design. The full buffers of ``backpressure`` end with the same
+wait.
 
 In ``stale_marker`` lane l of every plane shares one clock, a quarter period
 after lane l - 1, so that AMs can be placed to a fraction of a lane period.
@@ -315,6 +329,9 @@
 in 64, and relock (R7)
 AMs of other lanes deleted                        lock_loss
 Holes, header losses, time-out, full buffers (R6) errors
+Full-buffer drops counted per plane in words 28   errors, backpressure,
+to 31, their sum equal to word 13 in every status core_reset (the sum: all)
+cell, and cleared by a core reset
 Acceptance of commands, drain, plane 0 only       config
 (R4, R8)
 Frame end on the plane just used (R3)             frame_ends
@@ -355,6 +372,11 @@
 high) is left to the scan shift simulation, because the flow stitches the
 chains after placement.
 
+No status cell is taken in a cycle in which a plane drops a cell because its
+buffer is full. The planes fill only while ``eg_ready`` is low, and no status
+cell can leave then, so the sum of words 28 to 31 is checked against word 13
+only in cells taken after the drops.
+
 No run delivers a row in the 64 cycles after a core reset in which the top
 writes its tables. The interface specification counts such a cell in status
 word 10, but the RTL drops it without counting it, and the stale rounds
--- a/tb/rseq_tb.sv
+++ b/tb/rseq_tb.sv
@@ -136,7 +136,7 @@
   int unsigned count_drop_source_uncertain;
   int unsigned count_drop_header;
   int unsigned count_drop_crc;
-  int unsigned count_drop_full;
+  int unsigned count_drop_full [PLANES];
   int unsigned count_config_refused;
   int unsigned count_align_losses [PLANES];
   bit [31:0] block_drop_mask [PLANES];
@@ -768,17 +768,18 @@
     counters.drop_source = count_drop_source;
     counters.drop_header = count_drop_header;
     counters.drop_crc = count_drop_crc;
-    counters.drop_full = count_drop_full;
     counters.config_refused = count_config_refused;
     for (int s = 0; s < NUM_SOURCES; s++) begin
       counters.holes += expected[s].holes_skipped;
       counters.skips += expected[s].positions_skipped;
-      counters.drop_full += expected[s].full_skipped;
       enabled[s] = dut_enabled[s];
     end
     for (int p = 0; p < PLANES; p++) begin
       counters.drop_source += planes[p].fillers_counted;
       counters.align_losses[p] = count_align_losses[p];
+      counters.drop_full[p] = count_drop_full[p];
+      for (int s = 0; s < NUM_SOURCES; s++)
+        counters.drop_full[p] += expected[s].full_skipped[p];
     end
     status_words(tag, enabled, frame_cells, skip_cycles, counters, words);
     for (int w = 0; w < 32; w++) begin
@@ -791,32 +792,56 @@
       low[WORD_BLOCK_DROPS + p] = block_drops[p];
       high[WORD_BLOCK_DROPS + p] = block_drops[p];
       mask[WORD_BLOCK_DROPS + p] = block_drop_mask[p];
+      for (int s = 0; s < NUM_SOURCES; s++)
+        high[WORD_PLANE_DROP_FULL + p] += expected[s].open_full(p);
     end
   endfunction
 
   // A status cell taken in mid-traffic is held to its fixed words, and its
-  // counters only to bounds.
+  // counters only to bounds. A cell the bench has not yet found stored may
+  // have met a full buffer, so a plane's full-buffer count may run ahead by
+  // the cells that the plane still holds for the bench.
   function automatic void check_status();
     status_request_t request;
     bit [31:0] low [32];
     bit [31:0] high [32];
     bit [31:0] mask [32];
     bit [31:0] word;
+    bit [31:0] plane_sum;
+    bit [31:0] ceiling;
     bit counter;
+    bit plane_word;
+    string drops;
     if (status_requests.size() == 0)
       fail("status cell with no request");
     request = status_requests.pop_front();
     if (eg_header != 32'(CONFIG_SOURCE))
       fail($sformatf("status cell header %08h", eg_header));
     expected_status(request.tag, low, high, mask);
+
+    // planes' full-buffer drops against their total
+    plane_sum = 0;
+    for (int p = 0; p < PLANES; p++)
+      plane_sum += eg_data[32*(WORD_PLANE_DROP_FULL + p) +: 32];
+    if (plane_sum != eg_data[32*WORD_DROP_FULL +: 32])
+      fail($sformatf("status words 28 to 31 sum to %0d, word 13 is %0d", plane_sum,
+                     eg_data[32*WORD_DROP_FULL +: 32]));
+
     for (int w = 0; w < 32; w++) begin
       word = eg_data[32*w +: 32];
-      counter = w >= WORD_EMITTED && w <= WORD_CONFIG_REFUSED;
+      plane_word = w >= WORD_PLANE_DROP_FULL && w < WORD_PLANE_DROP_FULL + PLANES;
+      counter = (w >= WORD_EMITTED && w <= WORD_CONFIG_REFUSED) || plane_word;
       if (!request.exact && counter) begin
         if (statuses_seen > 0 && word < last_status[w])
           fail($sformatf("status word %0d went back from %0d to %0d", w, last_status[w], word));
         if (w == WORD_EMITTED && (word > count_emitted || word + 8 < count_emitted))
           fail($sformatf("status word 6 is %0d with %0d cells seen", word, count_emitted));
+        ceiling = high[w];
+        if (plane_word)
+          ceiling += holders[w - WORD_PLANE_DROP_FULL].size();
+        if (plane_word && (word < low[w] || word > ceiling))
+          fail($sformatf("status word %0d is %08h, expected %08h..%08h", w, word, low[w],
+                         ceiling));
       end
       else if (!request.exact && w >= WORD_FREE_SLOTS && w < WORD_FREE_SLOTS + PLANES) begin
         if (word > SLOTS)
@@ -830,8 +855,12 @@
       last_status[w] = word;
     end
     statuses_seen++;
-    $display("%0.1f ns: status cell %02h checked (%0d cells emitted)", $realtime, request.tag,
-             eg_data[32*WORD_EMITTED +: 32]);
+    drops = $sformatf("%0d, %0d, %0d and %0d", eg_data[32*WORD_PLANE_DROP_FULL +: 32],
+                      eg_data[32*(WORD_PLANE_DROP_FULL + 1) +: 32],
+                      eg_data[32*(WORD_PLANE_DROP_FULL + 2) +: 32],
+                      eg_data[32*(WORD_PLANE_DROP_FULL + 3) +: 32]);
+    $display("%0.1f ns: status cell %02h checked (%0d cells emitted, %s dropped by full planes)",
+             $realtime, request.tag, eg_data[32*WORD_EMITTED +: 32], drops);
   endfunction
 
   // configuration
@@ -993,6 +1022,23 @@
     $finish;
   endtask
 
+  // With every cell gone, a status cell must match exactly.
+  task automatic settled_status(bit [7:0] tag);
+    string message;
+    wait_cycles(300);
+    for (int s = 0; s < NUM_SOURCES; s++) begin
+      message = expected[s].settle();
+      if (message != "")
+        fail(message);
+    end
+    request_status(tag, 1);
+    for (int waited = 0; status_requests.size() > 0; waited++) begin
+      @(posedge core_clk);
+      if (waited > 400)
+        fail($sformatf("no status cell for request %02h", tag));
+    end
+  endtask
+
   function automatic void make_uncertain(tx_cell_t entry, int unsigned plane);
     case (entry.kind)
       CELL_TRAFFIC: begin
@@ -1159,14 +1205,15 @@
     for (int s = 0; s < NUM_SOURCES; s++) begin
       expected[s].clear();
       expected[s].holes_skipped = 0;
-      expected[s].full_skipped = 0;
       expected[s].positions_skipped = 0;
       tx_enabled[s] = 0;
       dut_enabled[s] = 0;
       plans[s].seed = 16'(s + 1);
       loose_frame[s] = 0;
-      for (int p = 0; p < PLANES; p++)
+      for (int p = 0; p < PLANES; p++) begin
         loss_count[s][p] = 0;
+        expected[s].full_skipped[p] = 0;
+      end
     end
     for (int p = 0; p < PLANES; p++) begin
       planes[p].cells.delete();
@@ -1175,6 +1222,7 @@
       planes[p].mode = TX_FILLER;
       holders[p].delete();
       count_align_losses[p] = 0;
+      count_drop_full[p] = 0;
       block_drop_mask[p] = '1;
       block_drops[p] = '0;
     end
@@ -1186,7 +1234,6 @@
     count_drop_source_uncertain = 0;
     count_drop_header = 0;
     count_drop_crc = 0;
-    count_drop_full = 0;
     count_config_refused = 0;
     status_requests.delete();
     statuses_seen = 0;
@@ -1453,14 +1500,24 @@
     startup(16);
     wait_cycles(300);
     capture_mode();
-    wait_rows_to_marker(250, 700);
+
+    // The core reset falls while every plane drops cells for a full buffer, so it must clear
+    // words 28 to 31 with drops still in flight.
+    for (int p = 0; p < PLANES; p++)
+      planes[p].fill_idle_rows = 0;
+    wait_rows_to_marker(600, 1050);
+    ready_mode = READY_LOW;
+    wait_cycles(400);
     @(posedge core_clk);
     #(random.uniform() * core_period);
-    $display("%0.1f ns: core reset", $realtime);
+    $display("%0.1f ns: core reset with every plane full", $realtime);
     for (int p = 0; p < PLANES; p++)
       markers[p] = planes[p].markers;
     core_rst_n = 0;
     core_cleared();
+    ready_mode = READY_ALWAYS;
+    for (int p = 0; p < PLANES; p++)
+      planes[p].fill_idle_rows = 1;
     #(RESET_NS);
     core_rst_n = 1;
     wait_all_markers(markers);
@@ -1481,6 +1538,7 @@
     for (int p = 0; p < PLANES; p++)
       planes[p].fill_idle_rows = 0;
     drain_traffic(2000);
+    settled_status(8'h49);
     disable_all();
     set_frame(16, DEFAULT_SKIP_CYCLES);
     for (int s = 0; s < NUM_SOURCES; s++)
@@ -1757,8 +1815,16 @@
     wait_cycles(300);
 
     // full plane buffers while eg_ready is low
+    fill_planes(500, 8'h40);
+    traffic_on = 1;
+    wait_cycles(600);
+  endtask
+
+  // Traffic goes on with eg_ready low for the cycles given and then stops. The cells past each
+  // plane's 64 slots and the egress entries are holes.
+  task automatic fill_planes(int unsigned cycles, bit [7:0] tag);
     ready_mode = READY_LOW;
-    wait_cycles(500);
+    wait_cycles(cycles);
     traffic_on = 0;
     while (!all_sent())
       @(posedge core_clk);
@@ -1775,18 +1841,18 @@
           if (expected[holder.source].queue[j].serial == holder.serial)
             expected[holder.source].queue[j].fate = fate;
         if (fate == HOLE)
-          count_drop_full++;
+          count_drop_full[p]++;
       end
     end
-    $display("%0.1f ns: %0d cells found a full buffer", $realtime, count_drop_full);
+    $display("%0.1f ns: %0d, %0d, %0d and %0d cells found a full buffer on planes 0 to 3",
+             $realtime, count_drop_full[0], count_drop_full[1], count_drop_full[2],
+             count_drop_full[3]);
 
     // Every queued hole takes a grant of its own, so the egress stays well
     // below line rate while the holes of the full buffers wait, and the
     // planes would fill again. Line-rate traffic resumes once they have gone.
     ready_mode = READY_ALWAYS;
-    wait_backlog(8'h40);
-    traffic_on = 1;
-    wait_cycles(600);
+    wait_backlog(tag);
   endtask
 
   // The bench sees the backlog at the ports alone: every cell it sent has
@@ -2005,6 +2071,18 @@
     $display("%0.1f ns: %0d cells left in round-robin order", $realtime, order_checked);
     if (order_checked < 64)
       fail($sformatf("only %0d cells checked for round-robin order", order_checked));
+
+    // eg_ready low until every plane drops cells. Plane 3 takes no traffic in the last 150
+    // cycles, so the sources run ahead to it on planes 0 to 2, and the four planes drop
+    // different numbers of cells.
+    ready_mode = READY_LOW;
+    traffic_on = 1;
+    wait_cycles(350);
+    planes[3].mode = TX_BLOCKED;
+    wait_cycles(150);
+    traffic_on = 0;
+    planes[3].mode = TX_NORMAL;
+    fill_planes(0, 8'h48);
   endtask
 
   // One round holds the core reset while lane `early` of every plane sends its marker. The marker
