Sign-off record run of release 1.5's top (signoff_record_7)
===========================================================

One ``signoff run signoff/rseq_top.toml -j 8 --record`` on the record build
of release 1.5 (``release15_layout_1``), with the RTL, bench patches and
configuration as committed in bb50597, after the partition's own run of the
same build with the release 1.5 bench (``signoff run signoff/rseq_plane.toml
--record``, SIGNOFF PASS with 27 checks, its figures equal to release 1.3's
rows, which stay). It ran every check in 2 h 36 min and wrote the fourteen
rows of ``rseq_top`` in ``runs/signoff.csv`` that the release run compares
with; release 1.3's rows of that name are replaced. Report excerpt:
``runs/reports/rseq_top_record7_signoff.txt``::

    SIGNOFF PASS rseq_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    figures: ... cell_area_um2=12774 wire_length_um=1.5267e+06 power_mw=162.45 period_ns=1.054 setup_slack_ns=0.030631 hold_slack_ns=0.00477 ...

=================================== ============= =============
Figure (sign-off)                   Release 1.4   Release 1.5
=================================== ============= =============
checks passed                       32            29 (no ECO)
setup slack, func SS                +49.0 ps      +30.6 ps
hold slack, worst (mode, corner)    +3.8 ps       +4.8 ps (shift,
                                                  SS)
hold slack, func FF                 -             +4.8 ps
CORE_CLK port skew, func SS         -             13.8 ps
clock skew / latency (figures)      33.4 / 540.8  32.4 / 552.2 ps
IR drop, VDD / VSS                  1.95%         2.00% / 1.94%
power, workload (TT)                153.00 mW     162.45 mW
placed cells, top                   -             86,174
cell area                           8,857.0 um2   12,774.0 um2
synthesized cells                   41,647        63,400
timed endpoints                     65,354        76,582
wire length                         1,205,851 um  1,526,665 um
DRC violations, router violations   0, 0          0, 0
mutants, top / control              28 of 30      26 of 30 / 19
                                                  of 20
coverage, lines / branches          99.2 / 97.6%  99.3 / 97.5%
egress, all / one source            0.848         0.848 / 0.8482
=================================== ============= =============

Release 1.4's column is ``signoff_record_6`` and ``signoff_release_7``
(``rseq_top-eco2``). The worst setup path is the hole runs' own logic, from
a grant register of the second round robin to the run's plane register. The
worst hold paths are a scan input into the egress's entry registers (shift
mode, SS) and a buffer row register to its memory's write data (FF), as in
release 1.3.

The mutant survivors are 0 (the hole head term of ``wants_later`` held at
1), 23 (a memory's reset gate held at 1), 27 (bit 2 of the pending hole
count held at 0) and 29 (one bit of a source's backlog inverted in the
short-backlog compare); control survivor 91 (the queue engine's enqueue
match held at 0). The README lists each with what was learned of it.

Not checked
-----------

The DRC windows that sign-off's draw did not reach (198 of 990 windows
ran). The project's own checks on this build are in ``release15_layout_1``,
with the flat shift-mode hold miss. No release run had been made when this
record was written.
