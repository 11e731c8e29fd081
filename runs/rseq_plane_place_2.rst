rseq_plane, placement of the committed RTL
===========================================

The committed RTL, now with LVT cells in its wrappers and a two-entry head queue in each
elastic buffer, ran from synthesis through detailed placement, the floorplan checks and the
equivalence check with ``make place ci-flow``. Two clean runs gave the same timing report,
and the whole flow took about 20 seconds on four threads.

The outline came out of the netlist's area as planned (``floorplan: cells 2752.1 um2, core
86.454 x 57.780 um, die 88.614 x 59.940 um``). The port buffers, the fanout repair and the tie
cells then added 5.0% to the cell area, which is the allowance that the floorplan script makes
(``placement_growth``), so the placed partition lands at 57.9%.

========================= ====================== ======================
Figure                    rseq_plane_place_1     rseq_plane_place_2
========================= ====================== ======================
cells after placement     14,081                 15,112
flops                     4,667                  4,931
scan flops on 18 chains   4,505                  4,769
longest chain             295                    295
die (um)                  86.2 x 58.3            88.6 x 59.9
utilization               58.0%                  57.9%
SLVT share                4.4%                   4.1%
========================= ====================== ======================

========== =========== =========== ============ ================================================
Clock      WNS (ps)    TNS (ps)    hold (ps)    Worst path between registers
========== =========== =========== ============ ================================================
CORE_CLK   292.0       0.0         12.4         ``g_lane[2].u_buffer.payload[21]`` to
                                                ``u_cells.check_crc_high[18]``, 341 ps
RX_LCLK0   424.2       0.0         4.7          ``g_lane[0].u_receiver.offset[3]`` to
                                                ``block[7]``
RX_LCLK1   467.1       0.0         19.9
RX_LCLK2   460.5       0.0         28.3
RX_LCLK3   457.8       0.0         31.7
========== =========== =========== ============ ================================================

The worst core paths end at output ports (``u_cells.delineating`` to ``scan_out[17]`` and
``stat_aligned``), each with its half-cycle budget. In the lanes the barrel shifter, from the
slip offset to the cut block, is the longest logic. Every clock is far inside the placement
targets (-53 ps on the core clock, -62 ps on the lane clocks), so the RTL needs no timing work
yet.

The stitched netlist is equivalent to the RTL (``Verdict: EQUIVALENT (exit 0)``, with
``scan_en`` and ``scan_mode`` held at 0). Sign-off's early checks passed on the stitched DEF
with the scratch configuration of ``rseq_plane_place_1``.

Nothing after placement ran: no clock tree, no routing, so hold is read with ideal clocks and
the lane inputs' hold, which the clock insertion will break, is not yet seen. The shift mode
is timed only by sign-off's early checks, because the flow times the functional mode.
