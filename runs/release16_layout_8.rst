Release 1.6 layout of main's RTL, arbiter offsets per queue (release16_layout_8)
==============================================================================

One ``make -k rseq_plane-final rseq_plane-gds rseq_plane-views rseq_top-final
THREADS=4`` from an empty build folder on 7f36def reproduced the failure of
``make signoff`` from a clean checkout: the top's global route stopped at its
floor::

    Error: global_route.tcl, 47 global route: CORE_CLK max slack -29.425048 ps in slow, under -10 ps

The partition was built on the way, and its final DEF is that of
``release16_layout_5``.

The paths
---------

The stage's own repair, run again to its end on the same database with the
worst paths reported, left 14 endpoints under zero at the slow corner. The
worst ran from ``frame_end[8]`` to ``granted_timeout``, 30 gates and 936 ps
of data path: the source's expected plane (three gates), the 6-bit mux of
the head frames by that plane, the subtraction of the expected frame (two
full adders), the compare, then the emit, skip and request terms, the round
robin and the grant. The next four (``hole_stage2_spent[0..3]``, -29.1 to
-22.4 ps) ran from a head frame through the 32-way mux of the hole run's
source, a ripple subtraction of its frame (four majority gates), the later-
frame flag, the run length and the spent test.

The change
----------

Both paths subtracted a frame number after a mux. The arbiter now works out,
for every queue and from registers alone, the head frame less its source's
frame modulo 64 as three flags: offset 0 or 1, offset 62 or 63, and the
lowest bit, and from them a later-frame flag (1 to 61). The eligibility
selects the three flags by the expected plane, and where the advance crosses
the frame end it takes one off the offset with two gates. The hole run ORs
the later-frame flag over its granted source. Register count and function
stay as they were (15,915 + 2 flops).

``make arbiter-offsets`` proves the new arbiter equal to 7f36def's: both
copies, without their assertions, flattened with the round robin and matched
by register, 7,219 equivalence cells, all proved (3,914 by the combinational
pass, 3,305 by a one-step induction)::

    Of those cells 7219 are proven and 0 are unproven.
    Equivalence successfully proven!
    arbiter offsets: PASS against 7f36def

With ``MUTATE=1`` the same script flips the frame-end test of
``same_frame`` and must fail; see the figures below.

The layout
----------

The same make call on the changed RTL (THREADS=4):

=================================== =============================
Figure (router's timer)             Value
=================================== =============================
Synthesized cells, flops            63,741 (limit 64,500), 15,917
Setup / hold at global route        +7.5 / +25.0 ps (SS), hold
(CORE_CLK)                          +10.1 ps (FF)
Detailed route                      0 violations
ECO stage                           one round: 52 hold buffers
                                    (57 cells added, 35 resized)
                                    for 51 endpoints at -2.2 ps
                                    (FF) and one RX_LCLK4 endpoint
                                    at -7.8 ps; 0 router
                                    violations, no overflow
Final setup / hold, CORE_CLK        +24.6 / +21.9 ps (SS), hold
                                    +10.2 ps (FF)
Final shift (SCAN_CLK)              +361.6 / +22.9 ps (SS), hold
                                    +10.2 ps (FF)
Placed cells, cell area, SLVT       87,363, 12,887.2 um2, 21.3%
CORE_CLK latency, skew (SS)         427.4 to 557.8 ps, 130.4 ps
                                    (the partitions' views count)
=================================== =============================

The worst setup path is now the hole run's, from ``head_frame[672]`` to
``hole_stage2_spent[2]`` at +24.6 ps. The run then went on to the GDS of
both levels.

The project's own checks (``make checks``, run by ``make signoff`` beside the
partition's sign-off) pass every row on this build: scan (18 and 104
chains), four-state, Vt at both levels, clocks (44 rows), flat timing (72
rows) and the Gray bus (128 rows)::

    scan-rseq_top: 104 rows judged, all within their limits
    clocks: 44 rows judged, all within their limits
    flat: 72 rows judged, all within their limits
    gray: 128 rows judged, all within their limits

Read: the stage logs, the global-route, pre-ECO and final timing reports,
the router's violation counts. The sign-off of this layout is
``signoff_record_11``.
