Release run of release 1.3, with its log kept
=============================================

One ``make signoff SIGNOFF_FLAGS=--release THREADS=4 SIGNOFF_THREADS=4`` in
a fresh clone of the repository at commit cd4173d, with ``build/`` linked to
an empty folder, on a 15-core machine with other work beside it. It is the
command of ``signoff_release_5`` again, whose own log was not kept past its
machine. The target built both levels from the RTL, ran sign-off on the
partition and then on the top, and ran the project's own checks and the
bench runs outside sign-off's list beside the partition's sign-off. It ran
for 117 minutes and exited with 0.

The verdicts and figures equal those of ``signoff_release_5``::

    SIGNOFF PASS rseq_plane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS rseq_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    figures: ... synth_cells=41647 ... cell_area_um2=8857 wire_length_um=1.2035e+06 power_mw=152.99 period_ns=1.054 setup_slack_ns=0.049049 hold_slack_ns=0.004127 ...

Both record checks passed (16 of 16 items each), and ``signoff lock``
passed in both runs. The project's own checks passed: scan (104 and 18
chains), four-state, Vt (3.7% SLVT), clocks (44 rows), flat timing (72 rows)
and Gray buses (128 rows), and ``make bench-own`` passed its 13 runs on the
RTL and 2 on the final netlists.

The own checks' flat timing and clock figures below are those of this run's
log, of which ``runs/reports/rseq_top_own_release_6.txt`` is an excerpt.
Four rows of the README and of ``signoff_release_5`` had held other figures,
which no kept record of the own checks gives, and now come from here:

=================================== ==================== ====================
Figure (own checks)                 Given before         signoff_release_6
=================================== ==================== ====================
flat setup / hold, func, registers  +102.2 / +5.3 ps     +102.6 / +9.6 ps
flat hold, shift, registers, SS     +21.4 ps             +25.6 ps
CORE_CLK skew, top and all, SS      62.6 ps              62.4 ps
CORE_CLK insertion, SS              557.0 ps             556.8 ps
=================================== ==================== ====================

The flat func hold of +9.6 ps is the least over every clock (``RX_LCLK10``
and ``RX_LCLK14``), and CORE_CLK's own is +10.2 ps. Flat shift hold at FF
(+1.0 ps), the RX_LCLK and Gray rows and the SLVT share are as the README
gave them.

Not checked
-----------

The DRC windows that sign-off's draw did not reach, as in every release run.
This run's final DEFs were not compared with those of ``signoff_release_5``,
whose build is gone, so the equality rests on the equal sign-off figures and
on the flow's repeatable stages. The flat port paths (56 shift hold misses at
SS, worst -12.2 ps) stay unjudged, as before.
