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
