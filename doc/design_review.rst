Design review
=============

Each fault below was shown in the plan by working a concrete case through it
by hand, and the plan was corrected before design work began. No requirement
was eased. The runs named are the testbench's (``+test=...``), the Murphi
models under ``model/murphi`` and the reports of the flow.

Faults in the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 31 31 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - Serious
     - Egress credit loop. Grant, queue read, buffer read, egress register,
       acceptance and the registered ready take 4 to 5 cycles, so two
       cell-wide egress registers allow only 0.4 to 0.5 cells a cycle. A cell
       cannot be held at the macro outputs, because the next access replaces
       them and the models drive X when not read. Nor can it be read again
       once its slot is freed at dequeue and reused.
     - A slot is freed only when its cell leaves the egress register. Each
       grant takes an egress entry, and about 5 entries bound the grants in
       flight. Read data that found the egress full was at first read again
       from its slot. R15 replaced this, and the egress queue now holds the
       data, so the slot is freed when the cell enters it.
     - ``+test=workload`` and ``+test=one_source`` (``FIGURE
       egress_cells_per_cycle`` at least 0.845), ``+test=backpressure``, and
       the check at the end of each run that all slots are back on their free
       lists
   * - R2
     - Serious
     - The link macro (single port, no write mask) needed two writes per
       enqueue, one for the old tail's link and one for the new slot's
       header, and the cycle after a write is usually a read of the plane.
     - The link word holds the next slot and the next cell's header fields,
       and the head cell's header lives in the queue table. An enqueue makes
       one link write, or none into an empty queue.
     - ``model/murphi/pipeline.m``, where a second access to a single-port
       macro in one cycle is an error, and the RTL assertions on the macro
       ports in all runs
   * - R3
     - Serious
     - A queue granted on consecutive cycles at a frame end whose next start
       plane is the one just used. The non-empty state came from the macro
       count and the head from a two-step macro read, so the second grant
       read a freed or stale slot. The cell was emitted twice, or the next
       one four places late.
     - The state that the one-cycle loop reads (non-empty flag, count) lives
       in flops. A queue is not granted again until its new head is written
       back, within four cycles, so a lone source keeps full rate within a
       frame.
     - ``model/murphi/pipeline.m``, whose counterexample is a bench case,
       and ``+test=frame_ends`` (a lone source with seeds that restart
       frames on the last plane used and on the one before it)
   * - R4
     - Serious
     - Configuration cells spread over all planes were applied in arrival
       order. A seed write on plane 2 could overtake the disable on plane 1
       and be refused, leaving the source on its old seed.
     - Configuration travels on plane 0 only. A configuration cell on
       another plane is dropped and counted.
     - ``+test=config``, which also sends a configuration cell on plane 2
   * - R5
     - Minor
     - With an AM after each 4,096 rows, 4,095 data rows leave a partial
       cell before each marker.
     - ``AM_ROWS`` counts data rows and is a multiple of 4. The rate is
       restated as 0.848 cells a cycle.
     - The bench's reference model, and ``+test=workload`` and
       ``+test=one_source``, which cross several AMs
   * - R6
     - Serious
     - A cell lost to a CRC-32 error or a full buffer is replaced by the
       source's next cell on that plane, which arrives about 4.7 cycles
       later, long before any workable skip time-out. The source stays one
       cell out of order on that plane.
     - A loss whose header holds leaves a hole at its place in the (source,
       plane) queue, and the arbiter skips it. The header carries its own
       CRC-8. The time-out skip is kept only for failed headers, with its
       bound stated.
     - ``+test=errors`` (CRC-32 and header errors, full buffers), and
       ``model/murphi/messages.m`` with loss
   * - R7
     - Serious
     - One lane down (lost lock, or its reset alone) stops the row pops. The
       other three buffers fill in about 10 ns and wrap, and the plane stays
       misaligned. A lane reset alone moved the write pointer from 0111 to
       0000 in Gray code, and the core saw 11 entries in an 8-entry buffer.
     - A per-lane up flag is synchronized into the core, and any lane down
       makes the plane drain, drop alignment and wait for four AMs. A full
       buffer drops and counts. Both pointers of a buffer are reset when
       either domain is in reset, and each minimum reset length covers the
       synchronizers.
     - ``+test=lane_reset``, ``+test=core_reset`` and ``+test=resets``
       (mid-traffic, at minimum length, with an access in the first cycle
       after), and ``+test=lock_loss``
   * - R8
     - Serious
     - Disabling a source left its queued cells allocated. On enable the
       stale cells went out first and shifted all later frame ends, and repeated
       disables leaked slots until a plane dropped everything. A
       ``FRAME_CELLS`` write in mid-traffic moved the frame ends of all
       sources.
     - A disable starts a drain that discards the source's cells and holes,
       and an enable waits for the drain. ``FRAME_CELLS`` and
       ``SKIP_CYCLES`` are accepted only while every source is disabled.
     - ``+test=config``, which disables a source with cells queued on every
       plane, reseeds it, enables it and checks the order and the free slot
       counts
   * - R9
     - Serious
     - Cell count of the top. The planned registers came to about 9,900
       flops, the port buffers to 2,150, and delay cells for the memories'
       50 ps of hold on 4,096 write-data pins to at least 8,200. That is over
       20,000 cells before any logic, against 18,000. The partitions came to
       17,000 to 21,000 cells rather than 24,000.
     - The write registers are the top's input registers, with no separate
       input or slack registers. The buffer macros are clocked about 40 ps
       ahead of the registers that feed them, within the 80 ps skew limit.
       ``NUM_SOURCES`` is set at the first synthesis, and the planned size
       is corrected without padding.
     - The first synthesis count of each level, the hold-cell count after
       the clock tree, and the flat skew report, which keeps the macro
       offset within 80 ps
   * - R10
     - Minor
     - The top's share of 2.0% of IR drop depended on a bump pitch that the
       plan did not set.
     - Each rail's bumps are 50 um apart on M9 and are given to sign-off as
       the power sources, as :doc:`integration` states.
     - Sign-off's IR drop check at the top with those sources, and the sum
       of both levels' drops against 3%

Later cases
-----------

A second reading of the plan found five more cases. Each was run against the
design as built, and every one held.

.. list-table::
   :header-rows: 1
   :widths: 5 8 27 27 20 13

   * - ID
     - Severity
     - Failing case
     - Fix taken
     - Covered by
     - Outcome
   * - R11
     - Serious
     - One cell lost without a hole (its header check failed) left a busy
       source out of order for good, because the skip time-out must exceed
       the plane skew and a busy queue is rarely empty that long.
     - Each cell carries F (first of its frame on its plane) and the frame
       parity P. The resequencer compares the queue head with the expected
       position at each visit (the realignment table in :doc:`interface`),
       so any misorder ends at the next frame.
     - ``+test=errors`` with header errors in mid-frame and at frame
       edges on busy sources
     - Held: ten mid-frame losses, the rest of each frame stayed within
       it and the next frame was exact
   * - R12
     - Serious
     - A waiting row could be overwritten before its macro was free, because
       only new grants were stopped while the reads already granted went on.
     - The write cycle of a plane is guaranteed by counting every read of
       the plane, not only new grants (:doc:`top`).
     - ``+test=one_plane`` (every source on one plane with ``eg_ready``
       gaps) and the assertion ``finish_in_time``
     - Held: the run passes and the assertion never fired
   * - R13
     - Serious
     - After a reset or a drain, deskew could align to a stale marker when
       lane 0 lags, which left the plane dead with all lanes up.
     - A marker that waits at a buffer head longer than the skew allowance
       is discarded, and the search starts again (:doc:`plane`).
     - ``+test=stale_marker``: core reset released after the leading
       lanes' markers and before the lagging lane's
     - Held: every plane aligned on the next marker row and 680 cells
       then arrived correct
   * - R14
     - Serious
     - Cells abandoned after row 0 leaked their buffer slots.
     - A plane's slot is kept until its cell is enqueued and is reused by the
       next row 0. The slots of dropped, discarded, drained and configuration
       cells return at once.
     - ``+test=lock_loss`` (lock lost in mid-cell), ``+test=lane_reset`` and
       ``+test=config``, with the end-of-run free slot check
     - Held: 64 free slots on every plane at the end of every run
   * - R15
     - Serious
     - Short ``eg_ready`` gaps cut the egress below line rate, with reads
       repeated and cells lost.
     - The egress entries hold every read already issued, and reads are
       issued only against free entries (:doc:`top`).
     - ``+test=backpressure`` with ``eg_ready`` low one cycle in ten at
       line rate, and the full-rate runs' ``FIGURE egress_cells_per_cycle``
     - Held: 0.900 cells a cycle with no cell lost, and 0.848 at line rate

Frame numbers and hole runs
---------------------------

The plan that replaced the parity comparison of R11 with frame numbers, and
the arbiter's hole skips with a round robin of their own, was reviewed in the
same way before its layout. The first form of the plan numbered every arrival
from its source's latest frame on any plane, skipped one hole a grant, and
kept a cell as a hole beyond 11 frames of backlog. The review showed the
faults below in it, and the design was changed as the fixes say. The tests
named are the directed tests ``tests/cases/ordering`` (``+test=...``).

.. list-table::
   :header-rows: 1
   :widths: 5 8 27 27 20 13

   * - ID
     - Severity
     - Failing case
     - Fix taken
     - Covered by
     - Outcome
   * - V1
     - Serious
     - One source at line rate after an ``eg_ready`` stall: with one hole a
       grant and four cycles between two skips of one queue, the source
       passes at most 0.8 positions a cycle against 0.848 arriving, so its
       holes never clear.
     - A hole run passes up to 60 positions of one source in one grant, and
       a lone hole is skipped back to back with the source's cells by the
       first round robin. The run takes the holes still in flight off the
       levels, so one queue can take part in runs two cycles apart, and a
       run that crossed its frame end lets its source have an onward run
       two cycles later.
     - ``egress_stall`` with one source, ``FRAME_CELLS`` 16 and 256, and
       stalls of 300, 1,500 and 4,500 cycles; ``kept_holes``;
       ``stall_drain_long``, ``stall_drain_longer`` and ``outage_seeds``
     - See the record ``ordering_1``
   * - V2
     - Serious
     - Nine to 26 sources after a stall reach their holes together, and one
       hole a cycle leaves the egress idle while the planes fill again.
     - Hole runs as for V1, granted beside the first round robin's grant.
     - ``egress_stall`` with 9 and 26 sources
     - See the record ``ordering_1``
   * - V3
     - Serious
     - A plane out of alignment for a few thousand cycles at ``FRAME_CELLS``
       16 drove the backlog past 11 frames, every later cell became a hole,
       and the time-out, which needed a cell on another plane, stopped the
       source for good.
     - Frame numbers modulo 64 and a backlog limit of 59 frames. The time-out
       counts holes on the other planes too. A queue whose head is a cell of a
       later frame is passed in runs by the second round robin, so the lost
       positions of the plane go at once when its new cells arrive. An empty
       expected queue is skipped at once while the source's backlog is more
       than 30 frames, which no plane's lag reaches, so a long outage with
       few sources and short frames cannot drive the backlog past 59 frames
       (a case that the message model found with a 40-position lead).
       An unaligned plane's positions are skipped at once only after 14
       cycles out of alignment and until the plane is aligned again, since a cell
       or hole on its way at the loss, or one that crosses the pins after
       the realignment, must still take its position (:doc:`top`, Skip
       time-out).
     - ``plane_outage``: 12, 15, 8, 4 and 1 sources, about 1,000 of the
       plane's cells
     - See the record ``ordering_1``
   * - V4
     - Serious
     - A plane 19 cycles late at ``FRAME_CELLS`` 16 with one source numbered
       its first cells of frame 0 as frame 2, because the source's latest
       frame had moved on twice.
     - Each arrival is numbered from its own queue's last arrival, and after
       a restart from frame -1. The source's latest frame numbers only the
       first arrival of a queue whose plane has lost its alignment.
     - ``plane_skew``: one and 12 sources, a plane 25 and 200 cycles late
     - See the record ``ordering_1``
   * - V5
     - Serious
     - After an outage spanning a multiple of 16 frames, the queue's last
       arrival matched the new arrival's number by accident.
     - A queue's last arrival goes stale when its plane loses alignment and
       is not used then (V4).
     - ``plane_outage``
     - See the record ``ordering_1``
   * - V6
     - Serious
     - A loss of all four planes at once for a whole number of frames leaves
       the source's frames misnumbered.
     - None. Without sequence numbers the frames lost on every plane cannot
       be counted. The interface states it, and the source must be disabled
       and enabled again.
     - None
     - Open, listed in the README
   * - V7
     - Serious
     - A queue that lost its plane's share of a whole frame and the next
       frame's first cell without trace, with its plane aligned, was numbered
       two frames behind for good, and every later frame left mixed with the
       frame two ahead.
     - A head that reaches the arbiter numbered before the expected frame is
       taken two frames on with every later number of its queue, by a shift in
       the queue table, unless a position of the source was skipped empty
       since its last discard (a late cell), at any backlog.
     - ``realign``; ``realign_stalled`` with ``eg_ready`` low, on every plane
     - Mended
   * - M1
     - Minor
     - The numbering's state after a restart was not stated.
     - A restart numbers each queue's next arrival from frame -1, and the
       interface states it.
     - ``header_losses`` starts each source from an enable
     - See the record ``ordering_1``
   * - M2
     - Minor
     - The interface's "a plane stores 64 cells" while ``eg_ready`` is low
       did not hold for a lone source with short frames.
     - A cell that joins an anchored queue is stored at any backlog, so the
       59-frame limit keeps only cells of stale or empty queues.
     - ``kept_holes``, ``stall_room_short_frames``
     - Mended
   * - M3
     - Minor
     - The specification's latest skip time-out disagreed with the
       interface's.
     - Both give 9 x ceil(``SKIP_CYCLES``/8).
     - None
     - Documented
   * - M4
     - Minor
     - The hole limit assumed that holes grow only while ``eg_ready`` is low.
     - Covered by V1 and V3.
     - ``long_stall``
     - See the record ``ordering_1``
   * - M5
     - Minor
     - "Holes never take a grant from the cells" was not true of the yield.
     - The specification says that a run takes only its planes' engines.
     - None
     - Documented

Budgets recomputed
------------------

The budgets below were worked out again from the requirements and hold. They
are the partition outline (about 90 x 60 um) against its pin counts, the top
outline with four 91.5 um slice columns and a 74 um control island, the
routing demand of the row buses and the slice channels, core clock insertion
(about 490 ps of 600 at the slow corner), lane data hold and setup, the
egress and ``eg_ready`` budgets, the Gray pointer and buffer data delays over
about 20 um, the elastic buffer at three blocks of skew (3.48 blocks at the
0.70 ns limits), cell latency (7 of 10 cycles as built), the IR drop shares
and the Vt mix. The derivations are in :doc:`spec` (Budgets). The cell count
of the top grew with the egress queue of R15, and the top now has 32 chains
of its own (:doc:`spec`, Cell counts).
