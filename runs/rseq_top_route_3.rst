rseq_top, the new RTL, the test-enable repeaters and the partition lead
=======================================================================

The RTL changed under the top between ``rseq_top_route_2`` and this run (the
arbiter keeps the head cell's F and P in its own flops), so the top was
synthesized and placed again: 13,050 registers instead of 13,074, and +87.4 ps
at the slow corner after placement. ``rseq_top_route_3`` is that design on
the scripts of ``rseq_top_route_2`` with the first version of the test-enable
repeaters, and ``rseq_top_route_4`` the design with both fixes below.

Test enables
------------

``rseq_top_route_3`` inserted no repeater: its search took the startpoints of
each gate input, and ``scan_en``, which has no input delay, is no startpoint.
``rseq_top_route_4`` walks back from each gate input through buffers and
inverters to the port, found the 36 test enables and gave them 48 repeaters.
Sign-off's electrical group then passed (``PASS  electrical   13 of 13 items
passed``).

Partition lead
--------------

``rseq_top_route_3`` balanced every partition pin within 8 ps of its target
on global routes, and once extracted the partitions' flops came behind the
registers. Read at the slow corner with the top's extracted parasitics and
the partitions' views (late arrivals, the partitions' flops as their pin plus
the mean insertion of their view):

====================================== ============== ==============
Figure (ps)                            route_3        route_4
====================================== ============== ==============
top's registers, mean                  484.9          498.6
partition pins, mean                   354.7          354.9
partitions' flops behind the registers 20.5           7.0
====================================== ============== ==============

The global-route estimate prices the register tree's leaf wires higher than
extraction does, and the H to the partitions holds few leaf wires. The
partitions are now aimed 12 ps ahead of the registers (``partition_lead``).
Not all of the gain is the lead's: in ``rseq_top_route_4`` the pins stayed
where they were and the registers came 14 ps later. The west pair of pins
came 18 ps after its target on the fresh route and was left there, because
the balance only adds delay.
The project's flat clock check then gave ``clocks: 44 rows judged, all within
their limits``; the figures are in the floorplan document (Clock structure).

Results
-------

============================== ================ ================ ================
Figure                         route_2          route_3          route_4
============================== ================ ================ ================
registers of the top           13,074           13,050           13,050
cells (no taps or fill)        67,444           69,175           70,211
standard-cell area (um2)       9,425.4          9,694.8          9,854.7
SLVT share                     2.5%             4.0%             3.9%
global-route overflow          0                0                0
router violations              0                0                0
flow, setup at SS (ps)         51.4             95.3             93.8
flow, hold at FF (ps)          6.9              9.3              7.3
sign-off setup (ps)            55.1             not run          90.7
sign-off hold (ps)             0.1              not run          2.3
sign-off, three groups         FAIL             not run          PASS
============================== ================ ================ ================

The flow's figures come from its own final timing with the extracted
parasitics. Sign-off's figures for ``rseq_top_route_4``, worst slack in ps:

====== ====== ======= =======
Mode   Corner Setup   Hold
====== ====== ======= =======
func   SS     90.7    10.8
func   TT     198.6   5.9
func   FF     259.2   2.3
shift  SS     626.2   13.0
shift  TT     736.1   9.1
shift  FF     793.8   6.2
====== ====== ======= =======

No endpoint fails, so every total negative slack is 0. Sign-off's clocks
group measured the top's own registers at 497.6 ps of latency with 34.9 ps of
skew, a clock slew of 29.7 ps at TT and port registers within 11.7 ps of the
mean arrival.

Of the 70,211 cells, 15,829 are hold buffers: 7,911 on scan hops into the SI
pins and 6,692 on the buffer macros' write data. At the fast corner the
buffer macros lead their registers by 17 ps, and their 50 ps hold needs the
rest. The clock trees hold 706 buffers from the tree builder (the register
tree, one on each lane pin and one on ``core_clk``), 11 BUFx16f of the trunk
and the partitions' H, 47 memory taps and 28 delay buffers.

``rseq_top_route_4`` took 5.4 minutes on four threads from the placed design
to the GDS: 3.1 for the clock trees, 1.1 for global routing, 0.9 for detailed
routing, 0.2 for the final files and 1.4 for the GDS. Sign-off's three timing
groups ran side by side for 55.5 minutes, which was the clocks group's time.

The partition's flow rebuilt its back end after the common clock-tree script
changed, and left its GDS older than its final DEF. Written again from that
DEF by the new GDS script, the partition's GDS came out byte for byte the
same, so the top merges a current one. The scripts as committed, run again
from the placed top, gave the same final DEF and netlist as
``rseq_top_route_4`` byte for byte.

Not run or not checked: sign-off's other groups (layout, grid, IR drop, DRC
and LVS), flat setup and hold across the levels, and the Gray bus report. The
worst hold at the fast corner is thin (2.3 ps) and rests on sign-off's own
extraction.
