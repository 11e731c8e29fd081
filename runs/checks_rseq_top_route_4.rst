Own checks on the routed top
============================

The project's Vt, scan and flat-timing checks ran on the routed top of
``rseq_top_route_4`` (commit 052f181) with the routed partition of
``rseq_plane_route_3``, ``make check-vt check-flat check-scan-rseq_top``,
in under three minutes on three cores. The clock check had run on the same
layout before (``clocks: 44 rows judged, all within their limits``).

::

    total       -       149417  3226  146191  0    0     2.2       35         pass
    scan-rseq_top: 104 rows judged, all within their limits
    func   fast    RX_LCLK9   hold   1795       1        -2.4    -2.4       FAIL
    shift  slow    SCAN_CLK   hold   70755      1742     -165.3  -99356.0   FAIL
    shift  fast    SCAN_CLK   hold   70755      2238     -120.3  -100192.0  FAIL
    flat: 72 rows judged, 3 misses, 0 runs without a result

All 104 chains shift, and SLVT cells are 2.2% of the 149,417 cells of all
levels. Flat timing meets setup everywhere (CORE_CLK +91.0 ps at the slow
corner, the lane clocks +335 ps or more) and functional hold everywhere but
one endpoint of lane 9 at the fast corner, 2.4 ps short; the partition alone
holds that path with 7.2 ps, and the closing notes warn that hold inside a
block reads 4 to 6 ps worse flat. Shift-mode hold fails at 1,742 endpoints
(slow) and 2,238 (fast), by up to 165 ps, where the partition in shift mode
alone and the top timed with the partition's views both pass. So the misses
lie on paths that neither level sees whole. The likely cause is that in shift
mode a partition's core domain takes the scan clock through the top's core
tree (about 350 ps) and its lane domains through its own ``scan_clk`` pin,
and paths between them then see that difference as skew. The paths were not
read out yet, so this is not confirmed.

============================ ============ ==========
Check                        Result       Limit
============================ ============ ==========
SLVT share, all levels       2.2%         35%
scan chains that shift       104 of 104   all
flat setup, worst            +91.0 ps     0
flat hold, func, worst       -2.4 ps      0
flat hold, shift, worst      -165.3 ps    0
============================ ============ ==========
