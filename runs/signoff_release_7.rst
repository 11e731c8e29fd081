Release run of release 1.4
==========================

One ``make signoff SIGNOFF_FLAGS=--release THREADS=4 SIGNOFF_THREADS=5`` in
a fresh clone of the repository at commit f231cd6, with ``build/`` linked to
an empty folder, on the 15-core machine. The target built both levels of
release 1.3 from the RTL, applied ECO 2 to the routed top, ran sign-off on
the partition and then on release 1.3's top and release 1.4's top side by
side, and ran the project's own checks and the bench runs outside sign-off's
list, for both tops, beside the partition's run. It ran for 90 minutes and
exited with 0, which it does only when all three sign-off runs pass and
every own check and bench run passes. ``make handoff`` then wrote the views
of ``rseq_plane``, ``rseq_top`` and ``rseq_top_eco2`` in 105 seconds.

The verdicts (report excerpts in ``runs/reports/``)::

    SIGNOFF PASS rseq_plane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS rseq_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS rseq_top-eco2: 32 passed; not applicable: antenna, faults
    figures: ... cell_area_um2=8857 wire_length_um=1.2059e+06 power_mw=153 period_ns=1.054 setup_slack_ns=0.048968 hold_slack_ns=0.003763 ...

The three record checks passed (16 of 16 items each), ``signoff lock``
passed in each run with the bench locked to release 1.2's, and the pending
list is empty. The ECO's ``frozen`` check found no change to the ports,
pins, pin order, outline, placement and base layers of release 1.3's final
DEF, and none to its clock tree beyond the four used spare flops that it
excepts. Its goals passed 11 of 11 (0 cells added, removed, moved and
resized).

The final DEFs of both levels of release 1.3 and of the ECO's top equal
those of the record builds (``signoff_release_6``, ``signoff_record_6``) byte
for byte, so the figures of ``eco2_layout_1`` and ``signoff_record_6`` hold
for this build.

The project's own checks passed on both tops: scan (104 chains of each top,
18 of the partition), four-state on the RTL and on the patched RTL, Vt
(3.7% SLVT), clocks (44 rows each), flat timing (72 rows each) and Gray
buses (128 rows each). The ECO's equivalence check proved its final netlist
equal to the patched RTL. ``make bench-own`` passed its 13 runs on the RTL
and 2 on the final netlists, and ``make bench-own-eco2`` its 13 runs on the
patched copy and 3 on the ECO's final netlists, the ``backpressure`` run
among them with the flags set where the planes dropped cells::

    6655.5 ns: status cell 48 checked (3818 cells emitted, 10, 19, 27 and 10 dropped by full planes, flags 1111)

Not checked
-----------

The DRC windows that sign-off's draw did not reach, at each level. The
directed flag tests ran in CI and not in this run.
