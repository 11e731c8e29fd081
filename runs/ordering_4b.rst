Release 1.6 resequencer: a queue numbered two frames early, and cells kept with room (ordering_4b)
==================================================================================================

Two defects of the resequencer that main (e3d1153, the same RTL as 800efa2)
still failed are mended in the RTL. All figures come from the ordering bench
as ``make ordering`` and ``make ordering-misses`` build it with four threads,
from synthesis of the top by ``make rseq_top-synth THREADS=4``, and from the
state of the branch named in each table.

A queue numbered two frames early
---------------------------------

A queue that loses its plane's share of a whole frame and the next frame's
first cell without trace numbers its next arrival two frames early. The
queue engine realigned such an arrival only while the source's backlog was
at most one frame, so with ``eg_ready`` low while the frames arrived the
queue's cells were stored with numbers two frames low, plane 2's cells of
frame 2 were discarded as stale and frames 3 on left in the places of frame
1 on.

The arbiter now takes a head numbered one or two frames before the expected
frame two frames on, since no cell within the skew bound can reach the head
that early. The exception is a head after an empty-position skip, which may
be the late cell of that position: the source's late flag, which the skip
sets, now stays up until the source's next discard, and such a head is
discarded as before. The EMT or DSC that takes an early head sends the
engine a hole count of 2, and the engine adds one to the queue's shift (two
bits in the queue table's spare bits) and two to its last arrival. Link
words hold the cell's number less twice the shift, and the engine adds it
back on the read. The arrival-time realignment and the backlog's none and
one flags are gone, since the arbiter covers them at any backlog.

Cells kept with room
--------------------

A cell was kept as a hole while its source's backlog was over 59 frames,
because a number modulo 64 can only be compared within 61 frames. That
limit matters only where the positions in front of a cell may have passed
without trace: in a stale queue, or one that was empty. A queue is now
anchored (one bit in the spare bits) while its items follow in one chain
from an arrival at a backlog of 59 frames or less, and a cell that joins an
anchored queue is stored at any backlog. After a stall a lone source's
queues hold their stored cells and then holes, so the cells that arrive
after the rise join those chains.

Flops and cells
---------------

The two spare-bit fields cost 24 flops in the engines' Q3 and Q4 entry
registers, and the arbiter's realign flag one more. The engines' Q3 register
of the dequeued head (``q3_removed``, 24 flops) always equalled the entry's
own head for a dequeue, since no queue is dequeued twice within four cycles,
and is taken from ``q3_entry`` instead. A first form that kept the
arrival-time realignment beside the arbiter's rule synthesized to 64,218
cells (804 over e3d1153), and was cut back::

    cells 62804
    registers 15973
    Note: [FLOW-040] 62804 cells, 15973 of them registers, area 46892.7; the clock of 1054 ps is met with 0 ps to spare

The latest path (``u_arbiter.plane[52]`` to ``granted_timeout``, slack
+0.4 ps) is the same kind of path that set the estimate on e3d1153 (+1.1 ps).

Results
-------

================================================ ========================= =========================
Case                                             e3d1153                   This branch
================================================ ========================= =========================
realign_stalled, the given losses, eg_ready low  93 cells after a later    0, frames 3 to 9 whole
                                                 frame, 111 of 112 out
Same with frame 5 lost too                       93, 47 of 48 out          0, frames 7 to 9 whole
Six more seeds, planes 0 to 3, frames 1 to 4     60 to 96, every variant   0, whole from two frames
                                                 broken                    after the loss
stall_room_short_frames, cells lost with room    420 / 380 / 555 / 540 /   0 in each
(16 x 2,165, 20 x 2,400, 16 x 2,760, 20 x 3,222, 660 / 931, the latest 465
16 x 3,300, 20 x 6,000 cycles low)               to 1,113 cycles after the
                                                 rise
kept_holes, FRAME_CELLS 16, cells kept with room 282                       0
outage_drain (a listed miss of the drain)        75 (FRAME_CELLS 36), 512  the same
                                                 (14 sources)
Synthesized cells, top                           63,414                    62,804
Top flops (DFFHQN + DFFASRHQN)                   15,970 + 2                15,971 + 2
Synthesis estimate, clock slack                  +1.1 ps                   +0.4 ps
================================================ ========================= =========================

In every ``realign_stalled`` variant the cells that leave are exactly the
ones sent less the five or ten header losses (155 or 150 of 160). The
figures on e3d1153 come from the same bench built on that commit's RTL.

Also run on this branch: ``make ordering`` (eleven tests pass),
``make ordering-release15`` (every new variant fails on release 1.5),
``make latency`` (7 cycles), ``make crc-errors``, ``make drop-counts``,
``make drop-flags``, and sign-off's lock, design and bench checks on the RTL
(``signoff run signoff/rseq_top.toml --only lock,design,bench``, 32 of 32
bench items, 0.848 cells a cycle). ``make model`` passes both Murphi
models with the new rules: messages 11,840,325 states in 118 s (15,074,150
before, whose arrival-time realignment and second late flag are gone) and
pipeline 2,607,952 states in 103 s (2,575,235 before). The pipeline model,
at a backlog limit of 0 frames, never stores a cell past the limit, and a
cover of it there was taken out after it went unhit; the message model
covers it.

Not run: ``make ordering-release14``, sign-off's coverage and mutant checks,
equivalence, and any layout. The egress stall test still bounds a kept cell
by the old 59-frame rule, so for many sources only ``kept_holes`` and the
stall tests with one source hold the anchored rule.
