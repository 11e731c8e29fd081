Floorplan and clocking
======================

The block is 440.046 x 219.780 um. The four plane partitions stand in a row
along the north edge under a 6 um band of lane-port buffers, plane 0 in the
west. Below them a band carries the four row buses east and west, and under
that the 16 cell-buffer macros stand in four slice columns, two on each side
of the control island. The egress register runs along the south edge, under
the slice whose bits it holds. The plan behind these sizes (pin counts,
routing demand, clock and hold budgets) is in :doc:`spec`. This page gives
the floorplan as the flow builds it.

.. figure:: images/rseq_top_placed.png

   The placed top: partitions in pink along the north edge, the memories in
   green, the standard cells in grey. Pins are drawn in red (lanes on the
   north edge, egress on the south edge) and green (scan on the west edge).

Partition outline
-----------------

The partition's outline comes from its synthesized netlist. The flow counts
each flop at the size of its scan twin, adds 5% for the port buffers, fanout
repair and ties that placement brings, and sizes the core for 58%
utilization at 3:2, long side north, with a 1.08 um margin all round. The
first placed partition came to 2,752 um2 of cells, which gives a core of
86.454 x 57.780 um and a die of 88.614 x 59.940 um. The top reads the
partition's size from its abstract, so a new partition outline moves the top's
height and the partitions' places, and nothing else.

Each lane owns a quarter of the partition's north edge for its 66 data pins,
clock and reset. The south edge has the scan pins in the west, the rows with
the core clock and reset in the middle, and the status pins in the east. All
pins are on M5.

Top outline
-----------

The width is four slice columns of 2 x 33.25 + 25 = 91.5 um and the 74 um
island, 440.0 um, rounded up to 8,149 sites of 0.054 um. The height is the sum
of the bands, rounded up to 814 rows of 0.27 um. The core leaves out the
first and the last of them. A supply rail on the die's edge gets no vias
from the grid generator, so the row along the south edge, whose egress
registers switch every cycle, was fed along its M1 and M2 rails alone and
dropped 5.4% on VSS (run ``rseq_top_route_7``).

======================= =========== ===========================================
Band, from the south    Height (um) Holds
======================= =========== ===========================================
Egress band             10.0        The output register of each slice and its
                                    256 port buffers, the egress control under
                                    the island
Lower macro row         46.8        Macros of planes 1 and 3, flipped
Upper macro row         46.8        Macros of planes 0 and 2
Row-bus band            50.0        Repeaters of the four row buses, part of
                                    the arbiter
Partitions              59.94       ``u_plane0`` to ``u_plane3``
North band              6.0         One port buffer under each lane pin
Total                   219.54      219.78 after rounding
======================= =========== ===========================================

The row-bus band is sized for the wires that cross the middle of the die.
Each plane sends 256 data bits, 4 row flags and 38 status bits to the other
half, so 4 x 298 = 1,192 wires cross, all horizontal. M4 (0.048 um pitch) and
M6 (0.064 um) give 36.5 horizontal tracks per um of band height, so the band
alone carries the buses at two thirds of its tracks in 49 um. M6 over the
macro rows is free of macro obstructions and takes the excess. The output
register of a slice (256 flops of 0.3645 um2) and its port buffers take about
110 um2 of the 915 um2 of egress band under the slice. The band's height
leaves room for the plane mux's outputs to come down out of the channel, and
for the egress queue's entries where the channel is full.

Slice columns
-------------

Slice column k holds row k of all four planes, since slice k's 256 egress
bits leave the south edge under it. Each macro of a column has its pins on
one side edge (M4), and every pin edge faces the 25 um channel, where the
write registers, the plane mux and the hold buffers are placed. The lower row
is flipped upside down, which brings the read pins of all four macros
(12.3 um at the bottom of an upright macro) together in a 24.6 um stretch in
the middle of the channel, beside the plane mux.

====================== =============== ============ ======================
Plane                  Side            Row          Orientation
====================== =============== ============ ======================
0                      West            Upper        MY
1                      West            Lower        R180
2                      East            Upper        R0
3                      East            Lower        MX
====================== =============== ============ ======================

Column k starts at x = 91.5k, plus 74 um for the two columns east of the
island. Macros that touch break the router's M4 spacing rule between the
supply pins of one and the obstruction of the other, so each pair stands
0.1 um in from its column's edges and the upper row 0.2 um above the lower
one, which takes the 0.2 um from the row-bus band. No row fits in these gaps.
The floorplan script finds each macro by its generate blocks (``g_plane[p]``
and ``g_slice[k]``) and stops if any of the 16 is missing.

Control island
--------------

The island holds two stacks of control macros against its side edges, every
pin edge facing the arbiter's logic in the 57 um between them. The west stack
has the queue tables and the link macros of planes 0 and 1, with the seed
table at its foot. The east stack has those of planes 2 and 3. The north end
of the island holds the arbiter's hole levels and their run logic, and the
seed table's inputs each take a few hold buffers beside its pins, so the
seed table stands at the south end, where no area of the global route asks
for more than 115% of the tracks (run ``release16_layout_5``). It stays in
the west stack, near its engine and the configuration: at the bottom of the
east stack its address path ran 290 um and missed setup by 26 ps after
repair (see the run record "rseq_top, placement with the partition's
views").

The M6 straps alternate between VDD and VSS every 2.5 um, with VSS on
multiples of 5 um from the core's lower edge. The seed table and the four
link tables, each 6 um tall, are centred on a VSS strap, so that two VDD
straps cross each of them 2.5 um from its middle.

Partitions
----------

The partitions are centred in the width, 11.610 um apart (a pitch of 232 grid
steps, under the 12 um limit), on a 0.432 um grid (eight sites, nine M5
tracks) so that their pins fall on the top's tracks.
The rows between two partitions are shorter than 14 um and would get no tap,
so they are removed and the channels stay plain.

Halos and keep-outs
-------------------

Rows stop 2 um short of every macro, which leaves each pin edge room to bring
its M4 pins out. Beyond that halo, a 4 um soft blockage along each pin edge
keeps global placement out. Every memory input needs about five hold buffers
(BUFx2, 0.0729 um2), which is 264 x 5 x 0.0729 = 96 um2 for a cell-buffer
macro, and the strip offers 4 x 46.8 = 187 um2 beside its pins. The
blockage is soft, so the buffers that the clock-tree stage adds are
legalized into it.

Pins
----

================================= ======= ===== ======================================
Pins                              Edge    Layer Place
================================= ======= ===== ======================================
``rx_lclk<n>``, ``rx_rst_n<n>``,  North   M5    Straight above the partition pin
``rx_data<n>``                                  that each feeds (partition n / 4)
``eg_data[256k+255:256k]``        South   M5    Under slice column k, in bit order
                                                from the west, 0.336 um apart
``eg_header``, ``eg_valid``,      South   M5    Under the control island
``eg_ready``
``core_clk``, ``core_rst_n``      South   M5    South-west corner, 1 um apart
``scan_clk``, ``scan_mode``,      West    M4    South-west corner, 1 um apart
``scan_en``
``scan_in``, ``scan_out``         West    M4    From the row-bus band to the north
                                                edge, each chain's pair together,
                                                chain 103 lowest, 0.480 um apart
================================= ======= ===== ======================================

The west edge is blocked by the slice-0 macros from 10 to 104 um, so the
chains start above them, and their 208 pins take 99.4 of the 112 um left.
The lane pins are placed by query: for each lane port the script finds the
partition pin on its net and takes that pin's x. Every pin lies inside the
die, flush with its edge.

Power grid
----------

The grid runs from the M1 and M2 rails up to M9. M8 and M9 carry power only.

===== ======= =========== ====================== ===========================
Layer Dir     Width (um)  Pitch (um)             Use
===== ======= =========== ====================== ===========================
M1    H       0.018       0.54                   Rails over the rows
M2    H       0.018       0.54                   Rails over the rows
M5    V       0.12        5.4 (2.16 over buffer  Rails to M6; memory pins
                          macros, 1.08 over
                          control macros)
M6    H       0.288       5                      Crosses the partitions' M5
                                                 pins and the memory straps
M7    V       0.544       5
M8    H       1.6         10
M9    V       1.6         10                     Block power pins
===== ======= =========== ====================== ===========================

On M8 and M9 each 10 um pitch holds a VDD strap centred at 5 um and a VSS
strap centred at 0 um, measured from the core's lower-left corner, which
lies one row (0.27 um) above the die's. M6 and M7 have twice as many, VDD at
2.5 and 7.5 um and VSS at 0 and 5 um. The chip feeds the block from a bump
array with each rail's bumps 50 um apart on M9, and we assume VDD bumps at
(25 + 50i, 25 + 50j) um and VSS bumps at (50 + 50i, 30 + 50j) um in block
coordinates. Each bump then sits where an M9 strap and an M8 strap of its own
rail cross, so that its current leaves through the via array under it. A
bump between two M8 straps fed its strap along M9 alone, which tripled the
mean drop on VSS (14.2 mV against 4.7 mV on the layout of
``rseq_top_route_8``). With the VSS rows at
(50 + 50i, 50 + 50j) um, the egress band along the south edge lay 50 um from
its nearest VSS bump. :doc:`integration` (Power) gives the pitch and rows
that the chip must keep.

The memories' supply pins are M4 stripes across the whole macro, which the
M5 straps over each macro join. With M6 at a 10 um pitch, each rail crossed
the seed and link macros at one edge only, few of their M5 straps reached
it, and the macros' current ran along their own M4 pins: sign-off read 6.5%
of drop at the seed table against 1.0 to 1.8% around it (run
``rseq_top_route_4``). The denser M6 and the control macros' denser M5 straps
give every strap a via to both rails near the macro's middle. A partition brings M1 and M2 rails and M5
straps with its supply pins on M5, and the top's M6 straps cross those pins.
The V6 and V8 arrays use cut pitches of 0.34 x 0.08 um and 0.114 um, since the
generator's default arrays break the kit's cut spacing.

Clock structure
---------------

``core_clk`` enters at the south-west corner, where the tree builder puts a
buffer on the pin, and passes the scan mux (``u_core_clock_mux``) beside the
pin. A BUFx16f next to the mux starts the trunk, so the mux itself drives no
long wire, and the trunk runs east along the egress band, where its buffers
find rows, and north through the control island to the die centre at
(220.0, 109.9) um. It takes four BUFx16f, one beside the mux and three about
100 um apart, and reaches the centre 208 ps after the pin at the slow corner.
Every clock net above the registers and macros is routed on M6 and M7. The
nets into clock pins use the signal layers.

From the centre the tree builder builds the tree of the top's 13,050
registers, 9,216 of them behind the 36 clock gates (256 registers each). It
gets a skew bound of 20 ps, an option of the router's own, since unbounded it
spends skew on slack and the registers spread over 33 ps.
Placement leaves each gate beside the logic of its enable, 106 um from the
middle of its registers on the mean and up to 182 um, so each gate is first
moved there. Its branch is then short, and the ungated tree comes near every
slice channel a gate's delay ahead of the registers there. The output
register's four gates stay beside their enable logic, since their enable
follows ``eg_ready``, which arrives 520 ps into the cycle, while a gate's
clock pin arrives a branch ahead of its registers. Moved, the east quarter's
gate stood about 220 um from the pin and its enable missed setup by 45.8 ps
after the clock stage; kept, the enable's wire is short and the gated
branch takes the distance (``release16_layout_6``). A moved gate's test enable gets
repeaters of its own, because ``scan_en`` is held constant in both modes and
no repair looks at its slew.

The memories and the partitions are taken off the root while the tree builder
runs. Left on it, they went onto a macro tree of their own, and the tree
builder's report gave latencies from 288 to 621 ps. The partitions' flops,
counted through their views, then took the clock at 404 ps and a buffer macro
at 651 ps, while the registers lay near 550 ps.

The partitions take an H from the centre. One arm runs west and one east
along the row-bus band to the middle of each pair of partition pins (x = 117.4
and 318.7 um), and each arm splits there to its two pins on the partitions'
south edges (y = 153.6 um), so every pin sees the same three BUFx16f. A pin is
aimed at the registers' mean arrival less the partition's own insertion, which
the script reads from the clock tree path tables of the partition's slow
timing view at the slew at the pin (143.5 ps at 10 ps), less another 12 ps.
The balance goes by global-route estimates, and those price the register
tree's leaf wires higher than extraction does, so the partitions landed 21 ps
behind the registers once extracted without that lead. Delay buffers (BUFx2)
in front of each leg's last buffer bring a pin up to its target.

Each memory is clocked about 40 ps ahead of the registers that feed its
inputs (write data, address and enables). That takes 40 ps off the 50 ps hold
of every input at the slow corner and gives the read paths the same time (see
:doc:`spec`, Memory hold). The memories are sinks of the top's tree, though,
and their lead counts in its 80 ps skew. So a memory is aimed no further than
60 ps ahead of the latest register on the estimate, and that bound sets most
targets. The memories then lead the registers' mean by about 25 ps, and the
top's skew comes out about 6 ps over the room once extracted. A memory's clock pin hangs on the register tree
through BUFx8 taps, the first beside the driver of the tree net, so that the
tree takes no long wire, and one every 100 um towards the pin. The script
tries the tree nets in order of the arrival that they promise, takes back a
try that lands late, and trims with BUFx2 delay buffers in front of the first
tap. The tolerance on every target is 8 ps. Each target is checked again on a
fresh global route, since the incremental router keeps new nets off M6 and M7
and made the taps up to 30 ps slower than a fresh route does.

Each lane clock pin stands straight above its partition pin and drives one
BUFx16f in the north band, so the lane trees are built inside the partitions.
The partition builds each lane tree itself under the lane's clock mux: a root
buffer, each entry clock gate moved to the middle of its registers with one
buffer for them, and middle and leaf buffers for the rest. The lane's input
registers (``word`` and ``previous_word``) get a branch of their own, aimed
about 35 ps ahead of the lane's mean arrival, so that the 60 ps of hold that
the lane data has at the pins needs fewer delay cells. The tree builder's own
lane trees were 7 to 8 levels deep and 225 to 270 ps long.

Once the trees stand, each domain's scan chains are ordered again by clock
branch, the latest branch first and the nearest flop next within a branch
(``flow/common/scan_reorder.tcl``), and cut into the same chains. A hop then
goes from a later clock to an earlier or equal one, and scan hold needs
almost no delay cells: 68 in the partition and 80 at the top, against 2,125
and 7,762 with chains in location order.

In shift mode the scan clock reaches a partition twice: through the core mux
and the H at its ``core_clk`` pin, and at its ``scan_clk`` pin, which feeds
its lane domains through the lane muxes. The partition is built with both
pins switching together, and its paths between the lane and core domains
(the Gray pointers, the buffer entries and the lane-up flags) hold only if
the top keeps them so under the timing derates. A separate trunk from the
port shares no clock path with the H, so the derates apart from clock
reconvergence left the ``scan_clk`` pins about 35 ps early at the fast
corner, and flat timing missed hold by 4.9 ps on lane-to-core paths.

Each ``scan_clk`` pin is therefore fed from the core mux's output through a
clock gate that opens in scan mode (``g_scan_clock[p].u_gate``), which also
holds the pin low in the functional mode. The clock tree stage builds the H
without the gates and then moves each gate beside the buffer that drives its
partition's ``core_clk`` pin, on that buffer's input net
(``flow/rseq_top/scan_clock.tcl``). The two pins then share the tree up to
its last stage, and the ``scan_clk`` pin comes later by the difference
between the gate and the buffer, about 30 ps at the slow corner and 14 ps at
the fast one. The partition puts a hold cell in front of every synchronizer
input of its buffers, HB1xp67 on the pointers and flags into the core and
HB3xp67 on the read pointers out of it, the same on every bit of a bus,
which covers that gap. The worst register hold in shift mode is then
+9.6 ps at the fast corner and +27.7 ps at the slow one (``release16_layout_3``).

The table gives the clocks of the routed top of the release run
``signoff_release_3`` (commit a840551) with its extracted parasitics, flat with the partitions' own netlists and
parasitics, as the project's clock check measures them: the late arrival at
every flop and memory clock pin, with the 5% derate.

========== ====== ============ ============ ====== =============== ==============
Clock      Corner Level        Insertion    Skew   Insertion limit Skew limit
========== ====== ============ ============ ====== =============== ==============
CORE_CLK   slow   all          542.0        62.9   600             100
CORE_CLK   slow   top          541.4        62.2   600             80
CORE_CLK   slow   partition    542.0        19.6   600             80
CORE_CLK   fast   all          344.2        38.6   600             100
CORE_CLK   fast   top          344.2        38.6   600             80
CORE_CLK   fast   partition    338.2        14.5   600             80
RX_LCLK    slow   partition    231.5        45.8   350             80
RX_LCLK    fast   partition    133.8        32.2   350             80
========== ====== ============ ============ ====== =============== ==============

The partition rows give the worst of the four copies and the lane rows the
worst of the 16 lane clocks. The top's skew at the slow corner runs from the
read clock of plane 0's queue table (the earliest sink) to the egress entry
registers of slice 1 (the latest). On the closure layout the write clock of
plane 1's queue table lay 8.2 ps ahead of every other sink and set 70.4 ps;
the ECO stage now puts a delay buffer in front of any memory clock pin that
the extracted routes show more than 64 ps ahead of the latest register
(``flow/rseq_top/eco.tcl``, record ``skew_eco_1``). The lane skew is mostly the input
registers' own early branch. The memories lead by less at the fast corner
than at the slow one, since their taps hold more wire than the register tree,
so the write data still takes hold buffers at the fast corner.

Placement
---------

The top is placed by the flow's common stages with its own settings. Its
outline script draws the outline from the bands above, and its floorplan
script places the macros and the pins and sets the keep-outs. With 32 sources
the placed top fills 57.8% of its core, against the 60% that the settings
aim for. The run record "rseq_top, placement of the 32-source RTL with the
flow's own scripts" gives the placed figures and the worst paths.
