Release 1.6 resequencer: cells and holes still coming at an alignment loss (ordering_6)
========================================================================================

After a plane lost its alignment, 693e2e1's arbiter skipped an empty
expected queue on that plane at once, from the loss until its source
emitted a cell from the plane or held nothing. That took positions whose
cell or hole was still coming: a hole whose rows had left the plane before
the loss, and a cell that crossed the pins after the realignment while the
source's flag was still set. The late cell then stood behind its source
and was discarded as a stale cell, or the late hole was taken for a later
position, whose cell was lost. The figures come from the ordering bench as
``make ordering`` builds it (Verilator, four threads).

The test
--------

``outage_late`` (in CI): (a) a misnumbered marker row drops plane 3's
alignment with six sources at ``FRAME_CELLS`` 22 and ``SKIP_CYCLES`` 1500,
lanes skewed up to three blocks at up to 100 ppm, idle gaps and
``eg_ready`` high 9 cycles in 10, and source 5's (0,21) crosses plane 3's
pins after the realignment, within a few cycles of its (1,0), (1,1) and
(1,2) on the other planes; (b) eight CRC-32 failures in a row on plane 3,
the eighth source 28's (0,24), whose hole is on its way when the plane
drops its alignment, with ten sources at ``FRAME_CELLS`` 30; (c) one lane
of plane 1 in reset for 25 or 26 ns with 14 sources at line rate, ten
draws, also held to the 1,700-cycle drain bound. Every cell that reached
the core whole must leave in order, unless its plane was full. ``make
ordering-late-before`` builds 693e2e1's RTL, where the marker and CRC-32
variants must each fail with the test's rule. In one of them::

    source 5's (0,21) on plane 3 ... never left, and its (1,0) ... left with k 0 and the loss bit 1

Case (c) passes on 693e2e1 in all its draws and 30 more; the skips in the
defect report's own lane-reset case did not come up in this bench.

Forms of the rule
-----------------

======================================== ===================== ===================== =====================
Case                                     693e2e1 (at once      07148ae (second tick, 45237b4 (at once
                                         until an emission)    33 to 64 cycles)      while down, 14-cycle
                                                                                     settling)
======================================== ===================== ===================== =====================
``outage_late_lag``: (1,0) before        fails                 passes                fails, 6 of 6
the realignment, (0,21) 21 to 27
cycles after it
``outage_late`` (a): (0,21) and its      fails, 8 of 8         not run               passes
neighbours 30 to 165 cycles after the
realignment
``outage_late`` (b)                      fails, 6 of 6         passes                passes
``outage_late`` (c)                      passes                passes                passes
``outage_seeds`` (1 source)              passes                3 and 6 cells past    passes
                                                               the bound in 2 of 12
``outage_drain`` (1 source)              passes                27 and 71 cells past  passes
                                                               the bound in 2 of 4
``outage_sources`` (13, 14 sources)      passes                passes                passes
======================================== ===================== ===================== =====================

The second tick is ceil(``SKIP_CYCLES``/8) + 1 to 2 x ceil(``SKIP_CYCLES``/8)
cycles. Waiting so long at each position of the down plane covers a plane
that lags by less than that, but a lone source at line rate passes a
position of that plane every five cycles or so, so it fell behind while
the plane was down. Its other planes filled (word 13 at 1,332 to 2,009
where 693e2e1 reads 0), and the drain after the realignment ran past its
1,700-cycle bound::

    ORDERING FAIL: outage_drain (1 source, FRAME_CELLS 28, plane 2 lane 1 in reset 30 ns, realigned 3000 cycles later): cycle 42348: 27 of the 10588 cells that arrived more than 1700 cycles after plane 2 realigned in cycle 26627 never left, the last 2052 cycles after the realignment

Fix. 45237b4 skips at once only while the plane is down, from its 15th
cycle out of alignment, which lets the rows that had left the plane
before the loss reach their queues, and after the realignment the plane's
positions wait for the time-out as any other. The per-source outage flags
and plane marks go; four 4-bit counters and four settled flags come in.
What it cannot see is a position that comes up while the plane is still
down, whose cell crosses the pins after the realignment, more than a few
cycles after its source's next cell on another plane. ``outage_late``'s
(a) variants with (1,0) in its queue before the realignment are of that
kind and fail on it::

    ORDERING FAIL: outage_late (misnumbered marker on plane 3, 6 sources, FRAME_CELLS 22, SKIP_CYCLES 1500, source 5's (1,1) and (1,2) before its (0,21), draw 1): cycle 6840: source 5's (0,21) on plane 3, arrived in cycle 934, 6 cycles after the realignment, never left, and its (1,0), arrived in cycle 909, left in cycle 921 with k 0 and the loss bit 1

Those six variants stand unchanged in ``outage_late_lag``, a listed miss
in ``make ordering-misses``. ``outage_late``'s marker case now follows the
defect report's timing instead: source 5's (0,21) and its (1,0) to (1,2)
cross the pins 30 to 165 cycles after plane 3 is aligned again, with (1,0)
before and after (0,21), while (0,20) waits in its queue across the
realignment behind a lagging (0,19). Its eight variants fail on 693e2e1,
whose outage flag still skips (0,21) at once after the realignment, and
pass on 45237b4.

A third form waited for the second tick while the source ran less than
four frames ahead and skipped at once beyond that, since a source so far
ahead sent the position's cell at least three frames of cells before its
later ones. It synthesized to 67,798 cells in the log (64,533 for
45237b4's), far over sign-off's limit, and its tests were not run.

The message model follows 45237b4's rule (``doc/models.rst``): ``make
model`` passes messages.m at 13,639,317 states in 184 s and pipeline.m at
2,607,952 states in 123 s. With 693e2e1's rule put back, its late-cells
check fails at 2,795 states ("a cell arrived after its position was
skipped").

Results on 45237b4's RTL
------------------------

``make ordering`` (16 tests) passes on the RTL of 45237b4 with the split
test (commit 77849f2's bench), each test in under a minute but
``outage_late`` (58 s, 24 variants)::

    ORDERING outage_late PASS
    ORDERING PASS

``make ordering-late-before``, run on the same test files in another
worktree of the same RTL, passes: ``outage_late`` fails on 693e2e1 in its
8 marker and 6 CRC-32 variants with its own rule. ``make
ordering-defects-before`` passes as before (``realign_repeated``,
``stall_drain_bounds`` and ``outage_sources`` fail on 56cc482). ``make
ordering-misses``, run there too, fails as listed: ``outage_late_lag`` in 6 of 6 variants,
(0,21) arriving 4 to 9 cycles after the realignment and 21 to 27 after its
(1,0), and the three long-stall drain tests with their figures of
``ordering_5``. The directed tests of latency, CRC-32 errors, drop counts
and drop flags pass on 45237b4's RTL, and so do sign-off's bench, coverage
and mutants (``make function-rseq_top``).

In the outage cases 133 to 331 cells leave with another k in
``outage_sources`` and 265 in ``outage_drain``'s 14-source variant, as the
interface allows after a loss without trace.
