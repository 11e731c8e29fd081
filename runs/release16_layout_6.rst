Release 1.6 top layout of the drain change (release16_layout_6)
===============================================================

Two ``make rseq_top-final`` runs with four threads on the RTL of the drain
change alone (the content of adb7e21 merged onto 3c9d28b, which holds the
seed table at the foot of the west stack), over release 1.3's partition.
Synthesis gave 63,831 cells and 15,914 + 2 flops.

The first run kept the clock tree script of 3c9d28b, which moves every clock
gate to the middle of its registers. Setup missed after the clock stage on
the output register's gates, whose enable follows ``eg_ready``::

    Startpoint: eg_ready (input port clocked by CORE_CLK)
    Endpoint: u_core.u_egress.g_output[3].u_gate.u_gate
    ...
                               -45.8   slack (VIOLATED)

The input arrives 520 ps after the clock's mean arrival, the gate of the
east quarter stood about 220 um from the pin beside its 256 registers, and
its clock pin, a branch ahead of the registers, arrived 175 ps before them.
Repair at global route left -28.2 ps, and the stage stopped at its floor of
-10 ps. The tree script now leaves a gate whose enable comes from a data
input beside its enable logic (d518fa5). The second run then read:

=================================== ================= =================
Figure (router's timer, SS unless   Gates moved       Output gates kept
named)                              (run 1)           (run 2)
=================================== ================= =================
eg_ready to the east gate, after    -45.8 ps          -12.0 ps
the clock stage
Setup / hold at global route        -28.2 / +12.5 ps  +8.0 / +26.5 ps
                                    (stopped)
Global route, worst area            142%              141% near
                                                      (189.2, 106.0) um,
                                                      5,395 tracks over 115%
Detailed route                      -                 0 violations after
                                                      21 passes
Setup after routing, before the     -                 -36.9 ps, 17
ECO stage                                             endpoints
Final setup / hold (FF hold)        -                 +23.4 / +30.4
                                                      (+10.2) ps
CORE_CLK latest arrival             -                 583.5 ps
Placed cells, cell area, SLVT       -                 89,708, 13,199.7
                                                      um2, 23.0%
=================================== ================= =================

After routing, the worst setup paths ran from the arbiter's head frames to
its hole run's spent flags, 30 gates deep, behind a scan flop that drove
23 fF at a slew of 230 ps. The ECO stage's electrical repair sized that
driver, its timing repair then found no setup miss, and three rounds ended
with no miss of setup, hold, slew or capacitance.

``make checks`` on the second run passed every row: scan (104 and 18
chains), four-state, Vt, clocks (44 rows), flat timing (72 rows) and Gray
(128 rows). The committed picture ``doc/images/rseq_top_routed.png`` is of
this layout. Not run: sign-off. This RTL lacks the numbering change, so the
layout is not the release's.
