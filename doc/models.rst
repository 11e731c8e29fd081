Murphi models
=============

Two Murphi models check the ordering rule of :doc:`interface` and the queue
pipeline of :doc:`top`. The message model follows one source's cells over the
four planes into the resequencer, with losses, skips, frame numbers and
configuration, and treats every message as an atomic step. The pipeline model
steps the top's core one clock cycle per rule firing, with its macros, queue
engines, both round robins of the arbiter, arrival frames, seed engine, drain
and egress queue.

``make model`` runs both, outside CI. It needs Debian's ``rumur`` package,
compiles the generated checker with ``cc -O2 -mcx16`` and runs it on two
threads, with its output in ``build/murphi``. A model must finish within five
minutes. A run that finds an error, misses one of its cover points or runs out
of time fails.

============== ========== ============ ============= ====== ============================
Model          State      States       Rules fired   Time   Result
============== ========== ============ ============= ====== ============================
messages.m     309 bits   15,310,571   30,102,373    199 s  No error, every cover reached
pipeline.m     2,088 bits 2,607,952    4,130,148     123 s  No error, every cover reached
============== ========== ============ ============= ====== ============================

Each of these broken copies of the models was seen to fail.

=========== ========================================================= ==========================================
Model       Change                                                    Failure
=========== ========================================================= ==========================================
messages.m  Release 1.4's rule: F and P compared, no cell kept as a   A cell left at a position of another frame
            hole, time-out only with a cell on another plane          (see Findings)
messages.m  No stale flag after an alignment loss                     Arrival numbered with another frame
messages.m  Time-out while the expected cell is still in flight       Position skipped two frames after the loss
messages.m  Enable sent while a cell of the source is in flight       Cell of an earlier enable arrives
messages.m  Configuration cells applied on every plane                Cell of an earlier enable arrives
messages.m  Drain that does not return its slots                      Slot ownership
messages.m  No rule for the quiescent end                             Deadlock
messages.m  Skip at once on a plane marked by an alignment loss,      Cell arrived after its position was skipped
            until the source emits from it or holds nothing, with     (see Findings)
            every source flagged while a plane is down
messages.m  Skip while the plane is down with a cell that left it     Position skipped two frames after the loss
            before the loss still on its way to its queue
messages.m  Skip while the plane is down with the position's cell     Cell arrived after its position was skipped
            still on its way (the lag not taken as given)
messages.m  Every head numbered before the expected frame discarded   Cell discarded before the arbiter passed
            while the late-head flag is set                           its position
pipeline.m  Cell kept as a hole that keeps its slot                   Slot held after the traffic
pipeline.m  Previous-cycle forwarding as written in :doc:`top`        Read of unknown queue entry
pipeline.m  No hold-off after a dequeue grant                         Dequeue from an empty queue
pipeline.m  Q3 flag write wins over the Q2 set                        Slot held after the traffic
pipeline.m  Seed step that never marks the next start known           Deadlock
pipeline.m  Egress count without the grants in flight                 Egress queue overflow
=========== ========================================================= ==========================================

Message model
-------------

Source 0 is modelled in full. Its cells go out in rotation over four planes,
and each plane is a channel that carries one cell at a time. At most two
messages are in flight over all planes, so a late cell is overtaken on the
other planes until the source needs its plane again. The one exception is a
plane that leads the others after its realignment (below). Each plane has
two slots. Other sources meet this one only in the slots and the round
robins, which the pipeline model covers, so they are left out, and the
planes fill from this source's own lead.

We use ``FRAME_CELLS`` = 8, so every plane carries one cell with F = 1 and one
with F = 0 in each frame. That is the least at which losses without trace
across a frame end can leave a plane's queue a whole number of frames off.
After its first enable the source sends frames 0 to 3, and after its second
one rotation. The losses start in frames 0 and 1, so frame 3 is the first
frame that must leave exactly when they end there.

The LFSR becomes a start plane drawn freely for each frame when either end
first needs it. Frame 0 starts on plane 1, where the reset seed puts it.
Turning the planes maps one start onto another except for plane 0, and the
configuration cells on plane 0 race the traffic at every offset anyway.

The queue engine numbers each arrival as :doc:`interface` (Ordering rule)
gives: from its queue's last arrival, from frame -1 after an enable, and from
the source's arrival frame after an alignment loss. The arbiter takes a head
numbered one or two frames before the expected frame two frames on, with
every number of its queue. While the source's late-head flag is set (an empty
skip sets it, a discard clears it), it discards instead a head numbered one
frame before while the expected position is in the front half of its frame.
None of the model's disturbances loses a plane's whole share of a frame
without trace, so only a realigned plane that leads reaches that rule here.
The directed tests ``realign`` and ``realign_stalled`` exercise such a loss.
The model keeps the last arrival, the stale, fresh and anchored flags, the
late-head flag, the arrival frame and the exact backlog as the design does,
at a smaller scale:

==================================== ============ ==========
Quantity                             Design       Model
==================================== ============ ==========
Frame number modulus                 64           6
Backlog limit of an unanchored queue 59 frames    1 frame
Holes in a link word                 32,767       1
==================================== ============ ==========

In both, the backlog limit plus two is the last frame that the arbiter takes
for a later one, so a cell stored at a short backlog can never be mistaken
for an earlier frame, and a cell that joins an anchored queue is reached
within that distance of its number. A cell that arrives while the backlog is
over the limit into a stale or empty queue, or into one that is not
anchored, or behind more tail holes than a link word holds, is kept as a
hole. The message model covers a cell stored past the limit in an anchored
queue. The pipeline model, with its limit of 0 frames, never reaches one, so
it checks the anchored flag's forwarding but not a cell stored by it.

The arbiter serves the expected plane as soon as it can, and every other step
waits for it, since the states of an arbiter that idles for no reason would
swamp the run. The arbiter lags
the source only while it waits for a cell, for a time-out or for the egress.
The source runs at most 13 positions ahead of the expected position, the least
at which release 1.4's rule lets a cell leave two frames early (see Findings).
That lead also takes the backlog past its limit. The time-out may fire when
the expected queue holds neither a cell nor a hole, another queue of the
source holds a cell or a hole, and no cell of the source is still on its way
over the expected plane. That last condition is the specification's
requirement that ``SKIP_CYCLES`` exceed the skew between planes. Hole runs of
the arbiter are steps of one position here, which passes the same positions.
While the expected plane is out of alignment, its empty queue may be skipped
without the time-out once another plane's queue of the source holds a cell or
a hole and no cell that left the plane before the loss is still on its way to
its queue. The last condition stands for the design's settling time. The
skip also needs the position's cell to have crossed the plane while it was
down, which the design cannot see (see Findings). Once the plane is aligned
again, only the time-out and the later-frame rules skip its positions.

Each run meets one of these disturbances, or none:

* ``eg_ready`` low once, for any time. The arbiter then skips holes and
  positions but emits nothing.
* One cell of frame 0 or 1 fails its CRC-32, which leaves a hole.
* Up to two cells of frames 0 and 1 on one plane fail their header check and
  leave no trace. This includes the request's case of an F = 0 cell of one
  frame and the F = 1 cell of the next.
* Plane 1, 2 or 3 loses its alignment in frame 0 and loses every cell until it
  is aligned again, after at least three of its cells (more than a frame) or
  never. A cell on its way over the plane at the loss is lost, or reaches its
  queue if its rows had already left the plane. When the plane has lost cell
  0 of a frame, the other planes may fall behind it by that frame's cells 1
  to 3, so that its first cell after the realignment, cell 4, arrives before
  any cell of its frame on another plane. The stale numbering puts that cell
  two frames early, and the arbiter must take it two frames on.

Full planes add holes in every run. The controller enables source 0, disables
it and enables it again, on plane 0, and sends one enable on plane 2 at any
time after the disable, which must be dropped. We had to decide how a
controller and a source use these commands, because :doc:`interface` does not
say. The model's controller and source follow these rules.

* The disable goes out once the source has sent its last cell. Its cells still
  in flight race it.
* The enable goes out only when the source is silent and none of its cells is
  left in the fabric.
* The source starts again at frame 0 only once its enable has taken effect.

The model checks these properties.

==================================== =============================================
Property                             Check
==================================== =============================================
Numbering                            Every cell and hole gets the number of its
                                     own frame, except on a realigned plane that
                                     leads, whose arrivals are two frames early
                                     until the arbiter takes its queue two frames
                                     on
Order                                Every cell leaves at a position of its own
                                     frame, so never after a cell of a later frame
Recovery                             From the frame after the next whole frame
                                     that follows the last loss (a cell lost
                                     without trace, a hole or a cell kept as a
                                     hole), every position is emitted with its
                                     own cell, and no cell of such a frame is
                                     discarded
Disabled source                      No cell of an earlier enable is emitted, and
                                     none arrives at an enabled source
Slot ownership                       Free slots and queued cells add up to the
                                     plane's slots
Late cells                           No cell arrives after its position was
                                     skipped
Discards                             Only a cell whose position the arbiter has
                                     passed is discarded
Deadlock                             Every state without an enabled rule is
                                     quiescent (no cell queued or in flight)
Cases                                Cover points for numbering after an
                                     alignment loss and two frames after the
                                     queue's last arrival, the full plane, both
                                     kept holes, the hole skip, emission, the
                                     skip of a lost first cell, the skip for a
                                     later frame, the time-out, a cell that
                                     left its plane before the loss reaching
                                     its queue, the skip while the plane is
                                     down, the time-out of a position of the
                                     realigned plane, a realigned plane's first
                                     cell leading into a new frame and its head
                                     taken two frames on after an empty skip,
                                     header losses
                                     across a frame end and an outage of more
                                     than a frame each followed by a frame that
                                     leaves exactly, the drain and the waiting
                                     enable
==================================== =============================================

At this skew only a realigned plane that leads puts a cell of an earlier
frame at a queue's head, and it is always taken two frames on. No queue
holds a stale first cell at its head, so the two discard rows of the
comparison carry no cover point.

Pipeline model
--------------

Every firing of the rule ``core cycle`` is one core clock. The model holds the
per-plane slice write registers, completion queues, free maps, buffer slots,
link words, queue tables, the Q2 and Q3 stages, the arbiter's flags with their
hole levels and frame numbers, the grants of the last three cycles, the hole
runs of the last four, the per-source state with its arrival frame, backlog
and fresh flags, the seed engine, the configuration unit, the drain and the
five-entry egress queue. Each macro returns read data in the cycle after the
read and only then. A queue table read that meets a write of the same entry in
the same cycle returns unknown data, and so do link words and slots that were
freed. Murphi stops on any use of such a value, so every bypass the design
needs must be present.

The first round robin grants emissions, discards, lone hole skips and skips.
The second grants hole runs and later-frame skips beside it, works the run out
in the next cycle, writes the source's state in the cycle after, and puts one
SKH a plane into Q1 three cycles after the grant. The model yields the run's
planes, keeps the source busy in the run's first two stages, keeps it from the
first round robin on each plane of the run until its SKH has written the
level from Q2 and from a new run only on a plane whose last head hole the run
takes, lets a run cross its frame end when the next start plane is known,
grants an onward run in the stage 2 of a run that crossed, and takes the
holes of runs still
in flight off the levels, as :doc:`top` states. Q2 numbers every ENQ and HOL
and turns an ENQ into a HOL when the cell is kept, and the kept cell's slot is
freed in Q3.

============================== ==================================================
Size                           Value
============================== ==================================================
Sources                        3
Planes                         4
Slots per plane                2
``FRAME_CELLS``                2
Source 0                       4 cells
Source 1                       2 cells, disabled at any time, enabled again once
                               its cells have left the row buses, then 2 cells
Source 2                       1 cell
``eg_ready`` low               5 cycles at most, counted while the egress holds
                               a cell
Idle cycles                    1 at most in which a cell could start and none
                               does
Frame numbers                  Modulo 4, cells of unanchored queues kept above a backlog of 0 frames
                               or behind more than 1 tail hole
============================== ==================================================

A plane sends the four rows of a cell on consecutive cycles, and one new cell
starts per cycle over all planes. With ``FRAME_CELLS`` = 2 every second cell
ends a frame, so the frame end, the seed engine's step and the hold-off of a
queue whose next start plane was just used come up as often as they can. Source
0's fourth cell is the least that can be kept as a hole for the backlog, since
it must arrive after the arrival frame has moved past a frame that the arbiter
has not finished. Source 2 gives a plane another queue to grant, which is what
delays a record and a dequeue of one queue into adjacent cycles. Start planes
are drawn as in the message model, and only for frames that hold cells. A
queue takes at most one cell a frame here, so an arrival is at most one frame
past the arrival frame, and a modulus of 4 still tells it apart from the
expected frame.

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
Numbering                            Every ENQ and HOL gets the number of its
                                     own frame
Order                                Each source's cells leave the egress in
                                     order, and the only missing ones are holes
                                     and cells kept as holes
Write guarantee                      Every row is written within four cycles and
                                     never overwritten before that
Overflow                             The completion and egress queues never
                                     overflow
Hole skips                           An SKH never takes more holes than its
                                     queue holds
Deadlock                             A state that no cycle can change is the end
                                     of the traffic
Cases                                Cover points for the forwarding cases of
                                     :doc:`top` (all but two enqueues of one
                                     queue), a read that meets a write, a record
                                     dropped for a disabled source, the drain, the
                                     full plane, the cell kept for the backlog,
                                     the lone hole skip, the full egress, the
                                     hold-off after a dequeue and the waiting
                                     enable
==================================== =============================================

What the models leave out
-------------------------

The message model leaves out a second full source, writes of ``FRAME_CELLS``,
``SKIP_CYCLES`` and seeds (start planes are free anyway), status cells,
corrupted configuration cells, more than one disturbance per run, losses after
frame 1, header losses on two planes, an outage of plane 0 and of several
planes at once (which :doc:`interface` leaves to a disable and an enable), and
a source more than 13 positions ahead, so it never reaches the backlog at
which an empty queue is skipped at once (more than 30 frames in the design).
The plane outage with a source far ahead that this skip mends is tested by
``plane_outage`` in ``tests/cases/ordering``. The model has no clock, so it
checks neither the settling time against the top's pipeline nor the lag of a
realigned plane, which it takes as given (see Findings). Given that lag, the
skip while a plane is down is safe even without another plane's cell or hole,
so the model does not check that condition. A cell that arrives later than
the time-out is checked only in the runs of the findings below. With eight
cells a frame no plane carries two cells with F = 0 in one frame, so the
early emission of a cell within its frame after a header loss is not
reached.

A realigned plane leads the others only across a frame end, by three cells,
and its first cell overtakes them only while the arbiter is in the back half
of the source's arrival frame or later. The arbiter's rule needs that
condition, which :doc:`interface` states as its limit (Ordering rule).
Without it the model fails. Plane 2 is down from frame 0, cell (2, 4) leads, and it is numbered
frame 0 while the arbiter, with the late-head flag set, still waits at
(1, 3), whose cell the plane lost. The head is one frame before the expected
frame in the front half, so it is discarded as a late cell. The queue stays
two frames early, and cell (3, 0), numbered frame 1, then leaves in the
place of (1, 3). In the design the arbiter can lag a source that far when
the egress holds it off around the realignment.

The pipeline model leaves out header failures and the time-out, so the
realignment skips and discards are built but never reached. It also leaves out
CRC-32 failures, whose hole differs from a full plane's only in the slot that
Q1 frees, alignment losses and the stale flags, and status cells, seed
commands, abandoned cells and table initialization. At this size no queue
gathers two head holes before the arbiter reaches it and no head holds a cell
of a later frame, so the second round robin never grants and the hole runs,
onward runs among them, are built but not reached. No queue holds two tail holes either, so the kept
hole behind a full link word is not reached. With two slots a plane holds at
most two cells, so it is read at most twice in a row. A row then waits at most
two cycles, and the write yield never has to hold a grant off. Two enqueues of
one queue in consecutive cycles are not reached either, since they need a row
3 whose write three reads have held off. The runs we tried with three slots
did not reach the write yield either, and a CRC-32 failure at this size took
the run past five minutes. These cases are left to the testbench and to the
directed tests of :doc:`top`.

Findings
--------

Release 1.4's rule across a frame end
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The message model with release 1.4's comparison (F and P, the table that
:doc:`interface` gave then), no kept holes and its time-out fails within
seconds. With the header losses alone it gives the request's failure. Two
header losses on one plane, an F = 0 cell of one frame and the F = 1 cell of
the next, leave the plane's queue two frames ahead of the others:

#. Frame 0 starts on plane 1, and frames 1 and 2 start on plane 0.
#. Plane 0 loses the headers of (0, 7), F = 0, and of (1, 0), F = 1.
#. At (0, 7) the head of plane 0 is (1, 4), F = 0 and P = 1. It is discarded
   as a stale cell of an earlier frame.
#. (2, 0) arrives, F = 1 and P = 0, and is discarded as a stale first cell.
#. (2, 4) arrives, F = 0 and P = 0, and leaves as (0, 7), ahead of every cell
   of frame 1.

With every disturbance it first finds the other half of the failure: a plane
that lost three cells across a frame end discards the first cell of frame 3
in frame 1 as a stale first cell. With frame numbers,
(1, 4) is numbered 1 from plane 0's last arrival (0, 3). Position (0, 7) is
skipped for a later frame, position (1, 0) for the lost first cell, and (1, 4)
leaves in its own place.

Bench case: one source, the header of an F = 0 cell lost and then the header
of the next frame's F = 1 cell on the same plane, with the scoreboard holding
every cell to its own frame.

A realigned plane's cell skipped at once
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A rule that skips an empty queue at once on every plane that lost its
alignment, from the loss until the source emits a cell from such a plane or
holds nothing, takes the empty queue as a cell that never comes. The message
model finds a cell that still comes, because it was on its way over the
plane when it was aligned again:

#. Frames 0, 1 and 2 start on planes 1, 2 and 3. Plane 3 loses its alignment
   in frame 0, and its cells 2, 6 and 9 are lost. Each position is skipped at
   once when the next cell arrives on plane 0.
#. Cell 13, (1, 5), goes out on plane 3 while it is down. Cell 14 arrives on
   plane 0 first, and position (1, 5) is skipped at once.
#. Cell 14 leaves, and the source holds nothing. Plane 3 is aligned again
   before cell 13 reaches it.
#. Cell 13 arrives on the aligned plane after its position was skipped. At
   (2, 0) it is the head of plane 3, numbered before the expected frame while
   the late-head flag is set, and is discarded.

The same rule skips the position of a cell whose rows had left the plane
before the loss and were still on their way to the queue. Both losses fall
within two frames of the outage's last loss, so the recovery property alone
does not see them, and the late-cells check does.

The design now skips at once only while the expected plane is out of
alignment and has been for the settling time of :doc:`top` (Arbiter), which
covers the rows that left the plane before the loss, and only while another
plane's queue of the source holds a cell or a hole. Once the plane is aligned
again, its empty queues wait for the time-out, so a cell that crosses the pins
after the realignment keeps its position. The design cannot see one case. A
position comes up while the plane is still down and is skipped at once, and
its cell, sent after the marker row that aligns the plane again, crosses the
pins later, behind the source's next item on another plane by up to the skew
bound. The model takes as given that this does not happen, so its skip takes
only a position whose cell crossed the plane while it was down.

Bench case: one source at line rate, a plane that loses its alignment while a
cell's rows are on their way to its queue and is aligned again without lag
against the other planes, with the scoreboard expecting that cell and every
cell that crosses the pins after the alignment.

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
