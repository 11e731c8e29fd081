Release 1.6 resequencer: drain after a stall and holes behind a cell (ordering_3)
=================================================================================

Two causes of cell loss with ``eg_ready`` high are mended in the RTL of
558fac9, and two stay open. All figures come from the ordering bench as
``make ordering`` and ``make ordering-misses`` build it, with three or four
threads.

Drain after a stall
-------------------

After a stall every plane of a lone source holds holes, and each frame was
passed by two hole runs: one that stopped before the frame's last position
and one of one position that crossed the frame end, each waiting about six
cycles for the other's SKH. A bench-only monitor in ``rseq_arbiter`` (not
committed) counted 2,351 positions passed in 1,000 cycles at ``FRAME_CELLS``
24, with the source idle for 378 of them. The arbiter now

* lets a run take its frame's last position and cross the frame end when
  the next start plane is known, including a step that the seed engine
  writes in the run's G+1 (assertion ``run_crossing_known``),
* lets a source ask for its next run as soon as no SKH in flight takes the
  last head hole of its expected plane, so it may have a run every three
  cycles (one flag a plane, worked out in the run's first stage),
* lets a run from a later-frame cell take the holes of the planes after it,
* takes a lone hole skip still in flight off its plane's level instead of
  keeping the plane out of a run,
* and, while no other source asked the first round robin in the previous
  cycle, passes a head hole of level 2 or more, or a later-frame cell, as
  one position of the first round robin.

Holes behind a cell
-------------------

A cell was kept as a hole when more than 255 holes stood behind its queue's
last cell, since the 21-bit link word held 8 bits of holes beside the next
slot, F and the frame number. The four link macros are now
``fakeram7_64x28``, the seed table's macro (still 25 memories), and the link
word holds 15 bits of holes. The 59-frame backlog bound stays: storing
cells at any backlog failed ``plane_outage`` ("(378,0) of plane 3 left after
a cell of its frame 439").

Flops
-----

The top's own registers fill 32 scan chains of at most 500 flops, with the
two reset synchronizer flops off the chains, so the top holds at most
16,002 registers. The first form of both changes together synthesized to
16,024 registers and 64,451 cells, and the arbiter change alone to 16,008;
its layout stopped at scan stitching ("CORE_CLK needs chains of 501 flops
in 32 chains"). A queue shift in the engines that no grant could move
(40 flops) was taken out, and the run's spent planes are worked out in its
first stage as four flags instead of sixteen bits of levels left. Ordering
traces of all eleven tests are the same cycle for cycle before and after
those two cuts. The top now synthesizes to 63,414 cells and 15,972 registers
(main before the change: 63,657 and 15,979).

Results
-------

Cells that arrived more than 1,700 cycles after the rise (``stall_drain``)
or after the realignment (``outage_drain``) and never left, with the last
such loss in cycles after:

====================================== ================ ==============
Case                                   Before (main)    558fac9
====================================== ================ ==============
stall_drain, FRAME_CELLS 24, 3,375 low 210              0
stall_drain, FRAME_CELLS 28, 3,998 low 147              0
stall_drain, FRAME_CELLS 32, 3,686 low 65               0
stall_drain, FRAME_CELLS 36, 4,310 low 52               0
stall_drain, FRAME_CELLS 24, 4,310 low 370              0
outage_drain, 1 source, FRAME_CELLS 20 5,128            0
outage_drain, 1 source, FRAME_CELLS 28 8,439            0
outage_drain, 1 source, FRAME_CELLS 36 6,988            75 (2,484)
outage_drain, 14 sources, 256          509              512 (3,263)
stall_room, cells lost while the plane 196 / 196 / 198  0 / 0 / 0
stored 60 or fewer
====================================== ================ ==============

``make ordering`` passes its nine tests, ``stall_drain`` and ``stall_room``
now among them::

    ORDERING stall_drain PASS
    ORDERING stall_room PASS
    ORDERING PASS

``make ordering-misses`` fails on its two listed misses::

    ORDERING FAIL: realign_stalled (plane 2 loses frame 1 and the first cell of frame 2, eg_ready low while the frames arrive): cycle 4399: 93 cells left after a cell of a later frame of their source; ...
    ORDERING FAIL: outage_drain (1 source, FRAME_CELLS 36, plane 3 lane 3 in reset 35 ns, realigned 3100 cycles later): cycle 63687: 75 of the 10596 cells that arrived more than 1700 cycles after plane 3 realigned in cycle 47958 never left, the last 2484 cycles after the realignment; ...

The 14-source figure of ``outage_drain`` comes from the run on 26fce78, which
differs from 558fac9 only in the realignment at arrival (below). Sign-off's
lock, design, bench (32 of 32, 0.848 cells a cycle), coverage and mutants
checks pass there, and ``make latency`` gives 7 cycles. The Murphi models
pass (pipeline 2,575,235 states, messages 15,074,150).

What is open
------------

* ``outage_drain`` with one source at ``FRAME_CELLS`` 36: where holes and
  cells alternate, the source passes about one position a grant, 954 to
  1,028 positions in 1,000 cycles against 848 arriving, too close to drain
  within 1,700 cycles.
* ``outage_drain`` with 14 sources is no arbiter throughput limit: the
  sources wait with an empty queue on the realigned plane while the other
  planes stay full, and 656 cells leave with another k. That points at the
  numbering of the realigned queue within its frame.
* ``realign_stalled``: a queue numbered two frames behind while ``eg_ready``
  is low. A form that takes such a head two frames on in the arbiter passed
  the test in a private build but needs 33 more flops, over the chain
  budget, and was not taken. With it the arrival-time realignment was held
  to empty queues; without it that restriction served nothing, and 558fac9
  keeps the realignment of main.

Not run on 558fac9: ``make ordering-release15`` (run on the two changes
apart, where each new test fails on release 1.5's RTL) and a layout that
closes (``release16_layout_4``).
