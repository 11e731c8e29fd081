Release runs from an empty build folder: release 1.0 with the mended bench, and release 1.1
=========================================================================================

Each run below is one ``make signoff SIGNOFF_FLAGS=--release`` in a fresh
clone of the repository with ``build/`` linked to an empty folder, at the
default thread counts (``THREADS=4``, ``SIGNOFF_THREADS=4``). The target
builds both levels from the RTL, runs sign-off on the partition and then on
the top, and runs the project's own checks and the bench runs outside
sign-off's list beside the partition's sign-off.

================ ======================================== =================== =========
Commit           Content                                  Verdicts            Time
================ ======================================== =================== =========
79bb283          release 1.0, ``make signoff`` with the   partition PASS (28) stopped
                 partition's run first                    top not ended
a208d77          release 1.0 with the mended bench        both PASS (28, 30)  75 min
                 (``bench_errors_seeds``)
a840551          release 1.1: the ECO stage bounds the    both PASS (28, 30)  74 min
                 memories' lead at the top (``skew_eco_1``)
================ ======================================== =================== =========

The run at 79bb283 was stopped during the top's sign-off, once the run at
a208d77, which holds the same Makefile, was under way; it gives no verdict on
the top. At a208d77 and at a840551 the target exited with 0, which it does
only when both sign-off runs pass and every own check and bench run passes.
The run at a208d77 gave the figures of ``signoff_release_2`` exactly (top:
setup +75.5 ps, hold +9.0 ps, 154.16 mW). The check lines of the run at
a840551 are in ``runs/reports/rseq_plane_signoff.txt`` and
``runs/reports/rseq_top_signoff.txt``::

    SIGNOFF PASS rseq_plane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    figures: ... power_mw=154.19 period_ns=1.054 setup_slack_ns=0.075538 hold_slack_ns=0.012541 ...
    SIGNOFF PASS rseq_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Release 1.1, a840551
--------------------

The RTL is the frozen RTL of e672154 and the partition's layout is that of
release 1.0: the partition's figures below equal those of
``signoff_closure_1``. At the top, the ECO stage found two slew misses and
one memory clock pin past its room, and cleared all three in one round::

    eco: u_core.g_plane[1].u_engine.u_queue_table.u_macro/wclk at 507.7 ps, 70.4 ps ahead of the latest register at 578.1 ps
    eco: setup 0, hold 0, slew 2, capacitance 0, skew 1
    eco: round 1, 490 cells added, 7 resized, 0 moved, 0 removed, 849 nets rerouted
    eco: 0 router violations after 1 detailed routes
    eco: setup 0, hold 0, slew 0, capacitance 0, skew 0

The stage's arrivals lie 36.7 ps above the clock check's at both pins, an
offset whose cause was not traced; the lead between them is the same.

============================== ====================== ====================== ============
Figure                         Partition              Top                    Limit or aim
============================== ====================== ====================== ============
verdict                        SIGNOFF PASS (28)      SIGNOFF PASS (30)
setup slack (SS)               +292.1 ps              +75.5 ps               0
hold slack (FF)                +8.6 ps                +12.5 ps               0
synthesized cells              13,752                 41,511                 1.5 x plan
placed cells                   16,596                 62,024
cell area                      2,992.6 um2            9,370.7 um2
hold buffers                   995                    9,350
power, workload at TT          9.46 mW                154.19 mW
IR drop, VDD / VSS             0.21% / 0.25%          1.96% / 1.91%          0.5% / 2.5%
lines / branches covered       100% / 100%            99.2% / 97.5%          90%
mutants caught, all / control  30 of 30 / 20 of 20    28 of 30 / 20 of 20    85% / 70%
CORE_CLK skew, own level (SS)  19.6 ps                62.2 ps                80, aim 70
CORE_CLK skew, all levels (SS)                        62.9 ps                100, aim 90
CORE_CLK insertion (SS)                               542.0 ps               600
============================== ====================== ====================== ============

The clock rows come from the project's clock check (``make check-clocks``)
on the same build; the hold buffers are the instances named ``hold*`` in the
final netlists. The top's worst hold path is now a scan hop among plane 1's
queue registers (``q4_entry[3]`` to the SI pin of ``q3_entry[7]``), and the
partition's a scan hop between two elastic-buffer entries in shift mode. The
top's worst setup path still starts at the ``eg_ready`` input. Its worst IR
drop is at the seed table on both rails (13.7 mV and 13.4 mV), as before.

The project's own checks passed in the same run: scan (104 and 18 chains),
four-state, Vt (2.1% SLVT over all levels), clocks (44 rows), flat timing
(72 rows: func +77.1 ps setup and +8.7 ps hold, shift +8.7 ps hold at the
fast corner), Gray buses (128 rows, figures equal to the closure run's) and
``make bench-own`` (13 runs on the RTL and 2 on the final netlists).

``make handoff`` then ran on the same build and wrote each level's GDS, LEF,
netlist, SDC of both modes, and Liberty and SPEF of the three corners under
``build/handoff/`` in 38 seconds. The hand-off views were not read back in
OpenSTA on this layout; ``handoff_1`` did that on an earlier one.

DRC draws
---------

Sign-off's DRC deck runs on a random share of each level's windows. Each
draw below is ``signoff run signoff/LEVEL.toml -j 4 --only drc --seed N``
with an output folder of its own, on the build of the run at a840551. Every
draw passed with no violation in the judged rules.

====================== ================ ================ ================
Level, seed            Windows run      Verdict          Time (4 threads)
====================== ================ ================ ================
top, release run       198 of 990       pass             in the run
top, seeds 2 to 5      198 each         pass, each       1,209 to 1,377 s
top, union of five     about 410 of 990
partition, release run 36 of 54         pass             in the run
partition, seeds 2-5   36 each          pass, each       232 to 287 s
partition, union       about 52 of 54
====================== ================ ================ ================

The union counts windows by the centre of each window's GDS clip (the
intersection of its layers' extents, to 1 um), read with a short KLayout
script that is not part of the repository. It is approximate: in a few
draws two clips gave one centre (197 or 35 centres for 198 or 36 windows).
The draws overlap more than independent draws would, so they favour some
windows. The windows that no
draw reached were not checked.

Not checked
-----------

The run at 79bb283 gave no verdict on the top. The runs at a208d77 are kept
only as their log's verdicts and figures, quoted above. The DRC windows that
no draw reached were not checked.
