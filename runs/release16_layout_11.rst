Release 1.6 layout of the leading-plane rule (release16_layout_11)
==================================================================

One ``make rseq_top-final THREADS=4`` on the RTL of 70657ff, whose arbiter
takes a head numbered two frames before the expected one, or one frame
before from the back half of the frame on, two frames on after an empty
skip too (``ordering_7``), over the partition of ``release16_layout_10``,
whose RTL and scripts are unchanged. The record run ``signoff_record_13``
builds the same layout again from an empty folder at 6d970d6.

=================================== =============================
Figure (router's timer)             Value
=================================== =============================
Synthesized cells, registers        64,676, 15,993 (15,991 on
                                    chains); sign-off's size
                                    check 64,393 of 64,500
Setup / hold at global route        +4.4 / +28.6 ps (SS), no
(CORE_CLK)                          overflow
Detailed route                      0 violations
ECO stage                           round 1: 92 cells added (83
                                    hold buffers), 40 resized; 0
                                    router violations
Final setup / hold, CORE_CLK        +19.9 / +28.1 ps (SS), hold
                                    +10.2 ps (FF)
Final shift (SCAN_CLK)              +528.8 / +28.1 ps (SS), hold
                                    +10.2 ps (FF)
Placed cells, cell area, SLVT       91,512, 13,252.8 um2, 26.5%
CORE_CLK latency, skew (SS)         415.4 to 549.1 ps, 133.7 ps
=================================== =============================

The worst setup path is the hole run's, as before, now from
``head_frame[162]`` to ``hole_stage2_spent[2]``::

    CORE_CLK   slow              4.4         0.0        0       28.6         0.0        0
    CORE_CLK   slow             19.9         0.0        0       28.1         0.0        0
    CORE_CLK   fast            247.1         0.0        0       10.2         0.0        0

The change adds a back-half flag to each of the 32 sources (32 flops, so
15,991 of the chains' 16,000). Its first form, which also gated the
two-frames-before case with the late flag and the new flag, synthesized to
65,583 cells in the log, 65,094 and 65,660 in two other draws of the gate
order. Written so that the head taken as this frame no longer depends on the
late flag at all (a head two frames before is always taken), it gave 64,676
and 65,192. The RTL of 45237b4 gave 64,533, 65,277 and 64,661 in the same
three draws, so the change costs about as much as one draw moves the count.
