Release 1.6 resequencer: repeated frame losses, the drain at long frames and outages with many sources (ordering_5)
=====================================================================================================================

Three losses of good cells on 56cc482's RTL, each on legal input, and
three directed tests that show them. The RTL of dbf5c5f mends two of them
and part of the third. The figures come from the ordering bench as ``make
ordering`` builds it (Verilator, four threads). ``make
ordering-defects-before`` builds 56cc482's RTL and passes only when each
new test fails there with its own rule's line in every variant that holds
the fault (9, 12 and 6 variants); it passed.

Repeated whole-frame losses
---------------------------

``realign_repeated``: one source at ``FRAME_CELLS`` 16, ``eg_ready`` low
until the last cell, and on one plane the header CRC-8 fails on every cell
of frames 1, 3, 5, 7 and 9 and on the first cell of frames 2, 4, 6, 8 and
10 (three to seven such losses, every plane, four seeds).

Cause. The queue's two-frame shift was two bits and stopped at three, so
after a fifth loss while the queue held cells its heads read four frames
early. The arbiter took that offset of 60 as a later frame and skipped the
plane's positions; its good cells never left.

Fix. The shift is five bits and wraps at 32, since twice it is a frame
number modulo 64. It fills the queue table's three spare bits, and the Q3
and Q4 entry registers of the four engines grow by 24 flops.

Drain after long stalls
-----------------------

``stall_drain_bounds``: one source at line rate, ``eg_ready`` low for L
cycles after 1,500 cells, at ``FRAME_CELLS`` 16 (L from 9,000 to 24,000,
four draws at 9,000), 32, 36 and 40. No cell that arrives more than 1,700
cycles after the rise (L / 8 + 200 after a stall over 12,000 cycles) may be
lost.

Cause at ``FRAME_CELLS`` 32 and more. The hole level of a queue stopped at
15, and an onward run took the holes of the run before it, still in flight,
off that level, so it stopped at 4 x (15 - 8) = 28 positions. The last four
positions of the frame then waited about five cycles for a new grant (two
frames in nine cycles). A bench-only monitor on the arbiter showed it::

    run 14203 pos 0  len 32 cross 1  levels ffff pending 1100 left eeff
    run 14205 pos 0  len 28 cross 0  levels ffff pending 8888 left 7777
    run 14210 pos 28 len 4  cross 1  levels ffff pending 0000 left ffff

Fix. The 4-bit level is exact up to 13, 14 stands for 14 to 29 head holes
and 15 for 30 or more. A source has at most 15 holes of a plane in flight
(one run, whose count a plane is at most its level left, or one lone hole),
so a level of 15 leaves 15 whatever is in flight, and 14 less the holes in
flight stays a lower bound. No flop is added.

Cause at ``FRAME_CELLS`` 16, not mended. Every run there is a whole frame,
one every two cycles, which is as often as the seed table steps (a step
reads the table in one cycle and writes it in the next). That passes eight
positions a cycle, and the cells that arrive beyond the planes' room while
the stall's holes pass are lost and make a second batch of holes. A rough
model of the drain puts the rate that the bounds need at 10 to 12 positions
a cycle. That takes runs across two frame ends, with the start plane of the
frame after next (one more bit a source from the LFSR), a step of two
frames, and a second stage of the run that extends it: about 81 flops of the
85 left in the top's chains, and a change on its worst path. It was not
built. At ``FRAME_CELLS`` 64 a frame is longer than a run's 60 positions;
after the 60-position run every plane counts as spent, since 15 is only a
lower bound, and the last four positions wait for a new grant.

Outage with many sources
------------------------

``outage_sources``: 13 or 14 sources at line rate, ``FRAME_CELLS`` 256,
lanes within +/-100 ppm, one lane of plane 1, 2 or 3 in reset for 25 to 35
ns after 2,000 cells, and 6,000 cells after the plane is aligned again
(status word 15). ``outage_drain``'s variants are the one-source and
14-source cases of ``ordering_4a``.

Cause. While the plane was unaligned, every source waited the whole skip
time-out at each of its positions there, so its cells filled the other
three planes. After the realignment the plane's queue restarted with later
cells, and every position of the plane waited for the next arrival there,
so the source moved at that plane's arrival rate and its backlog on the
other planes stayed until the frame end. A trace of ``outage_drain``'s
fourth variant shows source 4 waiting 286 cycles for its time-out at cycle
5,283 during the outage, and 16 to 54 cycles at each plane-2 position
after it.

Fix. Each source has an outage flag (32 flops), set while any plane is
unaligned and kept until it emits a cell from a plane that lost its
alignment or holds nothing, and each plane an outage mark (4 flops), kept
while any source holds its flag. A flagged source whose expected queue on a
marked plane is empty skips the position at once where another plane holds
an item of it with no operation of the source in flight there. A first
form without the last condition skipped a position two cycles after an
emit, while the emptied plane's flag still showed the cell, and lost five
cells at a frame end. A form that waits for no operation of the source in
flight at all, on any plane, synthesized to 63,919 cells but lost 785 cells
in ``outage_seeds`` (one source), since a lone source then waits three
cycles at each such position; it was not kept.

Results
-------

Cells that arrived after the bound and never left, with the last loss in
cycles after the rise or the realignment:

=========================================== ======================= =====================
Case                                        56cc482                 dbf5c5f
=========================================== ======================= =====================
``realign_repeated``, five losses, each     15 good cells never     none, frames 11 to
plane, four seeds                           leave, word 24 + p      13 whole and in order
                                            reads 49 free slots
Same, six and seven losses                  14 and 13 never leave   none
Same, three and four losses                 none                    none
FRAME_CELLS 16, L 9,000 (four draws)        0, 4, 1, 4 (1,945)      same
FRAME_CELLS 16, L 12,000                    108 (2,302)             same
FRAME_CELLS 16, L 13,742 (bound 1,917)      119 (2,488)             same
FRAME_CELLS 16, L 18,000 (bound 2,450)      168 (2,977)             same
FRAME_CELLS 16, L 24,000 (bound 3,200)      148 (3,676)             same
FRAME_CELLS 32, L 8,960                     12 (1,712)              none (1,061)
FRAME_CELLS 32, L 12,000                    117 (2,113)             none (1,218)
FRAME_CELLS 36, L 21,168 (bound 2,846)      117 (2,987)             none (1,587)
FRAME_CELLS 40, L 14,702 (bound 2,037)      71 (2,141)              none (1,212)
FRAME_CELLS 40, L 18,156 (bound 2,469)      24 (2,510)              none (1,369)
``outage_sources``, 13 sources, planes      385, 361, 314           none, and none lost
1, 2, 3                                     (2,874)                 before the
                                                                    realignment
Same, 14 sources                            534, 453, 472 (3,422)   none
``outage_drain``, 1 source, FRAME_CELLS 36  15 (1,763)              none
``outage_drain``, 14 sources                509 (3,315)             none
=========================================== ======================= =====================

``stall_drain_long`` still fails 3 of its 12 draws (``FRAME_CELLS`` 16 at
9,233 and 12,000 cycles, 1 and 105 cells, and 18 at 10,800 cycles, 11
cells, the last 2,274 cycles after the rise), and ``stall_drain_longer`` 3
of 10 (``FRAME_CELLS`` 16 at 16,000 and 24,000 cycles, 143 and 157 cells,
and 64 at 12,000 cycles, 17 cells, the last 1,722 cycles after). These
stay in ``make ordering-misses`` with ``stall_drain_bounds``.

In the outage cases 87 to 331 cells still leave with another k (656
before in ``outage_drain``'s fourth variant): cells of the realigned plane
that reach its queue's head at an earlier expected position of the same
frame. Frame order holds in every run. No RTL assertion fired.

``make ordering`` passes all 15 tests, ``realign_repeated``,
``outage_drain`` and ``outage_sources`` among them.

Size
----

The top had 63,741 synthesized cells on 56cc482. Each change alone
synthesized to 64,124 (the shift, with 24 flops), 64,490 (the levels) and
65,027 cells (the outage flags, 36 flops), and the three together to 66,360
cells with 15,977 registers (15,975 on chains). The settled test decodes
the first stage's plane once for all sources (the grant is one-hot, so that
plane is the granted source's own), and the top then synthesized to 64,757
cells, of which sign-off's size check counts 64,456 without buffers and
ties, 44 under its limit of 64,500 (``release16_layout_9``). The same function with the
outage flag's clear also taking the first stage's plane gave 65,201 cells,
and a form whose settled test waits for any hole run of the source, with
less logic, gave 64,915, so the count moves by hundreds of cells between
equal or smaller forms. The 64,757-cell form is kept and laid out.

Not run: the Murphi models with the new rules (the message model has no
at-once skip after an alignment loss), ``make ordering-release14`` and
``ordering-release15`` with the new lists. A skew between the realigned
plane and the others of more than the few cycles that the tests give is
not tested with the at-once skip: a cell of that plane that arrives after
its position was skipped that way leaves one rotation late or is discarded,
as after a time-out skip.
