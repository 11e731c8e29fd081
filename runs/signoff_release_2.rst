Release run: the top against the corrected record
=================================================

The closure run (``signoff_closure_1``) left the top open on its record
check alone. We ran ``make signoff THREADS=4 SIGNOFF_THREADS=6
SIGNOFF_FLAGS=--release`` again from an empty build folder at commit
44bf729, whose design files are those of 09c15d0 and whose record holds the
top's power with its partitions (154.16 mW). Both levels were synthesized
and laid out from the RTL in about 12 minutes, and every sign-off figure of
the layouts came out equal to the closure run's, so the flow repeats
exactly at four threads.

A race in make signoff
----------------------

The partition passed, and the top failed on two checks::

    SIGNOFF PASS rseq_plane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF FAIL rseq_top (not signed off): 28 passed; failed: levels, record; not applicable: frozen, antenna, rebuilt, faults
    FAIL  levels       0 of 1 items passed, 0 s
            fail rseq_plane: no run of its own has judged this GDS; see 'signoff help levels'
    FAIL  record       15 of 16 items passed, 0 s
            fail power_mw: 116.32, recorded as 154.16 (within 3.08)

The target started both sign-off runs side by side. The top's ``levels``
check and its power read the partition's own run, which must say PASS on the
same GDS. Here the top's power check ended at 06:50 and the partition's run
at 06:52, so the top counted the partitions at nothing (116.32 mW) and its
``levels`` check found no finished run. In the closure run the partition had
ended first by chance. ``make signoff`` now runs the partition's sign-off first and the
top's after it, with the own checks and bench runs beside the partition's
run (commit 7d6bdbe).

The top alone
-------------

With the partition's passing run in place, ``signoff run
signoff/rseq_top.toml -j 6 --release`` ran on the same build folder and
commit, in 73 minutes::

    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: ... power_mw=154.16 period_ns=1.054 setup_slack_ns=0.075538 hold_slack_ns=0.009045 ...
    SIGNOFF PASS rseq_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both levels of release 1.0 are signed off as releases. Every check line of
both runs is in ``runs/reports/rseq_plane_signoff.txt`` and
``runs/reports/rseq_top_signoff.txt``.

============================== ====================== ====================== ==========
Figure                         Partition              Top                    Limit
============================== ====================== ====================== ==========
verdict, release run           SIGNOFF PASS (28)      SIGNOFF PASS (30)
setup slack (SS)               +292.1 ps              +75.5 ps               0
hold slack (FF)                +8.6 ps                +9.0 ps                0
power, workload at TT          9.46 mW                154.16 mW              
IR drop, worst rail            0.25%                  1.96%                  0.5% / 2.5%
mutants caught, all / control  30 of 30 / 20 of 20    28 of 30 / 20 of 20    85% / 70%
cells, all levels                                     96,396 synthesized
============================== ====================== ====================== ==========

The project's own checks and bench runs ran inside the same ``make
signoff`` and passed (scan 104 and 18 chains, four-state, Vt 2.1%, clocks 44
rows, flat 72 rows, Gray buses 128 rows, and ``make bench-own``). The target
exited non-zero on the top's verdict alone.

Timing views
------------

Sign-off's notes on closing ask for a partition's timing view of each corner
to be written in a session of its own, since with several corners loaded the
fast view gets the slow corner's delays and hides hold misses at the top.
The flow already writes one view a run from constraints without driving
cells (``flow/common/backend.mk``), and the logs show one corner's libraries
loaded in each. The views differ as they should, for example the clock to
``row_crc_ok`` at the smallest load is 260.7 ps slow, 187.2 ps typical and
144.5 ps fast.

Not checked
-----------

Sign-off's DRC deck ran on 198 of the top's 990 windows and on 36 of the
partition's 54. A rerun of the whole target with the reordered sign-off runs
at 7d6bdbe had passed the partition and was in the top's run when the
machine shut down, and it left no verdict. The next runs of the whole target
are recorded in ``signoff_release_3``.
