Release 1.6 layout of the settled-plane skip (release16_layout_10)
==================================================================

One ``make rseq_top-final THREADS=4`` on the RTL of 45237b4, whose arbiter
skips an empty position at once only while its plane is out of alignment
and has been for 14 cycles (``ordering_6``), over the partition that the
same build folder made from the same commit's partition RTL, which is
unchanged since ``release16_layout_5``. The record run ``signoff_record_12``
builds the same layout again from an empty folder.

=================================== =============================
Figure (router's timer)             Value
=================================== =============================
Synthesized cells, registers        64,533, 15,961 (15,959 on
                                    chains); sign-off's size
                                    check 64,114 of 64,500
Setup / hold at global route        -8.7 / +28.9 ps (SS), 4
(CORE_CLK)                          endpoints and -24.6 ps in all,
                                    no overflow
Detailed route                      0 violations
Setup before the ECO stage          +5.4 ps (SS)
ECO stage                           round 1: 157 cells added, 70
                                    resized (93 hold buffers, 64
                                    slew buffers); round 2: 3
                                    added; 0 router violations
Final setup / hold, CORE_CLK        +5.0 / +30.4 ps (SS), hold
                                    +10.2 ps (FF)
Final shift (SCAN_CLK)              +571.7 / +30.4 ps (SS), hold
                                    +10.2 ps (FF)
Placed cells, cell area, SLVT       91,321, 13,260.4 um2, 25.7%
CORE_CLK latency, skew (SS)         439.3 to 568.5 ps, 129.2 ps
=================================== =============================

The worst setup path is still the hole run's, from ``head_frame[294]`` to
``hole_stage2_spent[2]``, at -8.7 ps at global route, inside the flow's
floor of -10 ps, and +5.0 ps at the end::

    CORE_CLK   slow             -8.7       -24.6        4       28.9         0.0        0
    CORE_CLK   slow              5.0         0.0        0       30.4         0.0        0
    CORE_CLK   fast            226.9         0.0        0       10.2         0.0        0

The arbiter's change removes the 32 outage flags and the 4 plane marks and
adds four 4-bit counters and four settled flags, so the synthesis log
counts 64,533 cells against 64,757 for ``release16_layout_9``, and
sign-off's size check 64,114 against 64,456.

A first layout of the same RTL (``release16_layout_10a`` in the table of
runs), synthesized from four draws of the gate
order with the best kept by the estimate (64,365 cells in the log, commit
eed382a), stopped at global route: setup -25.4 ps on the same path, under
the floor::

    Error: global_route.tcl, 47 global route: CORE_CLK max slack -25.428222 ps in slow, under -10 ps

The four draws had been tried because the synthesis log's count was taken
for the size check's. The size check counts buffers and ties aside, so the
default draw stays under the limit, and 0612e70 builds from one draw
again. The build of 07148ae's RTL (the two-tick wait) reached the end of
the flow before it was replaced; its figures were not kept.
