Release 1.6 top layout of the drain and numbering changes (release16_layout_7)
==============================================================================

One ``make rseq_top-final`` with four threads on the RTL of 6264b19 (the
drain change and the numbering change merged) with the clock tree script of
d518fa5. The partition was rebuilt for the new package, and its final DEF is
byte for byte that of ``release16_layout_5``. Synthesis gave 62,458 cells and
15,915 + 2 flops.

The run did not close:

=================================== =============================
Figure (router's timer, SS)         Value
=================================== =============================
Setup after the clock stage         -141.6 ps in the arbiter,
                                    -270.4 ps at scan outputs
                                    before repair
Setup / hold at global route        -29.4 ps on 14 endpoints /
                                    +29.3 ps; the stage stopped at
                                    its floor of -10 ps
Global route, worst area            120% before repair, no area
                                    over 115% after it
=================================== =============================

The worst path runs from the arbiter's frame-end flags through its
eligibility to ``granted_timeout``, 30 gates deep, with the capture clock
78 ps ahead of the launch clock (58.5 ps of it given back as reconvergence
pessimism)::

    Startpoint: u_core.u_arbiter.frame_end[8]$_SDFFE_PP0P_
    Endpoint: u_core.u_arbiter.granted_timeout$_SDFF_PP0_
    ...
                                 -29.4   slack (VIOLATED)

To see how far the layout would go, the floor was lowered to -40 ps in the
build folder alone (not committed). Detailed routing then ended with no
violation after 16 passes, with setup -18.3 ps on 5 endpoints and hold
+0.1 ps at FF. The ECO stage counted 240 hold endpoints under its 10 ps
margin in each mode, added 1,404 cells and resized 1,023 in its first round,
and the incremental global route then overflowed at the island's north-west
corner (x 175 to 216 um, y 106 to 116 um), which stopped the stage::

    Error: eco.tcl, 422 eco: global route overflow, see build/rseq_top/eco/congestion.rpt

So release 1.6's RTL has no closed layout yet. The arbiter's eligibility and
round robin need either a shorter path or less skew between its registers,
and the ECO stage's hold round needs room at that corner.
