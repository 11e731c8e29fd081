rseq_plane, placement with setup repair and chains ordered by their pins
=========================================================================

The partition ran again from synthesis through detailed placement, the floorplan checks, the
equivalence check and sign-off's early checks, with the flow's new detailed placement and scan
stitching. Its RTL is that of ``rseq_plane_place_2`` (4,931 registers from synthesis in both
runs), so the differences below come from the flow alone. A second run of the whole partition
gave the same timing report.

Detailed placement now repairs setup once the cells are legal. The partition had nothing to
repair (``RSZ-0098 No setup violations found``), and the step resized cells for area and
threshold instead (``Resized 1201 instances: 322 up, 0 up match, 823 down, 56 VT``), which
took the SLVT share from 4.1% to 0.9%.

The stitcher now gives each domain's strips to its chains in the order of their pins along the
south edge, so each chain ends near its own pin. In ``rseq_plane_place_2`` the worst core path
ended at ``scan_out[17]``. Now the worst core path lies between registers (``u_cells.crc[6]``
to ``u_cells.row_crc_ok``, 349.7 ps), and the scan outputs follow at 355.7 ps. The chain
lengths are unchanged.

========================= ====================== ======================
Figure                    rseq_plane_place_2     rseq_plane_place_3
========================= ====================== ======================
cells after placement     15,112                 15,135
flops                     4,931                  4,931
scan flops on 18 chains   4,769                  4,769
longest chain             295                    295
utilization               57.9%                  57.7%
SLVT share                4.1%                   0.9%
========================= ====================== ======================

========== =========== =========== ============ ============
Clock      WNS before  WNS after   TNS (ps)     hold (ps)
========== =========== =========== ============ ============
CORE_CLK   292.0       349.7       0.0          21.3
RX_LCLK0   424.2       463.6       0.0          11.3
RX_LCLK1   467.1       456.9       0.0          29.7
RX_LCLK2   460.5       458.6       0.0          37.4
RX_LCLK3   457.8       466.1       0.0          37.5
========== =========== =========== ============ ============

The slacks are in ps at the slow corner with ideal clocks. Every clock is far inside the
placement targets (-53 ps on the core clock, -62 ps on the lane clocks).

The floorplan checks passed on the stitched and the placed design, now with the two new items
(``pass partitions 0 chains of partitions`` and ``pass layers limit M5, power M5``). The
stitched netlist was proved equivalent to the RTL (the log excerpt is in ``tools/logs/``),
and the early checks passed on the committed configuration::

    PASS  constrained  19 of 19 items passed, 76 s
    PASS  exceptions   3 of 3 items passed, 76 s
    PASS  sdc          27 of 27 items passed, 76 s
    SIGNOFF PARTIAL rseq_plane (not signed off): 5 passed

The views that the top read in ``rseq_top_place_4`` were written from this placement, with
ideal clocks inside the partition. Not run here: the clock tree, routing and the fast corner.
The shift mode is timed only by the early checks.
