Bench ``errors`` run: the seed 1 failure and a sweep of seeds
=============================================================

The ``errors`` run with seed 1 once failed with a cell of source 18 one
position out at cycle 2823, and passed on every later bench. The failing
bench is that of 76c44fd, the first one. We built each bench with the RTL of
its own commit and with later RTL. The RTL has not changed since e672154, so
the RTL of dfb5507 is the frozen RTL. That commit took the sync header in
clause 49's order on both sides, so the old bench was run with new RTL after
the same swap in its lane model (line 128 of ``tb/rseq_tb_pkg.sv``).

============================== ================= ==============================
Bench                          RTL               ``+test=errors +seed=1``
============================== ================= ==============================
76c44fd                        76c44fd           FAIL at cycle 2823
76c44fd                        54e44a2           FAIL at cycle 2823
76c44fd, sync header swapped   dfb5507           FAIL at cycle 2823
54e44a2                        76c44fd           PASS
54e44a2                        54e44a2           PASS
e672154                        e672154           PASS
dfb5507                        dfb5507           PASS
============================== ================= ==============================

The failure does not depend on the RTL. The first error was::

    2976.0 ns cycle 2823: source 18 expected serial 41 (frame 2 k 9 plane 1), got source 18
      serial 42 frame 2 epoch 1 F 0 P 0, header 00005512

Cause
-----

The block is right and the bench's generator was wrong. In the time-out
phase every source loses one cell with a flipped header bit near its frame
end, all 32 sources at once. A flipped header bit fails the CRC-32 as well,
and plane 1 received eight such cells in a row. As Plane partition (Cell
delineation and row timing) states, the eighth failure drops delineation
one cycle after its last row and drops the next cell, whose row 0 is
already taken. That cell was k = 9 of source 18. The plane then discarded
its rows until its next marker row. A trace of plane 1's
delineation, with the old bench and the frozen RTL, shows it::

    2727.2 ns cycle 2587: plane 1 takes row 0 src 18 serial 41 delineating 1
    2728.3 ns cycle 2588: plane 1 row_last crc32ok 0 error_count 7
    2729.3 ns cycle 2589: plane 1 align_loss

With k = 9 gone and plane 1 silent, the source's queue on plane 1 stayed
empty while its later cells waited on the other planes. The position was
skipped by time-out about 210 cycles after k = 8 left, inside the 201 to
233 cycles that Abeokuta-RSEQ interface (Ordering rule) allows for
``SKIP_CYCLES`` = 200, and k = 10 left with the loss flag (header
``00005512``). Cells that a realignment discards are a loss that the
interface allows, but the interface does not say that eight CRC-32 failures
in a row cause one. That rule stands only in Plane partition.

The wrong lines are 323 to 340 of ``tb/rseq_tb.sv`` at 76c44fd. The
time-out probe (line 323) and the header losses at frame edges (line 334)
flip a header bit without looking at ``crc_run[plane]`` and without adding
to it. Only the CRC-32 holes (line 342) keep that count below three. No
commit has fixed this. The same branches are lines 365 and 376 of today's
bench, and the mid-frame header losses that 54e44a2 added (line 384) have
the same gap. Seed 1 passes from 54e44a2 on only because that commit put an
800-cycle phase of mid-frame losses before the time-out phase, which changes
every later random draw. Today's bench fails seeds 1047 and 1060 the same way,
each after exactly eight header failures in a row on plane 1.

With every header loss counted in ``crc_run[plane]`` and held to the same
limit of three, seeds 1047 and 1060 passed, and seeds 1000 to 1099 and 1
passed 98 of 101. Its three misses (1069, 1085 and 1090) are of the refill
kind described below. That change was tried in a copy of the bench and is
not in ``tb/``.

One hundred seeds
-----------------

Today's ``errors`` run at dfb5507 over seeds 1000 to 1099 and seed 1,
outside CI::

    THREADS=3 tests/cases/errors_seeds/run_errors_seeds.sh

The script builds the bench once, as ``tb/run_bench.sh`` does, runs the seeds
three at a time and judges each run by its ``BENCH PASS`` line, because the
bench exits with 0 after ``BENCH FAIL`` too. It took 2 minutes 38 seconds
with the build.

===== ====== ========================================================= ==============
Seed  Result First error                                               Cause
===== ====== ========================================================= ==============
1047  FAIL   3819.2 ns cycle 3623: source 27 expected serial 85 (frame  eight header
             5 k 5 plane 1), got serial 86, header ``0000351b``         failures in a
                                                                        row, plane 1
1060  FAIL   3878.2 ns cycle 3679: source 2 expected serial 65 (frame   the same
             4 k 1 plane 1), got serial 66, header ``00001502``
===== ====== ========================================================= ==============

99 of 101 seeds pass. Both misses stay listed until the bench counts its
header losses.

Three hundred more seeds
------------------------

Seeds 2000 to 2299 at dfb5507 with the same script
(``run_errors_seeds.sh $(seq 2000 2299)``) passed 292 of 300. A trace of each miss put it down to the bench.
None is an RTL fault.

============================ =============================================== ============================
Seeds                        First error                                     Cause
============================ =============================================== ============================
2002, 2053, 2183, 2262, 2297 A cell of plane 0 missing, or one cell still    The plane filled again with
                             due at the end                                  ``eg_ready`` high
2022, 2129                   Expected k = 9, got k = 12 of the same frame    A hole just before a
                                                                             mid-frame loss
2077                         Time-out skip after 323.5 cycles, limit 320     The probe's start time
============================ =============================================== ============================

After the full-buffer phase the bench starts line-rate traffic again once
every plane holds 32 cells or fewer (line 1580). About 170 holes are still
queued then, and each takes a grant. In seed 2002 the arbiter gave one
grant a cycle with about half of them to holes, so it emitted about 0.5 cells
a cycle against 0.85 arriving, and plane 0 filled up. The next cell on it became a hole with
``eg_ready`` high, which the bench does not expect. In each of the five
seeds the trace showed a cell of the failing source becoming such a hole on
plane 0.

In 2022 and 2129 a CRC-32 hole at k = 7 came right before a header loss at
k = 8 in mid-frame. The block skipped the hole and sent k = 12 as k = 8, one
rotation early, as the interface allows. The reference model
(``model/rseq_ref_pkg.sv``, the loose window at line 300) looks for loose
positions only from the head of its queue, and the hole at the head is not
loose, so it never opened the window.

In 2077 the bench measures the time-out from the end of the first cell that
followed the loss on another plane (``check_probe``, line 621) and allows 120
cycles more than ``SKIP_CYCLES``. Source 4's cell before the lost position
left 80 cycles after that cell arrived, and the skip came 207 cycles after
it, inside the interface's bound.

Directed test
-------------

``tests/cases/crc_errors`` drives one partition through the bench's lane and
plane transmitters. Seven cells with a bad CRC-32 and a good one keep
delineation, eight cells with a bad header drop it with one alignment loss,
the two good cells behind them never leave, and the plane realigns on the
next marker row::

    THREADS=3 tclsh tests/cases/crc_errors/run_crc_errors.tcl

It passes on the RTL of dfb5507 (19 cells out, 2 dropped, 1 alignment loss)
in about 12 seconds. Each of four changes to a copy of
``rtl/plane/rseq_plane_cells.sv`` made it fail:

====================================================== ==========================================
Change                                                 Outcome
====================================================== ==========================================
Limit at the seventh failure (``error_count == 3'd6``) alignment lost at 590.8 ns after cell 7
A good cell keeps the count                            alignment lost at 600.3 ns after cell 9
Next cell's rows not dropped (``emit = check_valid``)  cell 17 ends after 1 rows
Delineation never dropped                              a row without row_first at 637.1 ns
====================================================== ==========================================

Not checked
-----------

None of the bench faults above is mended in ``tb/`` or ``model/``. Only the
count of header losses was tried, in a copy of the bench. The refill, the
loose window and the probe's start time were traced but not mended, and no
sweep ran with all four mended. The refill was traced on all five of its
seeds, the loose window on both of its seeds and the probe's start time on
its one seed. The directed test runs in Verilator only, and the sweeps ran
once.

The four faults mended
----------------------

The bench now mends all four faults, and a failed run exits non-zero. The
RTL is the frozen RTL of 44bf729, unchanged. The figures below come from
the bench of the commit that adds this section, run in Verilator with three
threads while other work loaded the machine. The ``errors`` sweep of 401
seeds and the ``skew_ppm`` sweep of 100 were run once more on the committed
files with four threads, with the same verdicts (401 of 401 in 2.8 minutes,
and 100 of 100 in 2.4 minutes).

Header losses now count in their plane's run of CRC-32 failures. The
time-out probe, the losses at frame edges and the mid-frame losses each
need ``crc_run[plane]`` below three and add one to it, as the CRC-32 holes
do, so no plane gets more than three failures in a row from the bench.
Seeds 1047 and 1060 pass.

After the full buffers the generator waits for the backlog. About 170
holes are queued then (168 to 175 over the sweep), and each takes an
arbiter grant (Losses are kept in place). The bench resumes line-rate
traffic only once every cell it sent has left and a status cell shows holes
skipped (word 7) equal to the CRC-32 and full-buffer drops (words 12 and 13)
and 64 free slots on every plane. It asks for another status cell until
both hold. The status cell is how a controller reads the block, so the bench
still looks at nothing inside the design. The expectation stays strict: no
cell may be lost while ``eg_ready`` is high at line rate. The wait took 470
to 539 cycles and one to three status cells (105, 286 and 10 seeds).

The model's loose window now opens behind the holes that lead its queue.
The search starts past the leading holes (``HOLE`` and ``HOLE_OR_SENT``),
and when a loose cell matches, those holes are counted as skipped, since
the block skips a hole in place before it reaches the lost position. Only
holes are looked past: a cell before the lost position must still leave
first, and the next frame may still not pass the window.

The probe's time-out counts from the later of two instants (Abeokuta-RSEQ
interface, Ordering rule): the cycle after the grant of the source's cell
before the lost position, and the arrival of the source's first later cell
on another plane. The first is exact, because that cell left four cycles
after its grant with ``eg_ready`` high. The second is seen only at the pins.
The bound stays as the interface gives it, ``SKIP_CYCLES`` + 1 to
``SKIP_CYCLES`` + ``SKIP_CYCLES``/8 + 8 (201 to 233 cycles here). The bench
adds only what lies between the skip and the ports. At the earliest the
next cell leaves 5 cycles after the skip (its own grant, then the four-cycle
pipeline). At the latest it allows 20 cycles from the pins to the queue and
two rounds of the 32 sources for the two grants. The source's next cell on
the lost plane now waits until the cell after the lost position has left,
instead of ``SKIP_CYCLES`` + 150 cycles from that cell's generation, which
a late start could outrun.

``fail()`` ends the run with ``$fatal(1)`` instead of ``$finish``, so the
simulator exits with 1 after ``BENCH FAIL``. ``tb/run_bench.sh`` passes that
status on and also fails a run without ``BENCH PASS``, and
``run_errors_seeds.sh`` judges each seed by its exit status and its verdict
line together.

The sweep, before at 44bf729 and after::

    THREADS=3 tests/cases/errors_seeds/run_errors_seeds.sh 1 $(seq 1000 1099) $(seq 2000 2299)
    make -j 3 THREADS=3 bench-seeds

================================ ================================ =================
Run                              Before (44bf729)                 After
================================ ================================ =================
``errors``, seeds 1, 1000-1099   99 of 101 (1047, 1060)           101 of 101
``errors``, seeds 2000-2299      292 of 300 (2002, 2022, 2053,    300 of 300
                                 2077, 2129, 2183, 2262, 2297)
``skew_ppm``, seeds 1-100        100 of 100 (9845577)             100 of 100
Sweep of 401 seeds, wall time    8.0 min                          7.4 min
``errors`` seed 7, wall time     2.5 s                            3.0 s
================================ ================================ =================

The wall times depend on the load that other work put on the machine. The
seed 7 pair ran back to back: the backlog wait makes the run about 500
cycles longer.

Each mend was also taken out alone, with the other three in place, in a
scratch copy of the bench:

============================== ===================================================
Mend taken out                 Outcome
============================== ===================================================
Backlog wait (old: resume at   9 of 401 seeds fail (1079, 1085, 1086, 2019, 2049,
32 cells a plane)              2063, 2129, 2181, 2227), each on a cell of plane 0
                               or 3 turned into a hole with ``eg_ready`` high
Loose window (old model)       2022 and 2129 fail as before: expected k = 9, got
                               k = 12
Probe timer (old start, 30     401 of 401 pass, but a timer one tick early passes
cycles under and 120 over)     too (below)
Header-loss count              not run alone; the before column's 1047 and 1060
                               are its misses
============================== ===================================================

In the sweep the probe check's earliest limit was met with 0 to 16 cycles to
spare and the latest with 32 or more. Copies of ``rtl/top/rseq_arbiter.sv``
(not committed) made the skip due at another age than 9. One tick is 25
cycles at ``SKIP_CYCLES`` = 200. Seeds 7, 1000, 1001, 1002, 2077 and 2078:

================ ============== ======================================== ==================
Skip due at age  Skip moves by  This bench                               Old probe check
================ ============== ======================================== ==================
8                25 cycles      6 of 6 fail, next cell at 188 to 202     3 of 3 pass
                 early          cycles, allowed from 206                 (7, 1000, 2077)
10               25 cycles late 6 of 6 pass                              not run
11               50 cycles late 3 of 6 fail, next cell at 304 to 307,    not run
                                allowed to 302
12               75 cycles late 6 of 6 fail                              3 of 3 fail
================ ============== ======================================== ==================

A scratch test of the model (not committed) took five orders of one
source's cells. With a hole at k = 7 and a header loss at k = 8, k = 12
sent as k = 8 is accepted, and the old model refused it. A loose cell ahead
of a cell before the hole, the next frame ahead of a loose cell, k = 9 ahead
of k = 8 with no loss, and a loose cell ahead of a cell that follows a hole
are refused by both.

A scratch copy of the bench with ``+corrupt=5``, which flips one bit of the
expected cell 5 of source 0 but not of the sent cell, failed
``tb/run_bench.sh +test=workload +seed=1 +corrupt=5``::

    931.2 ns cycle 883: source 0 expected serial 5 (frame 0 k 5 plane 2), got source 0 serial 5 frame 0 epoch 1 F 0 P 0, header 00002900
    BENCH FAIL
    [931000000] %Fatal: rseq_tb.sv:249: Assertion failed in rseq_tb.fail: bench failed

with exit status 1. The same build without the plusarg gave ``BENCH PASS``
and 0.

A copy of ``rtl/top/rseq_status.sv`` (not committed) that never counts a
skipped hole in word 7 failed the backlog wait on seeds 7 and 2002::

    9683.6 ns cycle 9187: the backlog of cells and holes has not drained after 4000 cycles

Sign-off and CI
~~~~~~~~~~~~~~~

Sign-off's function checks ran on this bench with the frozen RTL, four
threads a level, side by side::

    make function-rseq_plane function-rseq_top

================ ========================= =========================
Check            Partition                 Top
================ ========================= =========================
lock, design     pass                      pass
bench            20 of 20 items, 102 s     32 of 32 items, 77 s
coverage         100% / 100%               99.2% / 97.5%
                 (lines / branches)
mutants          30 of 30 / 20 of 20       28 of 30 / 20 of 20
                 (design / control)        (design / control)
================ ========================= =========================

Every figure equals the one on the old bench (``signoff_closure_1``); the
same two top mutants survive, the seed table's enable during core reset and
bit 8 of the arbiter's position. The release runs recorded in
``signoff_release_2`` ran the bench of 44bf729.

Not checked
~~~~~~~~~~~

The late side of the probe check is loose. A timer one tick late (25
cycles) passed on six seeds of six, and one two ticks late was caught on
three of six. The bench sees the skip only through the next cell, behind
two arbitrations that the interface bounds by no figure, and the 20 cycles
from the pins to the queue rest on the RTL (12 to 18 cycles, read in an
instrumented copy of the bench), since the interface gives no receive
latency. The earliest limit is exact when the cell before the lost
position sets the start, and 12 to 18 cycles loose when the arrival does.

In that instrumented copy (seeds 1, 7, 1000 to 1099 and 2077, 3,296
probes) the skip became due 201 to 225 cycles after the start and was
granted 0 to 13 cycles after it became due, 201 to 233 cycles after the
start. The interface's upper bound of ``SKIP_CYCLES`` + ``SKIP_CYCLES``/8 + 8
read against its own example for 256 (288 cycles, not 296) and did not say
whether the skip's wait for its grant counts. Top level and resequencer core
(Arbiter) makes the skip due after 8T + 1 to 9T cycles and then lets it wait
for the round robin, and Abeokuta-RSEQ specification (Buffer slots and skip
time-out) gives up to 2 x ``SKIP_CYCLES``. The interface (Ordering rule) now
says so: the time-out is at most 9 x ceil(``SKIP_CYCLES``/8), which never
exceeds the old bound, and the skip then waits for its grant. The bench takes
that bound as the instant the skip is due and allows the wait separately.

The backlog wait counts on no drain having run, because holes that a drain
removes are not counted in word 7. The ``errors`` run no longer reaches
eight CRC-32 failures in a row on a plane, which the directed test
``tests/cases/crc_errors`` still covers. The header-loss count was not
taken out alone on the mended bench. The sweeps ran once, in Verilator
only, and no sweep ran on a netlist.
