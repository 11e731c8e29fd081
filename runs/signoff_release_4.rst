Release run of release 1.2: the partition, release 1.1's top and ECO 1's top
============================================================================

One ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of the
repository at commit fc243d1, with ``build/`` linked to an empty folder, at
the default thread counts (``THREADS=4``, ``SIGNOFF_THREADS=4``). The target
built both levels of release 1.1 from the RTL, applied ECO 1 to its top, ran
sign-off on the partition, then on release 1.1's top and on ECO 1's top side
by side, and ran the project's own checks on both tops, ECO 1's equivalence
proof and the bench runs outside sign-off's list beside the partition's
sign-off. It took 80 minutes and exited with 0, which it does only
when all three sign-off runs pass and every own check and bench run passes.

The run's verdicts (report excerpts in ``runs/reports/``)::

    SIGNOFF PASS rseq_plane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS rseq_top-eco1: 32 passed; not applicable: antenna, faults
    SIGNOFF PASS rseq_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    figures: ... power_mw=154.59 period_ns=1.054 setup_slack_ns=0.025881 hold_slack_ns=0.012541 ...

The release 1.1 layouts that it rebuilt are those of ``signoff_release_3``
byte for byte (the final DEF of each level), and ECO 1's final DEF equals the
one of the ``--record`` run in ``eco1_1``, so the figures of both records
hold for this build.

============================== ================ ================ ================ ==============
Figure                         Partition        Top, release 1.1 Top, release 1.2 Limit or aim
============================== ================ ================ ================ ==============
verdict                        PASS (28)        PASS (30)        PASS (32)
setup slack (SS)               +292.1 ps        +75.5 ps         +25.9 ps         0
hold slack (FF)                +8.6 ps          +12.5 ps         +12.5 ps         0
synthesized cells              13,752           41,511           42,237
placed cells                   16,596           62,024           63,530
cell area                      2,992.6 um2      9,370.7 um2      9,544.8 um2
hold buffers                                    9,350            9,419
power, workload at TT          9.46 mW          154.19 mW        154.59 mW
IR drop, VDD / VSS                              1.96% / 1.91%    1.97% / 1.91%    2.5%, aim 2.2%
lines / branches covered       100% / 100%      99.2% / 97.5%    99.2% / 97.6%    90%
mutants, all / control         30/30, 20/20     28/30, 20/20     28/30, 20/20     85% / 70%
ECO cells added / removed                                        1,930 / 424      2,400 / 500
ECO cells moved / resized                                        0 / 0            0 / 0
CORE_CLK skew, top (SS)                         62.2 ps          62.0 ps          aim 70
CORE_CLK skew, all levels (SS)                  62.9 ps          62.9 ps          aim 90
CORE_CLK insertion (SS)                         542.0 ps         542.3 ps         600
============================== ================ ================ ================ ==============

The clock rows come from the project's clock check on the same build, and
the hold buffers are the instances named ``hold*`` in the final netlists.
Release 1.2's eleven goals (``signoff/rseq_top_eco1.toml``) passed, and its
record check compared its figures with the rows of ``eco1_1``'s ``--record``
run (16 of 16 within 2%).

The project's own checks passed on both tops: scan (104 chains of the top,
with 32,124 flops for release 1.1 and 32,256 for release 1.2, and 18 of the
partition), four-state (on release 1.1's RTL and on the patched RTL), Vt
(2.1% and 2.7% SLVT over all levels), clocks (44 rows each, release 1.2's
against the top's aims of 600, 70 and 90 ps), flat timing (72 rows each) and
Gray buses (128 rows each). The equivalence checker proved ECO 1's final
netlist equal to the patched RTL, and ``make bench-own`` passed 13 runs on
the RTL and 2 on the final netlists (release 1.1's bench).

Peak memory with the two tops' sign-off runs side by side was about 31 GB of
the machine's 47.

``make handoff`` then ran on the same build in 67 seconds and wrote the views
of ``rseq_plane``, of release 1.1's ``rseq_top`` and of release 1.2's top
(``build/handoff/rseq_top_eco1/``, the same twelve files). The hand-off views
were not read back in OpenSTA on this layout.

Not checked
-----------

The DRC windows that sign-off's draw did not reach were not checked (198 of
the top's 990 windows in each top run, 36 of the partition's 54). ``make
bench-own`` runs release 1.1's bench on release 1.1's RTL and netlists only.
