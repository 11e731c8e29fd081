Release 1.5's top layout (release15_layout_1)
=============================================

Release 1.5 carries ECO 2 in the RTL and the new frame numbering and hole
runs of the resequencer (``ordering_1``), and the partitions stand 11.610 um
apart (``floorplan_channels_1``). The partition's RTL did not change, and
its layout is release 1.3's, rebuilt byte for byte. The top was laid out
again with the flow and settings of release 1.3. Every run used four
threads in ``/var/cache``, on the RTL of the day.

First layouts
-------------

The first form of the change (one hole skip a cycle) synthesized to 52,454
cells and placed with +73.3 ps on ``CORE_CLK``. Its directed tests then
showed that one hole a cycle does not clear a stall, and the change grew hole
runs over the four planes. That RTL synthesized to 64,223 cells, and its
global route stopped at the flow's gate::

    Error: global_route.tcl, 47 global route: CORE_CLK max slack -20.788818000000003 ps in slow, under -10 ps

A later version with the run's whole arithmetic in one stage stopped there
too, at -32.0 ps, on the run's own logic::

    Startpoint: u_core.u_arbiter.head_frame[21]$_SDFFE_PP0P_
    Endpoint: u_core.u_arbiter.hole_stage2_skips[5]$_SDFF_PP0_
       ... 40 cells of the run's reach, minimum and length, then the sum of
           its hole counts ...
                             -32.0   slack (VIOLATED)

The run's first stage now registers only its length and planes, and the new
position, the counts and the events follow in the second stage, in which
the source's state was written already. Its placement then stopped at scan
stitching, since the top's own flops passed 32 chains of 500::

    Error: scan_stitch.tcl, 108 scan: CORE_CLK needs chains of 501 flops in 32 chains

Registering only the two wide event counts of the status cell, and a
backlog of 19 bits with its sign, which still covers four queues' full hole
counts, took the top to 15,946 flops, 499 a chain.

Result
------

The layout below has every change of release 1.5, the skip at once beyond
30 frames of backlog included (``ordering_1``).

============================== ============= =============
Figure (router's timer)        Release 1.4   Release 1.5
============================== ============= =============
Synthesized cells              41,676        63,429
Flops (top's own)              13,182        15,946
Placed cells, final            57,843        85,756
Cell area, final               8,835.0 um2   12,755.7 um2
SLVT share                     7.8%          23.5%
Setup, CORE_CLK (SS)           +52.3 ps      +26.8 ps
Hold, CORE_CLK (SS / FF)       +27.3 / +10.2 +26.1 / +10.1 ps
                               ps
Hold, SCAN_CLK shift (FF)      -             +10.1 ps
Global route overflow          0             0
Detailed route violations      0             0
ECO stage, hold / slew buffers -             146 / 26
============================== ============= =============

The ECO stage on the extracted routes found 141 shift-mode hold misses at
the fast corner (worst 1.9 ps) and 79 slew misses, and left 5 slew misses
by the router's measure, which sign-off judges on its own extraction.

Release 1.4's column is release 1.3's top (release 1.4 changed only its
metal layers), built by the same flow at f231cd6 in a build folder of its
own. The synthesized count is 1.7% under sign-off's limit of 1.5 times the
planned 43,000 cells, and the cell area 34% over release 1.2's 9,544.8 um2,
which the README kept as the top's aim since release 1.3. Most of the growth
is the frame number, hole level, head flag and stale flags of 128 queues
(about 1,500 flops and their muxes), the backlog counts and the second round
robin with its run logic. The sign-off figures are in the record run.
