Sign-off record run of release16_layout_8 (signoff_record_11)
=============================================================

One ``make signoff SIGNOFF_FLAGS=--record THREADS=4 SIGNOFF_THREADS=8`` on
the build of ``release16_layout_8`` (the RTL of 9445c30, built from an empty
build folder), started at 03:24 on a machine that ran only this run and,
for its first half hour, one CI run. The make call first found every stage
of both levels built and then ran the partition's sign-off, the project's
own checks and the bench runs outside sign-off's list beside it, and the
top's sign-off after it.

The partition passed, and the 14 figures it wrote to ``runs/signoff.csv``
equal its rows there byte for byte (the partition's layout is
``release16_layout_5``'s)::

    SIGNOFF PASS rseq_plane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The own checks and the bench runs outside sign-off's list passed: scan (18
and 104 chains), four-state, Vt, clocks (44 rows), flat timing (72 rows),
Gray bus (128 rows), and ``make bench-own-patched`` (13 runs on the RTL, two
on the netlists; the skew and ppm run 24,002 cells, none lost or out of
order, 0.8481 cells a cycle).

The top passed every check that applies to it::

    SIGNOFF PASS rseq_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

======================================= ====================
Figure (sign-off, ``rseq_top``)         Value
======================================= ====================
Synthesized cells (sign-off's count)    63,712 (limit 64,500)
Cell area                               12,905.1 um2
Setup / hold slack                      +33.6 / +7.5 ps
Timed endpoints                         76,546
Exceptions, excepted endpoints          9, 88
Workload power                          162.74 mW
Wire length                             1.578 m
======================================= ====================

The make call exited 0. The top's checks ran side by side on eight
threads. The longest were the timing audit that ``sdc``, ``exceptions``,
``clocks`` and ``constrained`` share (8,987 s, of which the shift mode took
about 1 h 30 min), ``routing`` (7,841 s), ``mutants`` (2,467 s; the backlog
compare at ``rseq_frames.sv`` line 113 survives, as in earlier draws), ``ir``
(2,065 s) and ``slack`` (1,400 s). DRC judged 198 of its 990 windows, as
sign-off samples them.

The figures above were read from the run's output and its
``runs/signoff.csv`` rows when it ended. The build folder did not outlive
the session, so the IR figures and the reports behind each check were not
read further and no excerpt of them is kept.
