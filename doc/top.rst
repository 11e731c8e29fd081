Top level and resequencer core
==============================

The top (``rseq_top``) holds the four plane partitions, the core clock mux
beside the ``core_clk`` pin, the core reset synchronizer and the resequencer
core (``rseq_core``). The core writes each plane's cells into its buffer
macros, links them into per-(source, plane) queues, replays every source's
rotation with a round-robin arbiter and sends the cells out through a small
egress queue. Everything here runs on the core clock (1.054 ns) after the
clock mux. Ports, wire format and configuration are in :doc:`interface`.

A cycle is named by a letter and an offset. A register written "at the end
of" cycle c is seen by logic in cycle c+1. Every macro in this design samples
its inputs at the end of the cycle in which they are presented and returns
read data in the next cycle, and that data is only valid in that one cycle.

Core ports
----------

The core sees the partitions through packed arrays. Plane p uses index p.

================================ ===== ====================================================
Port                             Dir   Meaning
================================ ===== ====================================================
``clk``                          in    Core clock after the clock mux
``rst_n``                        in    Synchronized core reset, active low
``scan_en``                      in    Test enable of the clock gates
``row_valid[3:0]``               in    Row interface of each plane (:doc:`interface`)
``row_first[3:0]``               in
``row_last[3:0]``                in
``row_crc_ok[3:0]``              in
``row_data[3:0][255:0]``         in
``stat_lane_up[3:0][3:0]``       in    Status interface of each plane
``stat_aligned[3:0]``            in
``stat_align_loss[3:0]``         in
``stat_block_drops[3:0][31:0]``  in
``eg_valid``                     out   Egress valid, from a flop masked by the core reset,
                                       so it falls asynchronously when ``core_rst_n`` is
                                       asserted
``eg_ready``                     in    Egress ready
``eg_data[1023:0]``              out   Egress, straight from flops
``eg_header[31:0]``              out
================================ ===== ====================================================

Memories
--------

================================ ===== ================================================
Macro and wrapper                Count Word
================================ ===== ================================================
``fakeram7_64x256``              16    Slice k of plane p: row k of the cell in slot n
(``rseq_ram_64x256``)                  at address n
``fakeram7_64x28``               4     Link word of slot n of plane p: next slot [5:0],
(``rseq_ram_64x28``)                   next cell's F [6] and frame number less twice
                                       the queue's shift [12:7], holes before the
                                       next cell [27:13]
``fakeregfile_64x64``            4     Queue entry of source s on plane p: head [5:0],
(``rseq_regfile_64x64``)               tail [11:6], head holes [31:12], tail holes
                                       [51:32], frame number of the last arrival
                                       [57:52], anchored [58], shift [63:59]. The
                                       head cell's F and frame number, and the
                                       head holes as a 4-bit level, live in the
                                       arbiter's flops
``fakeram7_64x28``               1     Seed entry of source s: LFSR state of the next
(``rseq_ram_64x28``)                   frame [15:0], seed bits 11:0 [27:16]
================================ ===== ================================================

Head holes count the lost positions in front of the head cell (or in front
of the next cell to arrive, when the queue holds none). Tail holes count the
lost positions after the tail cell. Both hold up to 1,048,575. The link word
holds up to 32,767, so a cell that arrives behind more tail holes than that is
kept as a hole too (see Queue engine).

The seed entry keeps the running LFSR state, so the configured seed would be
lost after the first frame. We keep seed bits 11:0 in the entry and seed
bits 15:12 in flops, which lets an enable restart a source at frame 0 with
its seed. The architecture's 12-bit frame count has no reader and is not
kept.

Every write of a queue entry carries the whole entry, so the regfile's write
mask stays open. A read of an entry that is written in the same cycle returns
unknown data, and the design never uses such data (see Forwarding). The
wrappers hold every macro disabled while the core reset is asserted, also in
the first cycle of an asynchronous assertion.

Write side
----------

Slice k of plane p captures row k of every cell of plane p in its write
register (256 bits, clock-gated). The slice index is 0 on ``row_first`` and
counts up with each further row. At row 0 the plane takes a slot, the
lowest-numbered free one, when the header CRC-8 holds and the source is below
``NUM_SOURCES``. The cell keeps the slot until it completes. A ``row_first``
that arrives before ``row_last`` starts a new cell in the same slot, or frees
the slot when the new cell takes none, so an abandoned cell never leaks one.
An abandoned cell is lost without a hole and is not counted. Configuration
cells, cells with a bad header and cells of invalid sources take no slot. A
cell that finds no free slot is marked as full and its rows are not written.

A row with a slot waits in its register until a cycle in which plane p's
buffers are not read, and every waiting slice of the plane writes its macro
in that cycle. The slice's next row arrives four cycles after its capture at
the earliest, so each row must be written within the four cycles after the
one in which it was on the row bus.

=========== ========================================================================
Cycle       Write side of plane p
=========== ========================================================================
A           Row k on the partition's row bus, captured at the end of A. At row 0
            the slot is taken from the free map at the same edge
A+1 .. A+4  The row waits. It is written in the first of these cycles without a
            read of plane p's buffers
=========== ========================================================================

**Write guarantee.** A row that has waited two cycles (captured at the end
of c-2 or earlier and not yet written) asserts plane p's write yield in cycle
c, and the arbiter then grants no cell emission on plane p in c. Emissions
read the buffers two cycles after their grant and nothing else reads them, so
the yield counts every read that can reach the plane. Take a row captured at
the end of A. If reads fill both A+1 and A+2, the row has waited two cycles
in A+2, no grant in A+2 can read in A+4, and the row is written by A+4.

**Completion.** A cell with a slot completes in the cycle in which its row 3
is written, because the write of row 3 also writes every older waiting row
of the plane. A cell without a slot completes in A+1 after its row 3 was on
the bus. At completion:

=============================================== =======================================
Cell                                            Outcome at completion
=============================================== =======================================
Header CRC-8 failed                             Dropped, counted (word 11)
Source 127 on plane 0, CRC-32 holds             Command to the configuration unit
Source 127 on plane 0 with bad CRC-32, or on    Dropped, counted (word 14)
planes 1 to 3
Source 64 to 126 (``NUM_SOURCES`` or more)      Dropped, counted (word 10)
Valid source, with a slot or marked full        Record pushed into the plane's
                                                completion queue
=============================================== =======================================

The record holds the source, slot, F, P and its kind: enqueue (CRC-32
holds), hole after a CRC-32 failure, or hole of a full plane. The completion
queue holds two records. Completions of one plane are at least one cycle
apart and at most two fall in any four consecutive cycles, which the queue
absorbs (an assertion checks that it never overflows).

The free map of each plane has one bit a slot. A slot is taken at row 0 and
returned when its cell is emitted (Q3 of the emission, when the data reaches
the egress queue), discarded, drained, or dropped at Q1. Allocation picks
from the map as it stood at the start of the cycle, so a slot freed in a
cycle is never handed out in the same cycle. A per-plane count of free slots
feeds status words 24 to 27.

Queue engine
------------

Each plane has a queue engine: its queue table, its link macro and a
three-stage pipeline Q1, Q2, Q3 that takes one operation a cycle. An
operation reads the queue entry in Q1, uses the link macro in Q2 and writes
the queue entry back in Q3.

==== ==================================================================================
Op   Meaning
==== ==================================================================================
EMT  Dequeue the head cell for emission (granted by the arbiter)
DSC  Dequeue the head cell and discard it (granted by the arbiter)
SKH  Consume up to 15 head holes (one plane's part of a hole run)
ENQ  Append a completed cell (from the completion queue)
HOL  Append a hole (from the completion queue)
DRN  Remove the head cell, if any, and clear every hole (drain)
==== ==================================================================================

**Issue.** The operation in Q1 of cycle c is, in this order of priority: the
arbiter's grant of cycle c-1 for this plane (EMT or DSC) or the SKH of a hole
run granted in c-3, which never meet, else the head record of the completion
queue (ENQ or HOL), else the drain's request for this plane made in c-1
(DRN). A record whose source is disabled in its Q1 cycle is dropped there:
its slot is freed and it is counted (word 10), and it goes no further. A hole
of a full plane is counted in word 13 and in its plane's word 28 + p, and a
CRC-32 hole in word 12, at Q1. The CRC-32 hole's slot is freed there.

**Stages.**

====== ==============================================================================
Stage  Work
====== ==============================================================================
Q1     Queue table read of the source's entry
Q2     Entry fields, after forwarding (below). EMT, DSC and DRN with cells: link
       read at the head, and EMT also reads the four buffer macros there. ENQ and
       HOL take their frame number (Arrival frames, below), and an ENQ that must
       be kept as a hole becomes a HOL. ENQ into a queue with cells: link write
       at the tail, {new slot, F, frame number, tail holes}. ENQ into an empty
       queue sets the non-empty flag and the head F and frame flags at the end of
       Q2, and HOL into an empty queue sets the hole level there
Q3     Queue table write of the whole entry. EMT, DSC and DRN take the new head,
       its head holes from the link word (F and the frame number plus twice the
       shift go to the arbiter's flops), or mark the queue empty when the head
       was also the tail. Their flags are written at the end of Q3 and their slot is freed.
       EMT's cell data reaches the egress queue then. A cell kept as a hole frees
       its slot here and is counted in word 13 and in word 28 + p
====== ==============================================================================

The fields each operation changes in Q3:

===== ============================================================================
Op    Fields changed in Q3
===== ============================================================================
EMT,  Head was not the tail: head and head holes from the link word.
DSC   Head was the tail: head holes take the tail holes and tail holes become 0,
      the shift is cleared, the non-empty flag is cleared and the hole level
      follows the new head holes. A head taken two frames on (hole count 2 from
      the arbiter) adds 1 to the shift, modulo 32, and 2 to the last
      arrival's frame number
SKH   Head holes minus the run's count for this plane. The hole level follows
      the new head holes, and was already written with them from Q2
ENQ   Queue had cells: tail and tail holes 0. Queue empty: head, tail, and
      tail holes 0 (head holes are kept). Last arrival's frame number and
      anchored flag
HOL   Queue had cells: tail holes plus 1. Queue empty: head holes plus 1. Last
      arrival's frame number and anchored flag
DRN   Head was not the tail: head from the link word, head holes 0.
      Otherwise head holes and tail holes 0 and the queue is marked empty. The hole
      level is cleared
===== ============================================================================

**Forwarding.** The Q2 operation takes its whole entry from the newest of:
the entry that the Q3 operation of the same source writes in this cycle, the
entry that the previous cycle's Q3 operation of the same source wrote (that
write met this operation's read), and the read data. The entry written in Q3
is then always exact, because each operation starts from the exact entry.
The head that addresses the link and buffer macros in Q2 skips a Q3 dequeue's
new head, which comes from the link macro late in the cycle. This is safe
because one queue is never dequeued twice within four cycles (an assertion
checks it). Whether the queue holds cells is the non-empty flag, cleared for
the Q2 operation when the Q3 operation of the same source dequeues its last
cell.

**Flags.** An SKH writes its queue's new hole level from Q2 too, so that a
hole run of the source two cycles later counts the holes left. When a Q2 set
(ENQ or HOL into an empty queue, or an SKH's level) and a Q3 write
(EMT, DSC, DRN or SKH) hit the same queue's flags at one clock edge, the Q2
set of the non-empty flag and hole level wins, because that operation is the later
one. Their other flag fields do not overlap.

**Cases on one queue.**

* ENQ in Q2 while EMT or DSC of the queue's only cell is in Q3: ENQ sees the
  queue empty, writes no link word and makes the new cell the head. The
  holes after the old cell become the new cell's head holes.
* EMT or DSC in Q2 while an ENQ of the queue is in Q3 or was in Q3 in the
  previous cycle: the tail is forwarded, so the dequeued cell is not taken as
  the last one, and the link read sees the link word, which the ENQ wrote in
  its Q2.
* Two ENQ of one queue in consecutive cycles: the second takes the first's
  slot as its tail by forwarding.
* HOL and SKH in adjacent stages: head holes are forwarded, so no hole is
  lost or counted twice.
* Two dequeues of one queue (EMT, DSC, SKH) are never in adjacent cycles,
  which the arbiter enforces and an assertion checks. EMT and DSC, which read
  the link word, are four cycles apart, and the SKHs of one source's hole runs
  at least two. The DRN operations of one queue are four cycles apart.
* ENQ or HOL in Q2 while an ENQ or HOL of the queue is in Q3: the last
  arrival's frame number is forwarded with the entry, so the second arrival
  is numbered from the first.

**Arrival frames.** Each source has an arrival frame number, modulo 64, and a
backlog, and each queue a stale flag, all in flops (``rseq_frames``). ENQ and
HOL number their cell or hole in Q2 from the queue's last arrival (the entry's
last arrival frame, forwarded like the rest of the entry), or from the arrival
frame when the queue is stale, by the tables of :doc:`interface` (Ordering
rule), and clear the stale flag. An alignment loss of plane p sets the stale
flags of all its queues for as long as ``stat_aligned`` is low, and a restart
sets the source's four. An arrival numbered beyond the arrival frame moves it
and the backlog on at the end of Q2, by the largest step of the cycle when
several planes number the same source. The arbiter's frame end of the source
(its expected frame stepping) takes 1 from the backlog. Holes are numbered
like cells, so a plane whose buffer is full still carries its frames on. A
waiting cell's frame number must lie less than 62 frames ahead of the
expected one and at most 2 behind when the arbiter reaches it. Each ENQ and
HOL therefore sets the entry's anchored flag when the backlog is at most 59
frames, or when the queue is not stale, holds a cell or a hole and is
anchored already, and clears it otherwise. An ENQ that would clear it is kept
as a hole, and so is one into a queue that holds cells and more than 32,767
tail holes, which its link word cannot hold. For example, a lone source's
queue that stored cells at a backlog of 50 frames and then took holes while
``eg_ready`` was low stays anchored, and a cell that arrives after the rise
with the backlog at 150 frames is stored behind those holes. The backlog is
19 bits with its sign, which covers four queues' full hole counts.

Arbiter
-------

The arbiter grants at most one source a cycle, round robin over the eligible
sources starting after the last winner, and a second round robin grants at
most one hole skip a cycle to another source. The source's expected plane q
is compared with the head of its queue on q as :doc:`interface` tabulates.
The head's frame number less the source's expected frame number, modulo 64,
is 0 for this frame, 62 or 63 for an earlier frame and 1 to 61 for a later
one:

========================================= =========== =======================
Head of queue (s, q)                      Grant       Position
========================================= =========== =======================
Head holes = 1                            SKH         advances, loss
Head holes > 1                            hole run    advances, loss
Cell of this frame, F = (k < 4)           EMT         advances
Cell of this frame, F = 1, k >= 4         DSC         stays
Cell of this frame, F = 0, k < 4          skip        advances, loss
Cell of a later frame                     hole run    advances, loss
Cell at 63, late flag set, front half     DSC         stays
Other cell of an earlier frame            as 2 frames  by that row
                                          later
Empty, skip due                           skip        advances, loss
========================================= =========== =======================

A head numbered 62 or 63 is compared as 0 or 1, and a head taken as a later
frame so is skipped singly by the first round robin, never by a hole run.
The EMT or DSC that takes such a head sends the engine a hole count of 2, so
that the queue's shift and last arrival move two frames on. The arbiter sets
the source's late flag (``rseq_frames``) at each skip of an empty expected
position, and the source's next DSC clears it. While the flag is set, a head
numbered 63 is discarded instead as the late cell of a skipped position, as
long as the expected position lies in the front half of its frame. Each
source keeps a back-half flag beside its position, written with it from the
stage-1 values (``k + 1 >= FRAME_CELLS/2`` for an advance, from the run's new
position for a hole run, and 0 at a frame end or a restart), so that the
eligibility reads one flop. A head numbered 62 with the late flag set, or 63
from the back half on, belongs to a realigned plane that leads (see
:doc:`interface`, Ordering rule).

The offsets are worked out for every queue at once, from registers: each
queue's head frame less its source's frame gives three flags (0 or 1, 62 or
63, and the lowest bit), and a source's eligibility selects the flags of
its queue on q. Where the grant that the source's registers do not yet hold
crosses the frame end, the expected frame is one on, which takes one off the
offset: 1 is then this frame, and 63 and 0 the two before it. The hole run
reads the later-frame flag of the same offsets.

A skip uses no engine, no buffer and no egress entry. Advancing the
position adds 1 to k and to q modulo 4. At the frame's last position
(k = ``FRAME_CELLS`` - 1) it sets k to 0, q to the next frame's start plane
and adds 1 to the expected frame number, and it clears the "next start
known" flag and asks the seed engine to step the LFSR. A source is eligible
when it is enabled, its queue (s, q) has no EMT or DSC granted in the last
three cycles and no SKH of a hole run in flight (for a new hole run, no SKH in
flight that takes the queue's last head hole), it is not in the first two
stages of a hole run, the next start is known if the grant would advance from
the frame's last position, and its grant's resources are free:

=========== =====================================================================
Grant       Also needs
=========== =====================================================================
EMT         Plane q's write yield and engine yield low, an egress entry free
DSC, SKH    Plane q's engine yield low
hole run    No record kept out of plane q's Q1 and no drain claim
skip        Nothing
=========== =====================================================================

The engine yield of plane p is high in cycle c when the head record of p's
completion queue was kept out of Q1 by a grant in c-1, when the drain claims
plane p in c, or when a hole run in its second stage takes plane p, whose SKH
takes Q1 in c+1. So a record waits at most three cycles for Q1. An egress entry is
free when the output register, the backing entries and the EMT and status
grants of the last three cycles hold fewer than five cells. A pending status
cell takes the grant of a cycle in which an entry is free, ahead of every
source.

**Hole runs.** A lone head hole is skipped by the first round robin like a
cell, back to back with the source's other grants, so a source whose holes
and cells alternate still passes a position a cycle. The sources whose
expected queue starts with more holes, or holds a cell of a later frame,
never ask the first round robin. A second round robin grants one of them a
cycle, beside the first one's grant, and the two never name the same source. The run starts at the source's position and goes
on over the planes in turn while each plane's queue starts with a hole or
holds a cell of a later frame, which means the plane has lost the rest of
this frame. The arbiter keeps each queue's head holes as a 4-bit hole
level, exact from 0 to 13, with 14 for 14 to 29 holes and 15 for 30 or
more. The run is the least of 4 x left + offset over the planes with holes,
where left is the level less the source's holes still in flight (below), or
15 for a level of 15. A source never has more than 15 holes of one plane in
flight (one run or one lone hole skip, and a run takes at most 15 a plane),
so a level of 15 still leaves 15, and while the levels read 15 each run
takes up to 15 holes a plane whatever is still in flight. Level 14 less the
holes in flight is a lower bound, so near the end of a long batch of holes a
run may be shorter than the holes allow, but it never takes a position that
is not a hole. It takes the frame's last position too and crosses the frame end when
the next frame's start plane is known, including a step that the seed engine
writes in the run's G+1, and the source then stands at the next frame's first
position. Otherwise it stops before the last position. A run takes no
position of the next frame. A run from a
later-frame cell takes the holes of the planes after it like any run. A plane
whose queue has an EMT or DSC of the first round robin in flight, a record
kept out of Q1 or a drain claim takes no part. The holes of the source's
earlier runs whose SKH has not yet written the flags are taken off the
levels, and so is a lone hole skip of the source still in flight, so a queue
can take part in runs two cycles apart. A run of up to 60 positions costs
one grant.

While no other source asked the first round robin in the previous cycle, a
head hole of level 2 or more, or a cell of a later frame, is passed by the
first round robin as one position wherever the three planes after the
expected one do not all hold head holes. A lone source then passes such
positions back to back with its cells. The stages of a run:

====== ==============================================================================
Stage  Work
====== ==============================================================================
G      The second round robin grants the source
G+1    The run's length and planes, from the source's state and flags, and
       the planes whose last head hole the run takes
G+2    The new position and plane (after a crossing, the next frame's start
       plane) and the holes to take from each plane. The
       source's state is written. The first round robin yields the run's planes.
       A run that crossed may ask for the next run (an onward run)
G+3    One SKH a plane, with its count of holes, in Q1 of each engine
G+4    Each SKH writes its queue's new hole level from Q2
====== ==============================================================================

The source waits in G+1 and G+2. A grant of the first round robin on a plane
of the run waits until the run's SKH has written its level in G+4, and a new
run waits only for a plane whose last head hole the run takes, so a source
may be granted a run every three cycles. A run that crossed its frame end asks
the seed engine for its step in G+1, and the step is written in G+3. In G+2
the source may ask for an onward run when the run took part of the next
frame's start plane without taking its last head hole, unless a record kept
out of that plane's Q1 cannot go in during G+2, because an SKH or any engine
grant of the first round robin takes Q1 in that cycle. The onward run's G+1 then reads the
new state, counts the step written in the same cycle as known, and can cross
the next frame end too. A lone source at line rate therefore passes a frame
of holes every two cycles, which is as often as the seed engine steps. Holes skipped count in word 7
and the later-frame positions in word 8.

The grant updates, for use in the next cycle, the source's expected plane,
k, expected frame number, the "next start known" flag, the loss flag, the
skip age and the round-robin pointer. The RTL writes a granted source's registers one cycle
late: in the next cycle the arbiter takes the advanced values of that source
straight from its registers, and the stage-1 logic (G+1) reads the grant's own
values from them for the queue engine and the egress header. The position k
and the frame-end flags of the granted source are advanced once, in stage 1,
so each source keeps its frame end and the next frame end as flags.
Everything the arbiter reads is a register:

============================================ =========================================
State                                        Registers
============================================ =========================================
Per source                                   enable, expected plane, k, frame-end flags
                                             (this position and the next), expected
                                             frame number, next start plane and its
                                             known flag, loss, skip age
Per (source, plane)                          non-empty, hole level, head F, head
                                             frame number
Grants of the last three cycles              source, kind and plane, the runs of the
(hole runs: four)                            last four cycles and the planes whose last
                                             head hole each run takes
Per plane                                    waiting rows and their age, blocked
                                             completion record, drain claim, cycles
                                             out of alignment
Egress                                       output valid, backing count
Status request                               pending flag
============================================ =========================================

**Skip time-out.** A shared counter ticks once every T cycles, with T the
quotient ``SKIP_CYCLES``/8 rounded up. A source's skip age counts the ticks
during which it is enabled, its expected queue holds neither a cell nor a
hole, its queue on another plane holds a cell or a hole, and no operation of its
expected queue is in flight. The age returns to 0 whenever that condition
fails and whenever the source is granted. The skip is due when the age
reaches 9, that is after the condition has held for at least 8T + 1 and at
most 9T cycles (257 to 288 cycles for the default of 256), and it is then
granted by the round robin like any other request. While the source's
backlog is more than 30 frames the skip is due at once. It is also due at
once while the expected plane has been out of alignment for 14 cycles, and
another plane's queue of the source holds a cell or a hole with no dequeue
or SKH of the source in flight there. A 4-bit counter per plane counts the
cycles out of alignment up to 15, and the plane counts as settled from the
15th. It covers the rows that had left
the plane before the loss, whose cell or hole reaches its queue within the
top's pipeline. The counter clears when the plane is aligned again, so a
position whose cell was lost while the plane was down and whose turn comes
after the realignment waits for the time-out.

**Loss flag.** Hole runs and skips set the source's loss flag. EMT copies it
into the cell's header bit 10 and clears it. DSC leaves it.

Dequeue and egress pipeline
---------------------------

============ =========================================================================
Cycle        Emission of a cell of source s from plane q
============ =========================================================================
G            Grant (EMT). Source state updated at the end of G
G+1 (Q1)     Queue table read. The egress header is formed from the grant
G+2 (Q2)     Buffer read of all four slices and link read, at the head slot
G+3 (Q3)     Buffer data through the plane mux into the egress queue. Queue table
             write-back, flags, and the slot returns to the free map
G+4          In the egress output register at the earliest
============ =========================================================================

The head is written back in G+3, so the queue can be granted again in G+4.
A lone source moves to another plane with every grant inside a frame and
keeps one grant a cycle. It is held off only when a frame's next start
plane is one of the three planes it used in the last three cycles.

**Egress queue.** The egress holds five cells: the output register
(``eg_data`` and ``eg_header`` straight from flops, and ``eg_valid`` from a
flop masked by the core reset, so it falls asynchronously when
``core_rst_n`` is asserted) and four backing entries used as a ring. Every
arriving cell is written into the backing entry at the ring's tail, and the
output register takes the oldest
cell that it does not yet hold: the backing entry at the head, or the
arriving cell when the ring is otherwise empty. Only the output register's
load enable and the ring pointers depend on ``eg_ready``, which arrives late
in the cycle. A read is granted only against a free entry, so no cell is read
twice and no read is dropped.

The depth covers one cell a cycle. A grant in G lands in G+3 and leaves the
output register at the end of G+4 at the earliest, and the arbiter sees the
freed entry in G+5. So an entry is held for the five cycles G to G+4, and
five entries keep one grant every cycle with ``eg_ready`` high. When
``eg_ready`` falls the backing entries fill, grants stop at five cells, and
nothing is lost.

**Latency.** From the last row in its write register to the egress register,
without contention:

====== ====================================================================
Cycle  Step
====== ====================================================================
A      Row 3 on the row bus, captured at the end of A
A+1    Row 3 written (latency count starts). Completion record pushed
A+2    ENQ in Q1
A+3    ENQ in Q2: the queue's flags are set at the end of A+3
A+4    Grant (G)
A+5    Q1
A+6    Q2: buffer read
A+7    Q3: cell captured in the egress output register
====== ====================================================================

The cell is in the egress register seven cycles after row 3 was captured,
against the 10 allowed. A waiting row adds up to three cycles, a blocked
completion up to two, and arbitration and a full egress queue add their own
waits.

Per-macro access plan
---------------------

Each port's users, by stage. No port has two users in one cycle.

=================== ============ ============================================================
Macro (plane p)     Port         Users and why they never meet
=================== ============ ============================================================
64x256 slice k      single       Q2 read by EMT on plane p, or the slice's write in a cycle
                                 without that read. The write waits, with the write yield
                                 as its bound
64x28 link          single       Q2 only: EMT, DSC or DRN read, or ENQ write. One operation
                                 per stage
64x64 queue table   read         Q1 only, one operation per stage
64x64 queue table   write        Q3 only, one operation per stage. Initialization writes
                                 before any operation
64x28 seed table    single       The seed engine, one access a cycle (below)
=================== ============ ============================================================

Read-modify-writes and their protection:

===================================== =====================================================
Read-modify-write                     Protection
===================================== =====================================================
Queue entry, read Q1, written Q3      Forwarding from Q3 and from the previous Q3 into Q2
Queue's link word (ENQ writes the     One engine per plane orders them. The only-cell case
tail's word, dequeue reads the        is caught in Q2 by the non-empty flag with the Q3
head's)                               dequeue, and the tail by forwarding
Arbiter's queue flags                 The queue is blocked for three cycles after its
                                      dequeue grant, a hole run's planes until the SKH has
                                      written its level from Q2, and Q2 sets win at a
                                      shared edge
Arrival frame and backlog of a        Stepped once when several planes open the same
source                                frame in one cycle
Source state at a frame end           The "next start known" flag blocks the next frame end
                                      until the seed engine has written
Seed entry, read then written         One seed operation at a time
Slot of an abandoned cell             Kept for the next cell, or freed when that cell
                                      takes none. Its rows that still wait are written or
                                      replaced before the next cell of the plane completes
===================================== =====================================================

Cell data needs no bypass, because a slot is enqueued only after its last
row is written.

Seed engine
-----------

The seed engine serves one operation at a time, in this priority: table
initialization, the seed write of a command, restarts and then LFSR steps at
frame ends (each by lowest source number). It starts no restart or step while
a command waits in the configuration unit.

========= ================================= ==============================================
Operation Accesses                          Effect
========= ================================= ==============================================
Init      write entry s in cycle s          State and seed bits set to s + 1
Seed      one write                         State and seed bits 11:0 from the command.
                                            Seed bits 15:12 go into their flops
Restart   read in c, write in c+1           L0 = seed. Expected plane L0[1:0], k 0, frame
                                            0, loss 0. L1 = L0 stepped is written, and its
                                            bits 1:0 become the next start. The source is
                                            enabled at the end of c+1
Step      read in c, write in c+1           The stored state is stepped once and written.
                                            Its bits 1:0 become the next start, now known
========= ================================= ==============================================

A source asks for a step at each frame end. It cannot reach its next frame
end before the step is written, because ``FRAME_CELLS`` is at least 16 and
the source is not eligible at a frame end while its next start is unknown. A
hole run stops before the frame's last position unless the start is known
or written in the run's G+1. A crossing run asks for the step in its G+1, so
the seed engine, which takes two cycles a step, keeps up with an onward run
every two cycles.

Configuration, drain and status
-------------------------------

The configuration unit takes one command from plane 0's completions into its
command register and applies it in cycle K, its first cycle there, or in K+1
when the seed engine is in the write cycle of an operation in K. Commands
arrive at least four cycles apart, so one register is enough.

========= ============================================================================
Command   Action in K (acceptance as in :doc:`interface`)
========= ============================================================================
0x01      ``FRAME_CELLS`` written when every source is disabled, not draining and not
0x02      restarting. ``SKIP_CYCLES`` likewise
0x03      Seed operation when the source is disabled, not draining, not restarting
          and the seed is not zero
0x04      Enabled or restarting source: nothing. Draining source: the enable waits
          for the drain. Otherwise a restart is requested from the seed engine
0x05      Enabled source: enable cleared at the end of K and a drain starts. A
          waiting enable or a requested restart is cancelled. Otherwise nothing
0x06      Status request, unless one is already pending (then refused)
========= ============================================================================

Refused and unknown commands and sources of ``NUM_SOURCES`` or more are
counted in word 14. An enable of an enabled source and a disable of a
disabled one change nothing and are not counted.

**Enable to traffic.** Row 3 of an enable cell is captured at the end of A
and is in its write register in A+1. The cell takes no slot, so it
completes in A+1 and its command enters the command register at the end of
A+1 (K = A+2). The seed engine may start a step or a restart in A+1, and its
write then moves the command to K+1. The restart is requested at the end of
the cycle in which the command is applied. The seed engine starts nothing
while the command waits, and the next command completes in A+5 at the
earliest, so the engine reads the source's entry in the next cycle, A+4 at
the latest, and writes it in A+5, at whose end the source is enabled. A
record enters Q1 at least one cycle after its cell completes, so every cell
of the source that completes in A+5 or later is kept: the enable takes effect
N = 4 cycles after A+1. Restarts go lowest source first, and two restarts
meet only when an enable has waited for a drain. Each restart of a
lower-numbered source served first then adds 2 cycles, and each command
applied meanwhile 1.

**Drain.** The drain takes the draining sources one at a time, lowest
number first. It waits four cycles after the source's enable was cleared, so
that every grant of the source and every ENQ or HOL issued before the disable
has written its queue entry. It then visits the planes in turn, one a cycle
(0, 1, 2, 3, 0, ...). In a cycle in which it visits plane p and the source's
queue on p held a cell or a hole in the previous cycle, it claims plane p: the
arbiter yields plane p's engine in that cycle, and a DRN issues in the next
cycle unless a completion record takes the slot. The claim uses the previous
cycle's flags to stay off the arbiter's one-cycle loop, so the last claim on a
queue may find it empty, and that DRN changes nothing. Each removed cell is counted in word 9 and
its slot is freed. The drain ends in the first cycle in which none of the
source's four queues holds a cell or a hole, no claim or request is pending
and no DRN issued in the last two cycles. A waiting enable then
becomes a restart. Cells of the source that complete during the drain are
dropped at Q1.

**Status cell.** A status request takes the arbiter's next cycle with a free
egress entry and travels the emission pipeline with no engine operation. Its
tag travels with it, so a later request cannot change it. In its G+3 the
status words (:doc:`interface`) are sampled into the egress queue in place of
buffer data, at the edge that ends that cycle (cycle S). Each counter takes an
event of cycle n at the edge that ends cycle n + 1, so the cell holds the
events of cycles up to S - 2, and an event of cycle S - 1, which its counter
takes at the capturing edge itself, shows in the next status cell. A transfer
counts as an event of the cycle after its edge, so word 6 holds the transfers
up to the edge that ends S - 3. Its header carries source 127 and zeros
elsewhere.

**Buffer-full flags.** Plane p's flag (word 0, bit 16 + p) is set at the edge
at which word 28 + p takes a drop, and cleared at the edge that captures a
status cell. A drop taken at that same edge sets it again, since set wins
over clear, and core reset clears it. In each status cell the flag is
therefore 1 exactly when word 28 + p has moved since the cell before, or
since core reset. The flags came
with release 1.4 as a change in the metal layers (``eco/eco2/README.rst``),
so each flag register stands half way between the counts and slice 0 of the
egress.

**Counters.** Each counter adds all of its events of a cycle, one cycle
after they happen. Cells emitted
(word 6) count transfers of traffic cells at the egress. Holes skipped (7)
count SKH grants, skipped positions (8) count skips, and discards (9) count
DSC grants and cells removed by a drain. Holes removed by a drain are not
counted. Alignment losses (words 20 to 23) count ``stat_align_loss`` pulses.
Each plane also has its own count of holes made because its buffer was full
(words 28 to 31). It takes the plane's event of word 13 with the same
one-cycle delay, so the four counts sum to word 13 in every status cell.
The status inputs come straight from the partitions' registers.

Reset and initialization
------------------------

Every control register of the core is cleared by the synchronized core
reset. Its assertion is asynchronous, so ``eg_valid`` is also masked by it
and no cell is taken in the cycle in which the reset arrives. Data registers
(write registers, egress data) have no reset, so ``eg_data`` is unknown until
the first cell.

After reset the core initializes the queue tables (head and tail holes 0 in
all 64 entries of each plane) and the seed table (entry s to s + 1) in 64
cycles, one entry a cycle. No row can enter before this ends: rows are
ignored until then, and a plane's cell tracking starts at the first
``row_first`` after it. A plane delivers its first row only after its lanes
have shown their markers again (:doc:`plane`), so in practice no cell is cut
by this.

Clock gates
-----------

The slice write registers (one gate each) and the egress entries (one gate
per 256 bits of the output register and of each backing entry) sit behind
``rseq_clock_gate`` with ``scan_en`` as test enable.
