rseq_top, placement of the 32-source RTL with the flow's own scripts
====================================================================

This is the first run of the top through the flow's own scripts alone, with no patched copies
and no lifted chain limit. The RTL now has 32 sources, 104 scan chains (72 through the
partitions, 32 of the top's own) and a registered egress transfer into the status counters.
The partition's views came from ``rseq_plane_place_3``, written from its placed database with
ideal clocks inside it::

    make rseq_plane_VIEWS_FROM=place rseq_top-place rseq_top-early

The flow's common scripts were changed for the top as follows:

* The scan swap crashed on the memories and the partitions, which are clocked but have no D
  pin (``invalid command name "NULL"``). It now leaves every register without a D pin alone.
* The stitcher starts at ``scan_first_chain`` (72), cuts the strips across the edge that the
  chain pins stand on, which is the west edge at the top, and stops on a chain port that
  already drives a pin, so the partitions' chains can't be rewired. With ``scan_first_chain``
  set to 0 it stops with ``scan: scan_in[0] already drives u_plane0``.
* The floorplan check allows the grid and the supply pins up to ``power_top_layer`` (M9) and
  holds the partitions' chain ports to their partition pins. A copy of the placed design with
  ``scan_out[5]`` taken from a top flop and an M8 shape on ``eg_valid`` failed both items
  (``FAIL partitions ... {scan_out[5]}``, ``FAIL layers ... 1 pins or nets above``).
* Detailed placement repairs setup after legalization, and the top's outline comes from its
  own ``outline.tcl``.

The first attempt stopped in the floorplan on
``pins: 208 pins at 0.576 um don't fit between 105.6 and 217.78 um``, since the 104 chains
no longer fit the west edge above the slice macros at twelve tracks a pin. The pins now stand
ten M4 tracks (0.480 um) apart.

The next run met timing, and a global route of it warned ``GRT-0036 Pin eg_data[0] is outside
die area`` for the pins. ``place_pin`` centres a pin on its location, so every pin that the top
placed by hand reached 0.042 um beyond the die edge (``eg_data[0]`` from y = -0.042 to 0.042
um). The pins are now pushed inside with ``-force_to_die_boundary`` and lie flush with the edge
(``eg_data[0]`` from 0 to 0.084 um), and the global route gives no such warning. The slack
moved by 13 ps between the two draws (89.7 ps here, 76.5 ps with the old pins).

With the pins inside the die, the floorplan check failed on ``FAIL pin-sides 211 pins off
their edge {scan_clk (west)}``. It measured every pin's place along the x axis, also on the
west edge, and the top's setting ``scan_* west 0 0`` had only passed because the old pins'
centres stood at x = 0. The check now measures west and east pins from south to north, and
the settings place the chain pins in the upper 53% of the west edge and the scan control in
its lowest 5%. The layout did not change (the same DEF, byte for byte), and it is the result
below.

============================= ==================== ====================
Figure                        rseq_top_place_3     rseq_top_place_4
============================= ==================== ====================
sources                       64                   32
cells of the top              67,283               52,393
flops of the top              14,826               13,074
scan flops, chains, longest   14,824, 24, 618      13,072, 32, 409
standard-cell area            10,379.1 um2         8,481.7 um2
utilization                   59.8%                57.8%
SLVT share                    9.8%                 2.3%
CORE_CLK WNS                  -173.3 ps            89.7 ps
CORE_CLK TNS                  -10,393.7 ps         0.0 ps
failing endpoints             350                  0
hold at ideal clocks          14.0 ps              24.7 ps
============================= ==================== ====================

The slacks are at the slow corner with ideal clocks. ``rseq_top_place_3`` is the flow as it
was committed then, without setup repair. In ``rseq_top_place_4`` the repair found nothing to
mend after legalization (``RSZ-0098 No setup violations found``) and resized 13,823 cells for
area and threshold. The lane clocks have 242.6 ps or more at the top. Their worst paths run from
``core_rst_n`` into the partitions' lane-clock registers, under the 1 ns reset bound, and
every lane data input has 623.6 ps or more.

The worst core paths are logic, not wire:

* ``u_core.u_arbiter.granted_skip[29]`` to ``u_core.u_arbiter.age[48]``, 89.7 ps, 22 cells
  through the one-cycle grant loop.
* ``u_core.u_status.count[65]`` to ``count[95]``, 76.5 ps in the run with the old pins, the
  28-cell carry of a 32-bit counter.
* ``eg_ready`` now reaches only the egress registers (``u_core.u_egress.output_header[10]``,
  8 cells, 110.6 ps). It failed by 145.4 ps into the status counters before.

The floorplan checks passed on the stitched and the placed design::

    pass utilization    57.8% of the core, target 60.0% +/- 3.0
    pass chains         32 chains, 13072 flops, longest 409
    pass partitions     72 chains of partitions, 0 ports not wired to a partition
    pass layers         limit M7, power M9, settings M7 and M2-M7, 0 pins or nets above

The stitched netlist was proved equivalent to the RTL, with the 29 macros compared at their
pins (the log excerpt is in ``tools/logs/``), and sign-off's early checks passed on the
committed configuration (``PASS sdc 37 of 37 items``, ``SIGNOFF PARTIAL rseq_top (not signed off): 5
passed``). A global route of the placed design, run outside the flow, used 15.6% of the tracks
(M4 24.0%, M6 20.4%) and ended with no overflow. Its tightest spot is at (137.9, 57.0) um, in
the slice-1 channel, at 119% of what detailed routing can fill, and 2.7% of the die lies above
100%.

Not run or not checked: the clock tree, routing, the fast corner and the shift mode, which only
the early checks read. The partition's timing comes from its placed database, so the paths
across its pins are estimates until the views are written from the routed partition. The
equivalence check is not part of CI for the top.
