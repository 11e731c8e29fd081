Own checks on the routed top, with the scan trunks
==================================================

``make -k checks`` ran on the routed top of ``rseq_top_route_10`` with the
routed partition of ``rseq_plane_route_4`` (the layouts that the whole
sign-off runs judge), in under seven minutes on four cores. Every check
passed::

    scan-rseq_plane: 18 rows judged, all within their limits
    scan-rseq_top: 104 rows judged, all within their limits
    xstate: 1 rows judged, all within their limits
    vt-rseq_plane: 1 rows judged, all within their limits
    vt-rseq_top: 1 rows judged, all within their limits
    clocks: 44 rows judged, all within their limits
    flat: 72 rows judged, all within their limits
    gray: 24 rows judged, all within their limits

Flat timing read both levels' final netlists and parasitics, each partition
copy's with ``read_spef -path``. Its worst endpoints were on the top's own
paths in both modes, and the shift mode, which missed hold by up to 165 ps on
``rseq_top_route_4``, now passes (see the record of ``rseq_top_route_10``).

======================================== ============== ============== ==========
Check                                    Slow           Fast           Limit
======================================== ============== ============== ==========
flat setup, func (CORE_CLK)              +91.3 ps       +252.4 ps      0
flat hold, func (CORE_CLK)               +19.5 ps       +7.9 ps        0
flat setup, shift (SCAN_CLK)             +333.3 ps      +647.9 ps      0
flat hold, shift (SCAN_CLK)              +3.6 ps        +1.9 ps        0
CORE_CLK insertion, pin to every sink    540.0 ps       338.3 ps       600 ps
CORE_CLK skew, all levels / the top      79.1 / 79.1    47.2 / 47.2    100 / 80
CORE_CLK skew inside a partition         21.2 ps                       80 ps
RX_LCLK insertion / skew, worst lane     293.1 / 10.2                  350 / 80
======================================== ============== ============== ==========

SLVT cells are 3.2% of the 149,494 cells of all levels (limit 35%), and all
104 chains of the top and 18 of the partition shift.

The top's own skew of 79.1 ps is within 1 ps of its 80 ps limit at the slow
corner. The sinks that set it were not read out.
