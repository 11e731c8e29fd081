Hold buffers at their cause: scan order and lane trees
======================================================

The partition of ``rseq_plane_route_4`` held 4,311 hold buffers, a fifth of
its cells, and the top of ``rseq_top_route_10`` 13,986. This run takes the
two largest causes back to the layout instead of padding them: scan hops
between flops of different clock branches, and the lane data pins, whose
input registers took their clock over 200 ps after the pin. Both levels were
built again from placement on the scripts of commit dfb5507 with the changes
below, on four threads (the partition to GDS in 2.5 minutes, the top in 10).

Counting
--------

A hold buffer is an instance that the repair named ``hold*``. From each, the
chain of hold buffers is followed back to the first other driver (through
port buffers too) and forward to the pins it ends at, looking through one
inverter or buffer for a memory input. The buffer counts as a scan hop when
every end is a scan input, as lane data when it starts at an ``rx_data``
pin, as a memory input when a memory pin is among its ends, and as an output
port when it ends at a port. The script ran in a scratch session on each
final database and is not kept. It gives 4,311 on ``rseq_plane_route_4``
where the older route 2 count by driver gave 3,998, and 7,762 scan hops and
5,795 memory inputs on ``rseq_top_route_10`` where a count by driver gave
7,911 and 6,692.

Scan order
----------

The stitcher orders each chain by location before the tree exists. On the
placed partition the hops' hold slack before repair, grouped by where the
clocks of the two flops part, showed the cause (fast corner, before repair,
one ``pre_repair`` database)::

    same leaf net                4507 hops   least slack 13.1 ps   0 under 10
    leaves of one buffer           62 hops   least slack 11.1 ps   0 under 10
    parting 4 levels up           121 hops   least slack  5.1 ps   114 under 10

A hop between branches that part high in the tree loses 5 to 10 ps to the
derates on the two separate paths, even where the mean arrivals are equal,
and the repair pads it to its 10 ps margin. The elastic-buffer entries made
most of them, since each entry's 66 registers lie across the whole entry band
behind their own clock gate.

``flow/common/scan_reorder.tcl`` runs in the clock tree stage once the trees
and the shift mode's constraints are in, before timing repair. It traces each
chain back from its scan output and orders each domain's flops down the tree:
every branch whole before the next, the branches under one net from the
latest to the earliest (within 3 ps, the nearest first), and the flops of one
net by distance. The order is cut into the domain's chains, lengths within
one flop. Only the scan inputs and the scan output's port buffer are rewired.
Chains stay in one domain and no hop goes to a later branch by more than a
few ps, so no lockup latch was needed, and the chain checks are unchanged.

The first version rewired the cell nearest the last flop of each chain. At
five chains that cell was an inverter that the repair had shared between the
scan output and logic, and sign-off's workload run on the netlist failed
(``BENCH FAIL ... source 26 expected serial 0 (frame 0 k 0 plane 3)``) while
the scan shift simulation passed. The script now rewires the port buffer's
input alone, and a connection count by first driver over every cell input
matches ``rseq_plane_route_4`` except at the scan inputs, the scan outputs
and one inverter that had driven only a chain.

Lane trees and input registers
------------------------------

The tree builder built each lane tree 7 to 8 levels deep, 225 to 270 ps at
the slow corner against 151 to 165 ps for the core tree, because it balances
every register against the branches behind the eight entry gates. Lane data
is held 60 ps after the pin, so each of the 264 bits took about 160 ps of
delay at the slow corner. In shift mode the same trees set the scan clock's
mean arrival 85 ps after the core registers, and 825 buffers padded the row
and status outputs.

``flow/rseq_plane/clock_tree.tcl`` keeps the builder's core tree and builds
each lane tree again under its clock mux: a BUFx16f root, then each entry
gate (moved to the centre of its registers) with one BUFx16f for its 66
registers, and middle buffers over leaf buffers of 30 registers for the rest.
The lane's input register and the one behind it get a branch of their own,
one BUFx12 beside each and a tap on the tree net, cell and delay count that
bring them nearest to 35 ps ahead of the lane's mean arrival. The stage's
skew check, which carries the derates, reads 65 to 74 ps against 80 with that
lead. Both registers feed the block register only through the barrel
shifter, so the lead costs no hold inside the lane.

The input registers still need delay cells. The clock crosses the pin's
buffer and the AO22 scan mux in about 70 ps at the slow corner and a register
buffer in 35 ps more, while the data reaches the register about 80 ps after
the edge, so even the earliest branch would miss hold by some 25 ps before
the 8 ps uncertainty and the 10 ps margin. The lead is capped besides by the
80 ps lane skew and sign-off's 62 ps port register window. At the slow corner
the registers now take the clock at 127 to 156 ps, against about 230 ps
before, and a data bit takes two to three delay cells. After extraction those
paths keep 60 to 70 ps of hold slack at both corners, about one HB4 a bit
more than needed: the repair saw the clock 8 ps later than extraction does
and a hold time that the slower data edge of the delay cells lowers by 17 ps.

Partition
---------

Sign-off (``signoff run signoff/rseq_plane.toml --only
slack,clocks,electrical,ir,equiv,gatesim -j 4``) passed all six groups on the
new layout. ``rseq_plane_route_4`` figures are from ``signoff_rseq_plane_4``
and, for power and IR, from the same ``--only ir`` run on its layout.

================================= ==================== ====================
Figure                            rseq_plane_route_4   this run
================================= ==================== ====================
hold buffers, all                 4,311                995
scan hops (entry / other)         1,867 / 258          45 / 23
lane data                         1,290                877
output ports (shift mode)         825                  0
other                             71                   50
hold buffers after the tree       4,030                706
cells, area (stage report)        19,868, 3,255.1 um2  16,353, 2,980.7 um2
utilization, routed / placed      65.6% / 57.7%        60.1% / 57.7%
setup / hold slack (ns)           0.135 / 0.006        0.294 / 0.009
power (mW)                        9.822                9.458
hold buffers' share of power (mW) 0.550                0.213
IR drop, VDD / VSS                0.18% / 0.17%        0.26% / 0.25%
RX_LCLK mean arrival, SS (ps)     212 to 248           157 to 180
clock slew at TT (ps)             24.4                 41.2
================================= ==================== ====================

The worst IR drop moved to the BUFx12 that clocks lane 0's 66 input
registers at the north edge (1.81 mV), within the partition's limit.
The clock slew rose with the one buffer behind each entry gate and stays
under the 60 ps limit. ``make check-scan`` passed 18 chains (295, 205 and
204 flops), the floorplan check passed on the tree stage's database, chains
included, and ``make check-clocks`` on both routed levels passed: lane
insertion 230.5 ps at most (293.1 before) and lane skew 47.3 ps at most.

Top
---

The top was built again on the new partition views (``make rseq_top-final``).
The reorder took its 32 chains to 407 and 408 flops, removed 85 cells of the
old hops, and ``make check-scan`` passed all 104 chains.

================================= ==================== ====================
Figure                            rseq_top_route_10    this run
================================= ==================== ====================
hold buffers, all                 13,986               7,931
scan hops                         7,762                80
memory inputs                     5,795                7,446
cells (stage report)              68,920               61,857
setup / hold slack, estimate (ps) 91.3 / 7.9           65.4 / 8.4
================================= ==================== ====================

The memory inputs rose by 1,651. To separate that from the reorder, the
tree stage ran once more on the placement of ``rseq_top_route_10`` with the
old partition views: hold buffers after the tree fell from 10,482 to 5,776,
scan hops from 4,462 to 31 and memory inputs from 5,775 to 5,534. The rise
therefore comes with the new views, through a new synthesis and placement of
the top, whose register tree ended 20 ps later (564.5 against 544.4 ps mean)
while the memory taps landed as close to their targets as before. Its cause
was not found.

Stage checks
------------

Each stop of the new scripts was seen once on a scratch copy of the tree
stage, and left no database:

==================================== ==========================================================
Bad input                            Message
==================================== ==========================================================
chain limit of 200 flops             ``scan order: chain 0 would have 295 flops, over 200``
one scan input disconnected          ``scan order: chain 7 is broken after 150 flops from its
                                     scan_out``
input lead of 1,000 ps               ``clock tree: no tree net brings the lane 0 input registers
                                     to -807.9 ps``
==================================== ==========================================================

Not checked
-----------

The top was not judged by sign-off, and the flat timing and Gray pointer
checks were not run on either level. The partition's DRC, LVS, routing and
placement checks were not run. The stop for input registers still early
after eight delay buffers was never reached. The top's setup estimate fell by
26 ps and its memory hold buffers rose, with the new partition views alone,
and neither was traced further.
