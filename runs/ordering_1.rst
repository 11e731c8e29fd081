Ordering and hole tests (ordering_1)
====================================

Release 1.4 broke three rules of the interface in simulation from its ports:
a source stayed misordered for good after cells were lost without trace on
one plane across a frame end, cells that arrived after an ``eg_ready`` stall
at line rate were lost for thousands of cycles, and the hole counts
saturated at 8,191. The directed tests in ``tests/cases/ordering`` hold the
core to the rules, with each cell's true (f, k) and a serial in its payload
so that the checker reads them back from ``eg_data``. They run at
``rseq_core``, in one simulator, with four threads; ``make ordering`` runs
them on ``rtl/`` in CI and ``make ordering-release14`` on release 1.4's RTL
(f231cd6's ``rtl/`` with ECO 2's RTL patch). Each run takes about 75 s, of
which about 70 s is the build.

Release 1.4
-----------

Every test of the three faults fails on release 1.4::

    ORDERING FAIL: header_losses: cycle 211: source 0 (0,14) of plane 3 left after a cell of its frame 2
    ORDERING FAIL: plane_outage (12 sources, FRAME_CELLS 16, plane 2): cycle 8000: source 20 (17,15) of plane 0 left after a cell of its frame 35
    ORDERING FAIL: egress_stall (9 sources, FRAME_CELLS 256, eg_ready low 931 cycles): cycle 12475: 448 cells that found their plane full more than 1700 cycles after eg_ready rose in cycle 2925 never left (lost/arrived per 1,000 cycles: 431/848 454/848 269/848 43/...
    ORDERING FAIL: egress_stall (26 sources, FRAME_CELLS 256, eg_ready low 1350 cycles): cycle 26530: 1639 cells that found their plane full more than 1700 cycles after eg_ready rose in cycle 15980 never left (lost/arrived per 1,000 cycles: 585/848 558/848 529/848 ...
    ORDERING FAIL: long_stall: cycle 74582: word 7 counts 32763 holes skipped, word 13 33787 cells that found their plane full
    ORDERING FAIL: kept_holes (FRAME_CELLS 16, 1280 cells with eg_ready low): cycle 15516: source 16 (716,12) on plane 2, arrived in cycle 13671, more than 6000 cycles after eg_ready rose in cycle 1660, never left, ...
    ORDERING plane_skew PASS, exempt on release 1.4

``plane_skew`` tests the new numbering against a late plane, which release
1.4 did not have, and passes there too.

The runs that shaped the change
-------------------------------

The first form of the change numbered every arrival from its source's
latest frame on any plane (modulo 16, backlog limit 11 frames) and skipped
one hole a cycle on a second round robin. On it ``header_losses`` and
``long_stall`` passed, and:

* ``egress_stall`` lost 389 and 908 cells after the rise (9 and 26
  sources): all sources reached their holes together, and one hole a cycle
  left the egress idle while the planes filled again.
* ``plane_outage`` lost every cell after the realignment: the time-out crawl
  drove the backlog past 11 frames, every arrival became a hole, and the
  time-out, which needed a cell on another plane, stopped the sources.

The holes then went in runs over the four planes (a grant passes up to 60
positions), the time-out counts holes on other planes, frame numbers went to
modulo 64 with a backlog limit of 59 frames, and a head of a later frame is
passed in runs too. A design review of the change (the design review's Frame
numbers and hole runs) showed a late plane misnumbered (``plane_skew``
at 25 cycles failed: source 0 (0,1) of plane 2 left after a cell of its
frame 2), so each arrival is numbered from its own queue. With one source,
runs that waited for their earlier runs' engines passed 0.55 to 0.7 positions
a cycle and the lag never shrank (``kept_holes``: 848 of 848 lost per 1,000
cycles to the end); the runs now take the holes in flight off the levels,
and a lone hole goes back to back with the cells on the first round robin.
The message model, run with a 40-position lead, then showed one source with
short frames losing its cells for good after a long outage; an empty queue
is now skipped at once while the source's backlog is more than 30 frames
(``plane_outage`` with 4 sources and 1 source at ``FRAME_CELLS`` 16).

Result on release 1.5's RTL
---------------------------

``make ordering`` passes all six tests. The stall figures, with the latest
arrival after the rise of a cell lost in each way:

============================== ========== ================= =================
Variant (sources, FRAME_CELLS, Lost       Lost with the     Kept as holes by
cycles of stall)               before the plane full,       the backlog or
                               rise       latest            link rule, latest
============================== ========== ================= =================
9, 256, 931                    539        6, 6 cycles       0
26, 256, 1,350                 896        9, 304 cycles     0
1, 16, 300                     4          8, 19 cycles      0
1, 256, 300                    3          7, 5 cycles       0
1, 256, 1,500                  1,023      5, 7 cycles       209, 252 cycles
1, 256, 4,500                  3,567      194, 779 cycles   210, 255 cycles
============================== ========== ================= =================

Release 1.4 lost 1,197 and 2,571 cells after the rise in the two cases of
many sources, and 3,343 and 16,496 in the last two. Once quiet, word 7 equals
word 13 in every test, and ``long_stall`` reads 33,787 for both, with 8,447
holes a plane, after which its next three frames (768 cells) leave in order
with their own k. After a plane's outage the losses end within about 2,000
cycles of the realignment with 4 to 15 sources, and within about 7,000 with
one source at line rate and ``FRAME_CELLS`` 16.

Listed misses
-------------

``make ordering-strict`` runs two tests outside CI, and both fail:

* ``egress_stall_strict``: no loss later than 64 cycles after the rise. The
  26-source case loses 2 cells about 300 cycles after it, and the lone
  source 158 to 3,804 after long stalls.
* ``egress_stall_short_frames``: a lone source at ``FRAME_CELLS`` 16 after
  1,500 and 4,500 cycles of stall still finds its plane full 2,478 and 6,106
  cycles after the rise (bound 1,700). Its hole runs stop at every frame end,
  so each frame of holes takes two grants, and about 940 hole positions still
  stand before the cells stored once the backlog falls under 59 frames. Runs
  that cross a frame end would mend it.

Checks seen to fail on bad inputs besides release 1.4: planes swapped in
words 28 to 31, a ``plane_skew`` run too short for its guard, a stall too
short to lose a cell, copies of the RTL with the backlog limit at 8 frames
and the hole limit at 8, and a cell moved out of order or given another k.
The backlog limit of 40 frames and a link limit of 128 holes are not told
apart by these inputs.

Two mutants that survive sign-off's draw at the top were written by hand
into copies of ``rtl/`` and run through the six tests (scratch copies, not
kept). The later-frame request without ``ready & !hole_head`` fails four
tests, each at the arbiter's assertion::

    ORDERING header_losses CRASH, ... Assertion failed in tb_ordering.dut.u_arbiter.hole_run_length: a hole run of no position

(the same in ``plane_outage``, ``egress_stall`` and ``kept_holes``), and
passes ``long_stall`` and ``plane_skew``. Bit 2 of the sum of the stage-3
and stage-4 hole counts stuck at 0 passes all six.
