Release 1.6 layout of the resequencer mends of ordering_5 (release16_layout_9)
==============================================================================

One ``make -k rseq_top-final rseq_top-gds THREADS=4`` on the RTL of c7c5768
(the three mends of ``ordering_5``), on the partition built from an empty
build folder in the same session from the same commit's partition RTL,
which is unchanged since ``release16_layout_5``. The top ran from synthesis
to GDS in about 26 minutes.

=================================== =============================
Figure (router's timer)             Value
=================================== =============================
Synthesized cells, registers        64,757, 15,977 (15,975 on
                                    chains)
Setup / hold at global route        +0.0 / +14.5 ps (SS), no
(CORE_CLK)                          overflow
Detailed route                      0 violations
Setup before the ECO stage          +8.7 ps (SS)
ECO stage                           round 1: 137 cells added, 61
                                    resized (92 hold buffers for 83
                                    CORE_CLK endpoints at up to
                                    -2.8 ps at FF, 45 slew buffers,
                                    25 scan enable drivers, one
                                    memory clock tap); round 2: 6
                                    added, 1 resized; 0 router
                                    violations
Final setup / hold, CORE_CLK        +9.2 / +16.4 ps (SS), hold
                                    +10.1 ps (FF)
Final shift (SCAN_CLK)              +305.6 / +16.4 ps (SS), hold
                                    +10.1 ps (FF)
Placed cells, cell area, SLVT       89,115, 12,827.9 um2, 21.9%
CORE_CLK latency, skew (SS)         431.6 to 557.9 ps, 126.4 ps
=================================== =============================

The worst setup path at the end is the hole run's, from
``head_frame[372]`` to ``hole_stage2_spent[3]`` at +9.2 ps, the same path
as in ``release16_layout_8`` (+24.6 ps there): the hole level's coarse code
adds a gate to the run's length behind the levels. At global route the
stage's repair ended at 0.0 ps on the same path and kept its result::

    CORE_CLK   slow              0.0         0.0        0       14.5         0.0        0

and the final report reads::

    CORE_CLK   slow              9.2         0.0        0       16.4         0.0        0
    CORE_CLK   fast            208.4         0.0        0       10.1         0.0        0

An earlier run of the same flow on d680c68 and dbf5c5f's RTL (66,360
synthesized cells, the outage flags' settled test with each source's own
plane) closed too: global route -9.2 ps, final +14.9 / +10.2 ps, 0 router
violations, 90,776 placed cells. Its build was replaced by this one.

Sign-off's size check alone (``signoff run --only size`` on this build)
passed, with 44 cells to spare::

    64456 cells (at most 64500), buffers and ties aside; 43000 planned

The project's own checks (``make checks``) pass every row on this build:
scan (18 and 104 chains), four-state, Vt at both levels, clocks (44 rows),
flat timing (72 rows, the thinnest register hold +9.6 ps at the fast corner
in both modes) and the Gray bus (128 rows)::

    scan-rseq_top: 104 rows judged, all within their limits
    clocks: 44 rows judged, all within their limits
    flat: 72 rows judged, all within their limits
    gray: 128 rows judged, all within their limits

Sign-off's groups run alone on this build (``signoff run --only``, each
with its own output folder, so a PARTIAL verdict and not a sign-off) all
passed: equiv 6/6, rtl 6/6, slack 42/42 (setup +16.9 ps, hold +6.3 ps),
gatesim 24/24, power 19/19, grid 7/7, lvs 7/7, macros 19/19, ir 2/2 and
drc (198 of 990 windows, as sign-off samples them), and size 2/2 (64,456
of 64,500 cells). ``make function-rseq_top`` passed lock, design, bench
(32/32, 0.848 cells a cycle), coverage and mutants on the same RTL. The
power check reads 123.9 mW for its workload, against 162.74 mW in
``signoff_record_11``; the cause of that difference was not traced. The
timing audit, routing, crossings and the other groups were not run.

Read: the stage logs, the global-route, pre-ECO and final timing reports,
the router's violation counts, the ECO log. The project's own checks on
this build are given above. No whole sign-off run has been made of this
layout.
