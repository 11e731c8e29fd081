Release 1.6 resequencer: a realigned plane that leads, and a cell that lags across the realignment (ordering_7)
===============================================================================================================

A queue whose plane lost its alignment numbers its next arrival from its
source's arrival frame, and takes a later cell (F = 0) of the other parity
as a cell of the frame before, from a plane that lags. When the plane is
aligned again and leads the source's other planes across a frame end, its
first cell is a later cell of the new frame, which that rule numbers two
frames early. On 0af2e2e the arbiter then found the head numbered before
the expected frame. After an alignment loss the source nearly always has an
empty skip since its last discard, so the late flag was set and the cell
was discarded as the late cell of a skipped position. The next cell of the
queue was taken two frames on into the discarded cell's position, and the
plane's later cells of the frame left a rotation early. The figures come
from the ordering bench as ``make ordering`` builds it (Verilator, four
threads).

The tests
---------

``outage_lead`` (in CI, 11 variants): the first case (sources 2, 8, 9,
12, 14 and 16 at ``FRAME_CELLS`` 19 and ``SKIP_CYCLES`` 1500, two runs of
CRC-32 failures on plane 3, the second clearing its delineation, source 9's
(1,16) and (2,0) lost while the plane is down, a pause, the realignment,
then (2,4) crossing plane 3's pins 4 or 10 cycles ahead of (2,1) to (2,3));
six more leads of 2 to 10 cycles at ``FRAME_CELLS`` 19, 32 and 256, with
the source's last cell of the old frame still to come or already gone; and
three lagging planes, whose held-back cell of the old frame crosses about
1,900 cycles behind its source's next cell; and three variants in which
the source still waits at its last position of frame 1 on the leading
plane, in the back half of the frame, with the late flag set, when (2,4)
comes. Source 9's (2,0) must be
skipped, (2,1) must leave with the loss bit, (2,2) to (2,4) with their own
k, the rest of frame 2 in order, and nothing discarded. On 0af2e2e (``make
ordering-lead-before``) the eight leads fail::

    source 9's (2,4) never left; (2,1) to (2,4) must leave in order with their own k
    word 9 counts 1 discarded cells, where none may be

``outage_lag_spread`` (a listed miss, 16 variants): a lane reset
of plane 1 with 14 sources at line rate, ``FRAME_CELLS`` 256 and
``SKIP_CYCLES`` 256, in four draws and in two with plane 1's rows 31 cycles
behind the other planes; and ten directed variants, in which a cell sent on
plane 1 just after the marker row that aligns it again crosses the pins
about 10, 31, 60, 120 or 200 cycles after its source's next cell reached
its queue, with the position coming up before or after the marker row
crosses the pins. Every cell that crosses the pins after the realignment
must leave in its source's order with its own k. Cells that leave early
after a loss of their plane without trace, which the interface allows, are
counted apart.

Fix
---

A late cell lags its position by less than half a frame, so it is numbered
one frame before the expected frame, and only while the source's expected
position is in the front half of its frame. 70657ff therefore discards a
head numbered before the expected frame only when it is one frame before,
the late flag is set and the expected position is below ``FRAME_CELLS``/2.
A head numbered two frames before, or one frame before from the back half
on, is taken two frames on as before the late flag existed. Each source has
a back-half flag, written with its position from the stage-1 values, so the
eligibility reads one flop. The numbering itself is unchanged. The rule
tells a leading plane's cell from a late one by the expected position, so it
holds while the source is within half a frame of its arrivals when the plane
is aligned again, which the interface now states. The message model, given a
realigned plane that leads, passes with the new rule (15,310,571 states,
199 s) and fails with the old one in about a second with ``a cell was
discarded before the arbiter passed its position``. Allowed to lead while
the arbiter waits in the front half of the arrival frame, it fails with the
new rule too (``doc/models.rst``).

The first eight leads all meet the head two frames before the expected one,
so they pass with the back-half flag tied to 0 as well. The three back-half
variants were added for that reason: with the flag tied to 0 they fail, with
(2,4) discarded and word 9 at 1, and with the late flag back in the
comparison of a head two frames before, the first eight fail. They were not
run on 0af2e2e, and ``make ordering-lead-before`` counts only the first
eight.

Results
-------

============================== ===================== =====================
Test                           0af2e2e               70657ff
============================== ===================== =====================
``outage_lead``, 8 leads       fail, 8 of 8          pass
``outage_lead``, 3 lags        pass                  pass
``outage_lead``, 3 back-half   not run               pass
leads
``outage_lag_spread``, lane    pass                  pass
reset, draws 1 to 4
``outage_lag_spread``, plane 1 fail, 2 of 2          fail, 2 of 2 (60 and
31 cycles behind                                     100 cells)
``outage_lag_spread``, cell    pass at 10 cycles,    pass at 10 cycles,
up before the marker row       fail at 31 to 200     fail at 31 to 200
``outage_lag_spread``, cell    pass                  pass
up after the marker row
``make ordering`` (16 tests)   pass                  pass, with
                                                     ``outage_lead`` 17
``make ordering-misses``       fail                  fail, the same figures
                                                     for the drain tests
                                                     and ``outage_late_lag``
============================== ===================== =====================

On 70657ff, a cell whose position came up before the marker row crossed the
pins still leaves a rotation late::

    source 26's (0,64), sent on plane 1 after the marker row, left in cycle 125105 with k 68 and the loss bit 0;
    it must leave after (0,63) with its own k and before (0,65)

The position comes up while the plane is down and is skipped at once, and
its cell, sent after the marker row, arrives later, within the skew bound.
No form of the skip that the arbiter can decide from its flags keeps it: the
position would have to wait until the source's later cells are older than
the skew bound, and the arbiter knows when a queue's head came up, not when
it arrived. Three cheaper forms were worked through and not built. Waiting
until all three other planes hold a cell of the source bounds the lag by
the rotation's own arrival spread, not by ``SKIP_CYCLES``, and at line rate
it slows a lone source whose planes are still settling. A per-source flag
that keeps the skip at once after one time-out lets the source catch up and
skip at once again with no lag in hand. Holding the skip while a marker row
may be near needs the marker's phase from the partition, whose ports are
fixed. An arrival time on each queue head is 128 registers of several bits,
where the top's chains have 9 flops left after this change. The loss stays
open, listed in the README and in ``tb/pending``. The bench drives the core
at its row interface, so the arbiter sees a realignment one cycle after the
rows, and the variants in which the position comes up after the marker row
pass on both RTLs.

Size
----

The synthesis log counts, by draw of the gate order (``-seed``):

============================================ ======== ======== ========
RTL                                          seed 0   seed 1   seed 2
============================================ ======== ======== ========
45237b4                                      64,533   65,277   64,661
First form (late flag also on two frames)    65,583   65,094   65,660
70657ff                                      64,676   65,192   not run
============================================ ======== ======== ========

The flow builds seed 0. A build at the highest effort gave 63,912 for
45237b4 and kept the high-effort draw, 65,583, for the first form.

The drain of a lone source after long stalls at ``FRAME_CELLS`` 16, 18 and
64 was not taken up in this change. Its mend needs about 81 flops, and the
chains now have 9.
