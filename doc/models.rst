Murphi models
=============

Two Murphi models check the ordering rule of :doc:`interface` and the queue
pipeline of :doc:`top` before the resequencer's RTL is written. The message
model follows one source's cells over the four planes into the resequencer,
with losses, skips and configuration, and treats every message as an atomic
step. The pipeline model steps the top's core one clock cycle per rule firing,
with its macros, queue engines, arbiter, seed engine, drain and egress queue.

``make model`` runs both, outside CI. It needs Debian's ``rumur`` package,
compiles the generated checker with ``cc -O2 -mcx16`` and runs it on two
threads, with its output in ``build/murphi``. A model must finish within five
minutes. A run that finds an error, misses one of its cover points or runs out
of time fails.

============== ========== ============ ============= ====== ============================
Model          State      States       Rules fired   Time   Result
============== ========== ============ ============= ====== ============================
messages.m     205 bits   18,419,056   87,056,166    162 s  No error, every cover reached
pipeline.m     1,603 bits 5,339,932    8,739,160     147 s  No error, every cover reached
============== ========== ============ ============= ====== ============================

Each of these broken copies of the models was seen to fail.

=========== ========================================================= ==================================
Model       Change                                                    Failure
=========== ========================================================= ==================================
messages.m  Time-out while the expected cell is still in flight       Order within one rotation
messages.m  Enable sent while a cell of the source is in flight       Cell of an earlier enable arrives
messages.m  Configuration cells applied on every plane                Cell of an earlier enable arrives
messages.m  Drain that does not return its slots                      Slot ownership
messages.m  No rule for the quiescent end                             Deadlock
pipeline.m  Previous-cycle forwarding as written in :doc:`top`        Read of unknown queue entry
pipeline.m  No hold-off after a dequeue grant                         Hole skipped on a queue without one
pipeline.m  Q3 flag write wins over the Q2 set                        Slot held after the traffic
pipeline.m  Seed step that never marks the next start known           Deadlock
pipeline.m  Egress count without the grants in flight                 Egress queue overflow
=========== ========================================================= ==================================

Message model
-------------

Source 0 is modelled in full. Its cells go out in rotation over four planes,
and each plane is a channel that carries one cell at a time. At most two
messages are in flight over all planes, so a late cell is overtaken on the
other planes until the source needs its plane again. Each plane has two slots.
The other sources appear only as a load that takes one slot of plane 3 at any
time while source 0 has traffic and gives it back at any time. With two full
sources the model ran far past five minutes, and sources meet only in the
slots, so one source against an arbitrary load covers the collisions.

We use ``FRAME_CELLS`` = 12. A header loss misorders cells only when a later
F = 0 cell of the same frame sits on the same plane, which needs at least two
F = 0 cells per plane and frame. At 8 every plane holds one cell of each kind,
and the model never reaches the early emission of :doc:`spec`. At the minimum of 16 a plane holds one more F = 0 cell, which only
repeats the same step. After its first enable the source sends frame 0 and the
first rotation of frame 1, so the model crosses a frame end with both parities.
After its second enable it sends one rotation.

The LFSR becomes a start plane drawn freely for each frame when either end
first needs it. Frame 0 starts on plane 1, where the reset seed puts it. Turning
the planes maps one start onto another except for plane 0, and the
configuration cells on plane 0 race the traffic at every offset anyway.

One cell of a run may be corrupted, either with a hole (CRC-32) or without
(header). Full planes make further holes. The skip time-out may fire when the
expected queue holds neither a cell nor a hole, another queue of the source
holds a cell, and no cell of the source is still on its way over the expected
plane. That last condition is the specification's requirement that
``SKIP_CYCLES`` exceed the skew between planes.

The controller enables source 0, disables it and enables it again, on plane 0.
It also sends one enable on plane 2 at any time, which must be dropped. We had
to decide how a controller and a source use these commands, because
:doc:`interface` does not say. The model's controller and source follow these
rules.

* The disable goes out once the source has stopped. Its cells still in flight
  race it. A source that kept sending would only add cells that are dropped on
  arrival.
* The enable goes out only when the source is silent and none of its cells is
  left in the fabric.
* The source starts again at frame 0 only once its enable has taken effect.

The model checks these properties.

==================================== =============================================
Property                             Check
==================================== =============================================
Order                                Every emitted cell is less than one rotation
                                     (four positions) behind the latest cell
                                     emitted before it (invariant)
No duplicate                         No position is emitted twice
Disabled source                      No cell of an earlier enable is emitted, and
                                     none arrives at an enabled source
Slot ownership                       Free slots, queued cells and the other
                                     sources' slot add up to the plane's slots
Deadlock                             Every state without an enabled rule is
                                     quiescent (no cell queued or in flight)
Table rows                           Cover points for the hole skip, emission,
                                     out-of-order emission, both skips of the
                                     realignment table, the time-out, the full
                                     plane, the drain and the waiting enable
==================================== =============================================

Under the skew assumption the model never reaches the two discard rows of the
realignment table (a stale first cell, a stale cell of an earlier frame), so
they carry no cover point.

Pipeline model
--------------

Every firing of the rule ``core cycle`` is one core clock. The model holds the
per-plane slice write registers, completion queues, free maps, buffer slots,
link words, queue tables, the Q2 and Q3 stages, the arbiter's flags, the
grants of the last three cycles, the per-source state, the seed engine, the
configuration unit, the drain and the five-entry egress queue. Each macro
returns read data in the cycle after the read and only then. A queue table read
that meets a write of the same entry in the same cycle returns unknown data,
and so do link words and slots that were freed. Murphi stops on any use of
such a value, so every bypass the design needs must be present.

============================== ==================================================
Size                           Value
============================== ==================================================
Sources                        3
Planes                         4
Slots per plane                2
``FRAME_CELLS``                2
Source 0                       3 cells
Source 1                       2 cells, disabled at any time, enabled again once
                               its cells have left the row buses, then 2 cells
Source 2                       1 cell
``eg_ready`` low               5 cycles at most, counted while the egress holds
                               a cell
Idle cycles                    2 at most in which a cell could start and none
                               does
============================== ==================================================

A plane sends the four rows of a cell on consecutive cycles, and one new cell
starts per cycle over all planes. With ``FRAME_CELLS`` = 2 every second cell
ends a frame, so the frame end, the seed engine's step and the hold-off of a
queue whose next start plane was just used come up as often as they can. Source
2 gives a plane another queue to grant, which is what delays a record and a
dequeue of one queue into adjacent cycles. Start planes are drawn as in the
message model, and only for frames that hold cells.

The model checks these properties.

==================================== =============================================
Property                             Check
==================================== =============================================
Slot ownership                       A slot is taken only from the free map, a
                                     slot is never freed twice, a row lands only
                                     in the slot its cell owns, and no slot is
                                     held once the traffic is over
Data                                 An emission's buffer read returns the cell
                                     that owns the head slot, with all four rows
                                     written
Order                                Each source's cells leave the egress in
                                     order, and the only missing ones are holes
Write guarantee                      Every row is written within four cycles and
                                     never overwritten before that
Overflow                             The completion and egress queues never
                                     overflow
Deadlock                             A state that no cycle can change is the end
                                     of the traffic
Cases                                Cover points for the forwarding cases of
                                     :doc:`top` (all but two enqueues of one
                                     queue), a read that meets a write, a record
                                     dropped for a disabled source, the drain, the
                                     full plane, the full egress, the hold-off
                                     after a dequeue and the waiting enable
==================================== =============================================

What the models leave out
-------------------------

The message model leaves out a second full source, writes of ``FRAME_CELLS``,
``SKIP_CYCLES`` and seeds (start planes are free anyway), status cells,
corrupted configuration cells and more than one corrupted cell per run. A cell
that arrives later than the time-out is checked only in the runs of the
findings below.

The pipeline model leaves out header failures and the time-out, so the
realignment skips and discards are built but never reached. It also leaves out
CRC-32 failures, whose hole differs from a full plane's only in the slot that
Q1 frees, and status cells, seed commands, abandoned cells and table
initialization. With two slots a plane holds at most two cells, so it is read
at most twice in a row. A row then waits at most two cycles, and the write
yield never has to hold a grant off. Two enqueues of one queue in consecutive
cycles are not reached either, since they need a row 3 whose write three reads
have held off. The runs we tried with three slots did not reach the write yield
either, and a CRC-32 failure at this size took the run past five minutes. These
cases are left to the testbench.

Findings
--------

Queue table forwarding
~~~~~~~~~~~~~~~~~~~~~~

The pipeline model found this against :doc:`top`. The forwarding into Q2
supplies only the fields that the colliding Q3 operation wrote, while the read
that met that write returned unknown data for every field. The trace:

#. Queue (0, 2) holds one cell, and a full-plane hole record of source 0 waits
   in plane 2's completion queue.
#. Cycle c, HOL of that record in Q1. Cycle c+1, HOL in Q2, and the arbiter
   grants EMT on (0, 2).
#. Cycle c+2, HOL in Q3 writes tail holes only, and the EMT in Q1 reads entry
   (0, 2), which returns unknown data.
#. Cycle c+3, EMT in Q2 gets its tail holes by forwarding and no head, so its
   link and buffer reads have no address.

The same happens to EMT, DSC or SKH after an ENQ into a queue that holds cells,
whenever a record of a queue enters Q1 one cycle before a dequeue grant of that
queue. We propose that the previous cycle's Q3 write be kept as the whole
entry, including the head, F, P and head holes that EMT, DSC and DRN take from
the link word, registered at the end of Q3. The same-cycle forwarding can stay
limited to fields held in registers. The model carries this fix. The RTL
already had it when the model ran: the queue engine registers the whole entry
written in Q3 (``q4_entry`` in ``rseq_queue_engine``) and forwards it into
Q2, and :doc:`top` (Forwarding) now says so.

Bench case: a hole or cell record of a queue that enters Q1 one cycle before
that queue's dequeue grant, for example a source whose second cell on a plane
completes while another source's grant holds the plane's engine, so that the
first cell is granted in the next cycle.

A cell later than the time-out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The message model found this against :doc:`interface`, in a run that lets the
time-out fire once while the expected cell is still in flight. A late cell and
a header loss in one frame move a cell five positions out of order, more than
one rotation.

#. Frame 0 starts on plane 1. Cells 0 to 3 leave in order.
#. Cell 4 is still on its way over plane 1 when position 4 times out.
#. Cell 5 fails its header check on plane 2 and leaves no hole.
#. Cell 4 arrives, and the source sends cells 8 and 9.
#. Position 5 finds cell 9 (F = 0, same parity) at the head of plane 2 and
   emits it early. Cells 6 and 7 follow.
#. Position 8 finds cell 4 at the head of plane 1 and emits it, five positions
   behind cell 9.

Without the late cell the model keeps every header loss within one rotation.
We propose that :doc:`interface` give the one-rotation bound for each event
alone and say that a cell later than the time-out, together with a header loss
in the same frame, can leave more than one rotation out of place.

Bench case: one source, cell 4 of a frame held back on its plane past
``SKIP_CYCLES`` and the header of cell 5 corrupted, with the scoreboard
expecting cell 9 before cells 6, 7 and 4.

An enable that races the fabric
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When the controller enables a source again while one of its earlier cells is
still in flight, the drain ends, the source restarts at frame 0, and the old
cell arrives and is taken as a cell of frame 0. An enable on plane 2 would do
the same if it were applied. We propose that :doc:`interface` say that the
controller enables a source only after the source's last cell has left the
fabric, and that the source starts frame 0 only once its enable has taken
effect.

Bench case: disable a source while one of its cells is held back on one plane,
enable it at once, and check that the held cell is not emitted.

Skips and the hold-off
~~~~~~~~~~~~~~~~~~~~~~

An early version of the pipeline model let a skip ignore the three-cycle
hold-off after a dequeue grant, since a skip needs no resource. The skip then
read the flags of a head that was already being dequeued and skipped a position
wrongly. The eligibility list of :doc:`top` applies the hold-off to every
grant, and the RTL must do the same.

Bench case: a lone source whose frame ends on a plane whose last cell was
granted one or two cycles before.

Other decisions
~~~~~~~~~~~~~~~

A disable cancels a waiting enable, as :doc:`top` states, and we propose the
same sentence for :doc:`interface`. The drain's four-cycle wait was never
needed at this size, since the pipeline model also passes without it. The
testbench should disable a source in the cycle after one of its grants.
