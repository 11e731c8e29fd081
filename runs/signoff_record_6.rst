Sign-off record run of release 1.4's top (signoff_record_6)
===========================================================

One ``signoff run signoff/rseq_top_eco2.toml -j 4 --record`` on ECO 2's
build (``eco2_layout_1``), with the configuration and the ECO's sources as
committed in 327b15b, and the partition's own sign-off run of the same
layout (``signoff_release_6``) beside it. It wrote the
fourteen rows of ``rseq_top-eco2`` in ``runs/signoff.csv``, which the release
run compares with, and ran every check in 66 minutes::

    SIGNOFF PASS rseq_top-eco2: 31 passed; not applicable: antenna, faults, record
    figures: ... cell_area_um2=8857 wire_length_um=1.2059e+06 power_mw=153 period_ns=1.054 setup_slack_ns=0.048968 hold_slack_ns=0.003763 ...

A run without ``--record`` on the same build had passed the same 31 checks
and failed only the record check, for want of the rows. The ``frozen`` check
passed its 8 items against release 1.3's final DEF, with the four used
spare flops excepted from ``clock_tree``, and the goals passed 11 of 11.

=================================== ============= =============
Figure (sign-off)                   Release 1.3   Release 1.4
=================================== ============= =============
cells added, removed, moved,        -             0, 0, 0, 0
resized
nets routed again                   -             350
setup slack, SS                     +49.0 ps      +49.0 ps
hold slack, FF                      +4.1 ps       +3.8 ps
CORE_CLK skew / latency             -             33.4 / 540.8 ps
IR drop                             1.95%         1.95%
power, workload                     152.99 mW     153.00 mW
wire length                         1,203,535 um  1,205,851 um
DRC violations, router violations   0, 0          0, 0
mutants, top                        28 of 30      28 of 30
coverage, lines / branches          99.2 / 97.6%  99.2 / 97.6%
=================================== ============= =============

Release 1.3's column is ``signoff_release_6``. The worst hold path is the
same in both, from a row register of plane 0's buffer to its memory's write
data, 0.36 ps thinner after the change. The 350 nets routed again are the
change's 48 new nets and 302 old ones that the router moved around them,
one leaf of the core tree among them. Which of those moved the hold path
was not traced.

Not checked
-----------

The DRC windows that sign-off's draw did not reach. The sign-off figures of
release 1.3's top were not remeasured in this run.
