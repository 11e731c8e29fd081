Sign-off record run of release16_layout_11 (signoff_record_13)
==============================================================

One ``make signoff SIGNOFF_FLAGS=--record THREADS=4 SIGNOFF_THREADS=8`` in a
fresh clone of the repository at commit 6d970d6 (the RTL of 70657ff), with
``build/`` linked to an empty folder, started at 15:05. The make call built
both levels from the RTL to GDS, ran the partition's sign-off, the
project's own checks and the bench runs outside sign-off's list beside it,
and the top's sign-off after it. The top's layout is ``release16_layout_11``:
its global route report equals that build's.

A record run of 0af2e2e's layout, started at 14:13 in another clone, was
stopped at 15:05 in the partition's sign-off, once the new RTL's layout had
closed, so that the two runs would not share the machine's memory. It
decided nothing and left no figures.

The partition passed::

    SIGNOFF PASS rseq_plane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The project's own checks and the bench runs outside sign-off's list passed:
scan (18 and 104 chains), four-state, Vt at both levels, clocks (44 rows),
flat timing (72 rows) and the Gray bus (128 rows), and ``make
bench-own-patched`` (13 runs on the RTL and two on the netlist; the skew
and ppm run sent 24,002 cells, none lost or out of order, at 0.8481 cells a
cycle).

The top passed every check that applies to it::

    SIGNOFF PASS rseq_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

======================================= ====================
Figure (sign-off, ``rseq_top``)         Value
======================================= ====================
Synthesized cells (sign-off's count)    64,393 (limit 64,500);
                                        64,647 in its netlist
Cell area                               13,270.2 um2
Setup / hold slack                      +16.9 / +5.5 ps
Timed endpoints                         76,874
Exceptions, excepted endpoints          9, 88
Workload power                          163.38 mW
Wire length                             1.672 m
======================================= ====================

The make call ended at 20:33 with no failed target, after 5 h 28 min.
The longest checks were the timing audit that ``sdc``, ``exceptions``,
``clocks`` and ``constrained`` share (func and shift at the slow corner,
started at 16:41, the shift mode ending at about 20:30), ``routing`` (14,587 s),
``ir`` (13,966 s), ``mutants`` (3,993 s; 52 drawn, 48 caught, 2 proved
equivalent, and the two survivors listed in the README, none in the
arbiter's new logic) and ``slack`` (3,139 s). The run wrote the 14 rows of
the top in ``runs/signoff.csv``. Against ``signoff_record_11``'s rows, from
56cc482's layout, the cell area grew by 2.8%, the setup slack fell from
+33.6 to +16.9 ps and the wire length grew by 6.0%, so main's ``make
signoff`` compared with those rows would fail the record check, as
``rseq_top:record`` said. The partition's rows are unchanged.

The figures above were read from the run's output and its
``runs/signoff.csv`` rows when it ended. The reports behind each check
were not read further.
