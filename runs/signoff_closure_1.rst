Closure run: both levels from an empty build folder
===================================================

``build/`` was made a link to an empty folder, and ``make signoff THREADS=4
SIGNOFF_THREADS=6 SIGNOFF_FLAGS=--release`` ran at commit 70baed5 on the
15-core machine, from 04:08 to about 05:48 for the layouts and both sign-off
runs. It synthesized and laid out both levels from the RTL, in 19 minutes,
and ran sign-off on both side by side as release runs. The layouts came out
byte for byte as those of ``rseq_plane_route_5`` and ``rseq_top_route_16``.

The sign-off runs compare their figures with ``runs/signoff.csv``. That file
was renewed beforehand by runs with ``--record`` on the same layouts, limited
to the checks that give the recorded figures (``--only bench,size,placement,
routing,power,slack,exceptions,constrained``), and committed as 6a5b51c
(partition) and 09c15d0 (top) while the layouts were being built. Nothing
else changed between 70baed5 and 09c15d0 but documents.

Verdicts
--------

::

    SIGNOFF PASS rseq_plane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF FAIL rseq_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults
            fail power_mw: 154.16, recorded as 116.32 (within 2.33)

The partition is signed off as a release. The top passes every check but the
record: all of its timing, clocks, electrical, IR, power, DRC, LVS, routing,
function and logic checks pass. The record was wrong, not the layout. In a
whole run the ``levels`` check gives sign-off the partitions' own power
(4 x 9.46 mW), which it adds to the top's, while the ``--only`` run that
wrote the record left ``levels`` out and counted the partitions at nothing
(116.32 + 4 x 9.46 = 154.16 mW). A record run of ``power`` and ``levels``
on the same layout after this run wrote 154.16 mW (committed as a60993d). A
new release run of the top against it is needed to close the top. Every check line is in
``runs/reports/rseq_plane_signoff.txt`` and ``runs/reports/rseq_top_signoff.txt``.

An earlier attempt at 45c6506 passed ``--release`` and ``--record``
together, which sign-off refuses (``SIGNOFF ERROR: CI and releases compare
figures with the record; write it in a run of its own``). Its flows and own
checks ran on the same layouts and passed; its sign-off did not run.

Figures
-------

============================== ====================== ====================== ==========
Figure                         Partition              Top                    Limit
============================== ====================== ====================== ==========
setup slack (SS)               +292.1 ps              +75.5 ps               0
hold slack (FF)                +8.6 ps                +9.0 ps                0
synthesized cells              13,752                 41,511                 1.5 x plan
placed cells                   16,596                 61,534
cell area                      2,992.6 um2            9,342.1 um2
die area                       5,311.5 um2            96,713 um2             5,312 / 96,714
power, workload at TT          9.46 mW                154.16 mW (85.4 mW in
                                                      the memories)
IR drop, VDD / VSS             0.21% / 0.25%          1.96% / 1.91%          0.5% / 2.5%
lines / branches covered       100% / 100%            99.2% / 97.5%          90%
mutants caught, all / control  30 of 30 / 20 of 20    28 of 30 / 20 of 20    85% / 70%
DRC                            36 of 54 windows       198 of 990 windows
============================== ====================== ====================== ==========

The worst setup path of the top runs from the ``eg_ready`` input, which the
interface gives 520 ps into the cycle, and its worst hold is a scan hop among
the egress entry registers of slice 1. The partition's worst hold is the hop
from ``scan_in[17]`` to its chain's first flop. The top's worst IR drop is at
the seed table on both rails (13.7 mV and 13.4 mV), under the 2.2% aimed at.
Sign-off's DRC deck ran on 198 of the top's 990 windows, which it draws at
random, and found nothing. The other windows were not checked. (Corrected
later: this table first gave the partition's DRC as the whole die. The
partition's release runs on the same layout report 36 of its 54 windows,
``signoff_release_2``.)

Own checks and bench runs
-------------------------

The project's own checks and the bench runs outside sign-off's list ran on
the same build folder and commit beside the sign-off runs, to gain time
(``make -k checks bench-own CHECKS=build/checks-pre
BENCH_OWN=build/bench-own-pre``), and again inside ``make signoff`` after
them, where every check and bench run passed once more. The whole target
took 121.6 minutes and exited non-zero, on the top's verdict alone. Every
check passed::

    scan-rseq_plane: 18 rows judged, all within their limits
    scan-rseq_top: 104 rows judged, all within their limits
    xstate: 1 rows judged, all within their limits
    vt-rseq_plane: 1 rows judged, all within their limits
    vt-rseq_top: 1 rows judged, all within their limits
    clocks: 44 rows judged, all within their limits
    flat: 72 rows judged, all within their limits
    gray: 128 rows judged, all within their limits

``make bench-own`` passed the skew and ppm run and the twelve runs of
sign-off's list on the RTL with the bound checkers, and the skew and ppm run
on the final netlists (5 slips, 0 lost, 0 out of order, 0.8481 cells a
cycle), and ``core_reset`` on the final netlists with the memory checker.

Hand-off views
--------------

``make handoff THREADS=2`` then ran on the same build folder at 09c15d0 and
wrote every view of both levels under ``build/handoff/`` without building
anything else again: GDS (205 MB and 25 MB), LEF, Liberty at the three
corners, netlist, SPEF (one extraction linked to the three corner names) and
the SDC of both modes, with the top's Liberty files marked as estimates over
the typical-only memory views.

========================================= ============= ============== ==========
Own check                                 Slow          Fast           Limit
========================================= ============= ============== ==========
flat setup / hold, func, registers        +77.1 / +25.5 +403.6 / +8.7  0
flat hold, shift, registers               +16.5         +8.7           0
CORE_CLK insertion / skew, all levels     542.0 / 71.0  344.2 / 41.5   600 / 100
CORE_CLK skew, top / partition            70.4 / 19.6   41.5 / 14.5    80
RX_LCLK insertion / skew                  231.5 / 45.8  133.8 / 32.2   350 / 80
Gray bus delay / spread                   338.5 / 28.2  171.4 / 15.1   700 / 150
buffer data on CORE_CLK                   289.1         148.8          900
SLVT share, all levels                    2.1%                         35%
========================================= ============= ============== ==========

The flat check lists paths from or to a port without a verdict. In shift
mode the egress data outputs read -30.5 ps (slow) and -18.3 ps (fast)
against the flat mean scan clock arrival, and sign-off passes them at the
top's own mean (``output_hold/shift``).
