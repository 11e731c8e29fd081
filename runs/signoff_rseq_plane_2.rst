rseq_plane, second whole sign-off run
=====================================

The second whole run read the same routed partition as the first
(``rseq_plane_route_3``), now with its crossings listed and with the bench
that resets from a real falling edge and covers the surviving mutants
(commit 54e44a2). It took 30 minutes on four cores. Every check that had
something to judge passed::

    PASS  crossings    6 of 6 items passed, 570 s
    PASS  slack        39 of 39 items passed, 397 s
    PASS  drc          3 of 3 items passed, 1472 s
    PASS  gatesim      24 of 24 items passed, 1542 s
    PASS  mutants      2 of 2 items passed, 1772 s
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row rseq_plane:record: remove the row
    SIGNOFF FAIL rseq_plane (not signed off): 26 passed; failed: record

The run was made with ``--record``, which wrote the partition's figures to
``runs/signoff.csv``. The only failure is the pending row that said the
record was missing, which the sign-off refuses to keep once nothing fails
under it. The row is removed, and a third run with no change to the design
gives the verdict that the top's ``levels`` check reads.

======================== ============== ==============
Figure                   First run      Second run
======================== ============== ==============
checks passed            23             26
mutants caught           23 of 30       26 of 30
gate-level runs passed   10 of 20       24 of 24
crossings                unlisted       6 of 6
setup slack (ns)         0.181          0.181
hold slack (ns)          0.007          0.007
power (mW)               9.773          9.738
======================== ============== ==============

Third run
---------

The third whole run, with the stale row gone and nothing else changed
(commit 4d0eb9c, the same layout), passed::

    PASS  mutants      2 of 2 items passed, 1699 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS rseq_plane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
