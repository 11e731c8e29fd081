Abeokuta-RSEQ specification
===========================

Abeokuta-RSEQ is the receive port of the fabric interface on a line card.
Each ingress source sprays its 128-byte cells over four fabric planes in a
fixed rotation and starts each frame on a plane drawn from a per-source
seed. We terminate the four 53.125 Gb/s lanes of each plane, find the cells,
store them by plane and source, and replay each source's rotation. The packet
processor thus gets the cells of a source back in order, although the wire
carries no sequence numbers. The egress is a valid/ready bus that carries one
1,024-bit cell and a 32-bit header per core cycle. The block is built in ASAP7
at 948.66 MHz as a plane partition, hardened once and placed four times,
under a top that holds the cell memories and the resequencer. The ports and
the configuration are specified in :doc:`interface`, and the pipelines of the
two levels are described in :doc:`plane` and :doc:`top`.

Levels, clocks, modes and resets
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 14 26 48

   * - Level
     - Module
     - Placed
     - Contains
   * - Partition
     - ``rseq_plane``
     - ``u_plane0`` to ``u_plane3`` (planes 0 to 3, west to east)
     - Four lane receivers, the elastic buffers, deskew, cell delineation,
       CRC-32 and the row interface
   * - Top
     - ``rseq_top``
     - Once
     - The 25 memories, the slice write registers, queues, arbiter, egress,
       configuration and the core clock mux

Each lane is a separate clock domain, which gives the block 17 functional
domains. The lane domains exist only inside the partitions, and a lane clock
meets the core clock only at the elastic buffers.

.. list-table::
   :header-rows: 1
   :widths: 18 26 18 14 24

   * - Clock (SDC)
     - Port
     - Frequency
     - SDC period
     - Domain
   * - ``CORE_CLK``
     - ``core_clk``
     - 948.66 MHz
     - 1.054 ns
     - Core logic of the partitions, and the top
   * - ``RX_LCLK0`` to ``RX_LCLK15``
     - ``rx_lclk0`` to ``rx_lclk15``
     - 804.92 MHz +/-100 ppm
     - 1.2422 ns
     - Lane n, which is lane n mod 4 of plane n / 4
   * - ``SCAN_CLK``
     - ``scan_clk``
     - 100 MHz
     - 10 ns
     - All domains, in shift only

The core clock is the lane bit rate divided by 56 (53.125 Gb/s / 56 =
948.66 MHz, or 1.0541 ns). A lane clock is the bit rate divided by 66, one
block a cycle (804.92 MHz, or 1.2424 ns). We constrain the lane clocks at
+100 ppm, 1.2424 / 1.0001 = 1.2422 ns. The lane clocks are asynchronous to
each other and to the core clock.

====== ============= =========== ===============================================
Mode   ``scan_mode`` ``scan_en`` Clock at each domain's root
====== ============= =========== ===============================================
func   0             0           ``core_clk``, or the lane's ``rx_lclk<n>``
shift  1             1           ``scan_clk``
====== ============= =========== ===============================================

A clock mux at the root of each domain selects ``scan_clk`` while
``scan_mode`` is high. The core mux sits in the top beside the ``core_clk``
pin, and the lane muxes sit in the partitions beside their lane pins. Each
partition's ``scan_clk`` pin takes the core mux's output through a clock gate
that opens in scan mode, so in shift mode a partition's lane and core domains
share the core tree, and in the functional mode the pin stays low. A scan
chain stays within one domain, and no lockup latch is needed. Clock gates take
their test enable from ``scan_en``.

Each domain has a reset of its own, asynchronous at the pin and released
through a two-flop synchronizer inside the domain. The kit's scan flops have no
asynchronous reset, so the other registers use the synchronized reset
synchronously, and the synchronizers stay off the chains. What each reset
clears and its minimum length are given in :doc:`interface` (Resets).

The synchronizers assert at once, and a register clears on the first edge of
its clock in reset. The pointer synchronizers of a buffer clear only with the
reset of the other side. When one side is reset alone, its cleared pointer
must cross to the other side before the release, and that crossing is the
longest path that a reset has to cover:

.. list-table::
   :header-rows: 1
   :widths: 18 68 14

   * - Reset
     - What must happen while it is held
     - Time
   * - ``rx_rst_n<n>``
     - The lane's write side clears on the next lane edge. The core side sees
       the reset at once and clears the read side on the next core edge, and
       the cleared read pointer reaches the lane over the pointer wires and
       two lane edges.
     - 1.05 + 0.70 + 2 x 1.24 = 4.2 ns
   * - ``core_rst_n``
     - The core registers clear on the next core edge. Each write side sees
       the reset at once and clears on the next lane edge, and the cleared
       write pointer reaches the core over the wires and two core edges.
     - 1.24 + 0.70 + 2 x 1.05 = 4.0 ns

The minimum in :doc:`interface` covers the longer path more than five times.
Both clocks of a buffer must run during a reset, because each side clears on
its own clock. Each side is released two edges of its clock after its
synchronizer sees the pin rise.

Data flow
---------

**Lane receiver.** The 66 bits of a lane are registered on the lane clock
together with the previous word. Block lock searches for the sync headers as
in IEEE 802.3 clause 49, and a 66-position shifter takes out one aligned block
a cycle. The payload is descrambled, AMs and idles are recognized, idles are
deleted, and the remaining blocks are written into the 8-entry elastic
buffer with a 4-bit Gray write pointer. A full buffer drops the block and
counts it rather than wrapping.

**Deskew and delineation.** In the core domain the write pointer of each lane
passes a two-flop synchronizer. Deskew discards blocks at each buffer head
until all four heads hold their AM, and from then on pops a row of four blocks
whenever all four lanes hold one. A marker that waits at its head longer than
the skew allows is stale and is discarded. The first row after an AM starts a
cell, and every four rows make one. The header CRC-8 is checked on row 0, the
CRC-32 runs over 256 bits a cycle in a pipeline, and the rows leave on the
registered row interface with ``row_first``, ``row_last`` and ``row_crc_ok``.
The up flag of each lane (locked, aligned and out of reset) is synchronized
into the core. When any lane of a plane goes down, the plane drops alignment,
abandons its partial cell, drains the four buffers and waits for four AMs.

**Cell write.** The top's input registers are the slice write registers.
Slice k of plane p captures row k of each cell of plane p from the row bus and
writes it into its buffer macro in the first cycle in which plane p is not
read. A slot is taken from the plane's free list at row 0. When row 3 is
written and the CRC-32 result is known, the cell is numbered with its frame
and enqueued on its (source, plane) queue. Enqueue writes one link word at the old tail, or only the queue
table when the queue is empty, and sets the non-empty flag of the queue,
which is kept in flops.

**Resequencer.** A round robin over the sources picks one eligible source a
cycle and compares the head of its expected queue, by its frame number and
F, with the expected frame and position. The grant emits the head, discards
it or skips the position. Sources whose expected queue starts with a hole
or with a cell of a later frame have a round robin of their own. One of its
grants passes a run of such positions, up to 60 and across a frame end once
the next start plane is known, beside the first one's grants, and takes only the engines of the run's planes.
A source whose run crossed a frame end may have its next run two cycles
later, so a lone source passes up to a frame of holes every two cycles. A source is
eligible when it is enabled, its expected queue has no operation in flight,
its next start plane is known at a frame end, and its grant finds what it
needs (for an emission, a free egress entry and no waiting write on the
plane). The grant and the update of the expected plane and the position in
the frame close in one cycle. Everything this loop reads is therefore kept
in flops.

**Dequeue and egress.** A grant reads the head from the queue table, then the
plane's four buffer macros and the link word at the head slot, and writes the
new head back within four cycles. The plane mux beside each slice selects the
read data into the egress queue, whose output register presents the cell and
its header. The slot returns to the free list of its plane as soon as the
data is in the egress queue, which holds the cell from then on.

**Configuration.** Cells of source 127 on plane 0 are commands. They are
applied in their order of arrival and are not emitted. A status request
emits one status cell.

Ordering
--------

Frame f of source s starts on plane start(s, f), the two low bits of the
source's LFSR state L_f, and its cells take consecutive planes modulo 4. The
LFSR holds the seed at frame 0 and steps once per frame. Each cell carries
two flags in its header. F marks the first cell of its frame on its plane
(k < 4), and P is the frame parity. The resequencer keeps the expected plane,
the position k in the frame and the next frame's start plane of each source
in flops, and the LFSR state and the seed in the seed macro. The rule, the
LFSR taps and the realignment table are given in :doc:`interface` (Ordering
rule).

Worked example
~~~~~~~~~~~~~~

Take a source with seed 0xACE1 and ``FRAME_CELLS`` = 16. Its first frames
start as follows:

====== ========== ======= === ================================================
Frame  L_f        Start   P   Planes of cells k = 0 to 15
====== ========== ======= === ================================================
0      0xACE1     1       0   1 2 3 0 1 2 3 0 1 2 3 0 1 2 3 0
1      0x59C3     3       1   3 0 1 2 3 0 1 2 3 0 1 2 3 0 1 2
2      0xB387     3       0   3 0 1 2 ...
3      0x670F     3       1   3 0 1 2 ...
4      0xCE1E     2       0   2 3 0 1 ...
5      0x9C3C     0       1   0 1 2 3 ...
====== ========== ======= === ================================================

For the first step, bits 15, 13, 12 and 10 of 0xACE1 are 1, 1, 0 and 1, so
the new bit is 1 and L_1 = 0x59C2 + 1 = 0x59C3. Since 16 is a multiple of 4,
each plane takes four cells of each frame. In frame 0, plane 2 takes k = 1,
5, 9 and 13, and only k = 1 has F = 1. In frame 1 it takes k = 3 (F = 1,
P = 1), 7, 11 and 15. After both frames have arrived, the queue of the source
on plane 2 holds these cells, head first::

    (0,1) F=1 P=0   (0,5) P=0   (0,9) P=0   (0,13) P=0
    (1,3) F=1 P=1   (1,7) P=1   (1,11) P=1  (1,15) P=1

Frame 0 ends with k = 14 on plane 3 and k = 15 on plane 0, and frame 1 starts
on plane 3 again. A lone source is granted k = 14 in cycle t and k = 15 in
cycle t + 1. The queue on plane 3 can be granted again only in cycle t + 4,
once its new head is written back, so the source waits two cycles at this
frame end. Within a frame, any four consecutive cells use four different
planes, and the hold-off of an emission can only arise at a frame end.

Losses
~~~~~~

The same source shows how each kind of loss is handled on plane 2.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Event
     - What the resequencer sees
     - Outcome
   * - (0,9) fails its CRC-32
     - A hole after (0,5) in the queue
     - Position 9 is skipped at once, and (0,10) carries the loss flag
   * - (0,9) finds the buffer of plane 2 full
     - The same hole
     - The same
   * - The header of (1,3) fails
     - Expected (1,3), head (1,7) of frame 1 with F = 0
     - Position 3 is skipped and (1,7) is emitted in order
   * - The header of (0,5) fails
     - Expected (0,5), head (0,9) of frame 0 with F = 0, which looks right
     - (0,9) and (0,13) leave one rotation early as positions 5 and 9. At
       expected (0,13) the head is (1,3) of frame 1, a later frame, so
       position 13 is skipped and frame 1 is in order again.
   * - The headers of (0,5) and (1,3) fail
     - At expected (0,13), head (1,7) with F = 0 and P = 1. It is numbered
       frame 1, because (1,0) to (1,2) on the other planes had already made
       frame 1 the arrival frame
     - (0,9) and (0,13) leave early as before. Position 13 is skipped as
       the head's frame is later, position 3 of frame 1 as its F is 0, and
       (1,7), (1,11) and (1,15) leave in order
   * - The headers of (1,3), (1,7), (1,11), (1,15) and (2,3) fail
     - (2,7) arrives with P = 0 and F = 0, which the queue's last arrival
       (0,13) numbers frame 0. At expected (1,3) the head is numbered one
       frame before the arbiter's, so it is taken two frames on, as frame 2
     - Positions 3 to 15 of frame 1 on plane 2 are skipped as the head's frame
       is later, position 3 of frame 2 as its F is 0, and (2,7) on leave in
       order. The EMT of (2,7) moves the queue's later numbers two frames on

The last three rows are the cases that sequence numbers would catch and the
flags alone cannot. A cell lost without a hole in mid-frame is noticed only
at the end of the frame. The misorder ends there, because every cell and
hole is numbered with its frame as it arrives, from the queue's last arrival
or, after an alignment loss, from the frame that the source's other planes
have reached, and a queue whose head reaches the arbiter numbered before its
frame is taken two frames on. This holds whether ``eg_ready`` is high or low
while the cells arrive (:doc:`interface`, Ordering rule). With P alone, the last row would leave
plane 2 serving frame 2 while the others serve frame 0: (1,7) to (1,15) would
be discarded as stale and (2,7) would leave as position 13 of frame 0.

A header can also fail on the last cell of a plane before a pause. The
expected queue then stays empty while another plane holds a later cell of the
same source, and the position is skipped once the time-out set by
``SKIP_CYCLES`` has run (see Buffer slots and skip time-out). A cell that
arrives after its position was skipped leaves one rotation late, and its
queue realigns at the next frame.

The rule, the realignment table and the top's pipeline are checked in the
Murphi models described in :doc:`models`.

Memories
--------

Each memory is a kit macro behind a wrapper. The word layouts and the access
in each pipeline stage are given in :doc:`top`.

.. list-table::
   :header-rows: 1
   :widths: 20 7 15 30 28

   * - Macro
     - Count
     - Size (um)
     - Content
     - Use
   * - ``fakeram7_64x256``
     - 16
     - 33.25 x 46.80
     - Row k of each of the 64 cell slots of plane p (slice k of plane p)
     - The write of one row, or the read of all four slices of the plane at
       dequeue, not both in one cycle
   * - ``fakeram7_64x28``
     - 4
     - 14.63 x 6.00
     - For each slot, the next slot, the next cell's F and frame number, and
       up to 32,767 holes before the next cell
     - One write at enqueue and one read at dequeue, in different cycles
   * - ``fakeregfile_64x64``
     - 4
     - 8.36 x 28.00
     - For each source on the plane, the head, the tail, the hole counts and
       the frame number of the queue's last arrival
     - One read and one write port a cycle
   * - ``fakeram7_64x28``
     - 1
     - 14.63 x 6.00
     - For each source, the LFSR state of the next frame (16 bits) and seed
       bits 11:0
     - One read-modify-write per frame end

At line rate a plane takes 0.2121 cells a cycle (see Line rate), so each
buffer and link macro sees 0.21 writes and 0.21 reads a cycle and is idle for
more than half the cycles. Frame ends come at most 0.8485 / 16 = 0.053 times a
cycle, which keeps the seed macro busy in at most 11% of cycles. The kit's
macro models drive X on their outputs when not read, and the design does not
rely on a macro output holding. The macros have a typical timing view only
(0.70 V, 25 C). The figures that rest on them are estimates, and their
delays are derated by 10% instead of 5%.

Budgets
-------

Line rate
~~~~~~~~~

A lane carries 53.125 Gb/s in 66-bit blocks, and the core clock is the bit
rate divided by 56. One lane thus delivers 56 / 66 = 0.8485 blocks a core
cycle. A plane pops a row of four blocks in 0.8485 of its cycles and a cell
every 4 / 0.8485 = 4.71 cycles, which is 0.2121 cells a cycle, and the four
planes together deliver 0.8485. An AM row after each 4,096 data rows and
lanes at -100 ppm reduce this to 0.8485 x 4096 / 4097 x 0.9999 = 0.848 cells
a cycle. The throughput goal of 0.845 lies 0.4% below. With ``AM_ROWS`` a
multiple of 4, 1,024 whole cells fit between two markers.

The egress can emit one cell a cycle, and so can a lone source, except at a
frame end whose next start plane was granted too recently. The hold-off h is
3 cycles when the next frame starts on the plane of the last cell, 2 and 1 for
the two planes before it, and 0 otherwise. A lone source then needs
``FRAME_CELLS`` + h cycles a frame. At the default of 256 this gives at least
256 / 259 = 0.988 cells a cycle. At the minimum of 16 the worst case is
16 / 19 = 0.842, below line rate, but the mean over the four start planes is
16 / 17.5 = 0.914, and the queues absorb the difference. The full-rate runs
use the default.

Elastic buffer fill
~~~~~~~~~~~~~~~~~~~

The read side moves each block out of the buffer into a queue of two head
registers as soon as its write pointer is visible, and a row is popped when
all four front heads hold a block. While a leading lane waits, its heads hold
two rows, so its block of row x leaves the buffer only when row x - 2 is
popped. Let the leading lane write row x at time 0, and let the lagging lane
run s blocks behind. The lagging lane writes row x - 2 at (s - 2) T_L. Its
pointer crosses the wires (d_w), takes two core edges to be seen, one more to
load the front head and one more to pop the row. The leading lane's writer
sees the moved read pointer after the wires (d_r) and two lane edges. Its
write of row x + 8 reuses the entry of row x, so no block is dropped while::

    s <= 8 - (4 T_C + d_w + d_r) / T_L

with T_C = 1.054 ns and T_L = 1.2422 ns. With both pointer buses at their
0.70 ns limit this allows 8 - (4.22 + 1.40) / 1.2422 = 3.48 blocks, so three
blocks of skew fit with half a block to spare, and the writer sees the buffer
at 8 of 8 entries at most. With no wire delay the limit is 4.6 blocks. We
counted the same loop edge by edge over all phases of the two clocks with
lanes at +/-100 ppm and found the same limits, with 8 of 8 entries at three
blocks and 0.70 ns and a first drop at 3.5 blocks. With a single head
register the loop loses one row, and three blocks would fit only while
d_w + d_r stays under 0.75 ns.
The table of the loop is given in :doc:`plane` (Worst-case fill).

Egress entries
~~~~~~~~~~~~~~

The arbiter grants only against a free egress entry. An entry is taken at the
grant and freed when its cell is accepted on the egress. The loop
from a grant through the queue-table read, the buffer read, the egress
register and the acceptance, with the free count registered back to the
arbiter, takes about 5 cycles. To sustain r cells a cycle over a loop of L
cycles we need r x L entries. That is 5 entries for one cell a cycle, and
0.848 x 5 = 4.2 for bare line rate with nothing left to catch up after an
``eg_ready`` gap. We plan at least 5, and the final count is given in
:doc:`top`. Because the entries hold the cell data, a slot can be freed as
soon as its data reaches them.

Buffer slots and skip time-out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A plane has 64 slots. The cell being received and the reads in flight hold
at most 4 of them, which leaves 60 for cells waiting to be reordered. At line
rate a plane takes 0.2121 cells a cycle, and 60 slots last 60 / 0.2121 = 283
cycles (298 ns). Cells wait on the other planes while one plane runs behind,
so at line rate the skew between planes must stay under about 280 cycles.
Beyond that the leading planes fill and drop cells with holes, which costs
cells but keeps the order.

The skip time-out must exceed the same skew, or a cell that is merely late is
skipped. The resequencer skips between ``SKIP_CYCLES`` + 1 and
9 x ceil(``SKIP_CYCLES``/8) cycles after the expected queue ran empty (:doc:`top`),
so ``SKIP_CYCLES`` must be at least the plane skew. The default of 256 covers
a skew of up to 256 cycles (270 ns).

Cell latency
~~~~~~~~~~~~

The limit is 10 core cycles without contention, from the last row in the top's
input register to the egress register. The plan budgeted 8 cycles and left 2.
The pipeline as built takes 7, counted by stage in :doc:`top` (Latency). The
directed test ``make latency`` measures it.

Cell counts
~~~~~~~~~~~

The estimates below come from the plan. ``NUM_SOURCES`` is set at the first
synthesis, from 32 to 64, to whichever value comes nearest to 114,000 placed
cells in all. Where synthesis lands off the estimate, the planned size is
corrected. It is not padded or cut.

The first synthesis of the top, with the partitions as black boxes, gave
53,803 cells at 64 sources, 47,678 at 48 and 41,623 at 32. With four
partitions of about 15,100 placed cells and the top
growing by about a quarter in placement, 64 sources give about 127,000
placed cells, 48 about 120,000 and 32 about 112,000. We set
``NUM_SOURCES`` to 32, and the placed count came to 112,933.

.. list-table::
   :header-rows: 1
   :widths: 18 14 34 17 17

   * - Level
     - Requirements
     - Plan (first count)
     - First synthesis
     - Placed
   * - Partition, each
     - 24,000
     - 17,000 to 21,000, of which about 5,100 flops
     - 13,758, of which 4,931 flops
     - 15,135
   * - Top, own cells
     - 18,000
     - 18,000 to 22,000, of which about 9,000 flops, 2,150 port buffers and
       2,048 plane-mux cells
     - 41,623, of which 13,074 flops
     - 52,393
   * - Whole block
     - 114,000
     - 86,000 to 106,000
     - 96,655
     - 112,933

The planned sizes are corrected to these counts: 15,000 placed cells for a
partition and 52,000 for the top's own cells. The top is far above its
first count for three reasons. The egress queue (R15 in
:doc:`design_review`) adds four backing entries of 1,056 bits, 4,224 flops
and their muxes. Every ASAP7 flop has only an inverted output, and
synthesis keeps each register's polarity so that the netlist can be proved
equal to the RTL register by register, which costs an inverter on most of
the 13,074 flops. And the arbiter's per-source state and its one-cycle
round robin took about 17,500 cells at 64 sources.

The frame numbers and hole runs of release 1.5 (:doc:`top`, Arrival frames
and Hole runs) take the top to 63,851 synthesized cells, of which 15,946
flops. About 1,500 of the new flops hold the 128 queues' frame numbers,
hole levels and stale and fresh flags, and the rest the backlog counts and
the runs' stages. Release 1.6's
realignment of a queue numbered behind (:doc:`top`, Arrival frames) adds
33 flops, and at the synthesizer's default effort its logic and a new
draw of the rest took the top to 66,124 cells. The top is therefore
synthesized at high effort. The synthesized count must stay under 1.5 times
the planned 43,000 (64,500 cells), and the flops within the top's 32 own
chains of 500 (16,000, 104 chains in all with the partitions' 72). The
measured counts stand in the Abeokuta-RSEQ README, Release 1.6 targets.
Its port buffers serve
16 x 68 lane pins and 1,058 egress pins. The plane mux takes two cells for
each of the 1,024 egress bits. The flops of a partition by domain are given
in :doc:`plane`.

Partition outline
~~~~~~~~~~~~~~~~~

A scan flop (SDFHx1) takes 0.3645 um2 and an average logic cell about
0.08 um2 (NAND2xp5 and HB1xp67 take 0.058 um2, AO22x1 and XOR2xp5 0.131 um2).
A partition of 5,100 flops and 12,000 to 16,000 other cells thus takes 1,859
plus 960 to 1,280 um2, or 2,819 to 3,139 um2. At 58% utilization the core is
4,860 to 5,412 um2, which at 3:2 gives 85 x 57 um to 90 x 60 um. At the
requirements' 24,000 cells it would be 93 x 62 um. The outline is set at RTL
freeze from the placed cell area.

The pins fit with room to spare. The north edge carries 4 x 68 = 272 lane
pins, 68 in the 22.5 um quarter of each lane. That is one pin every 0.33 um, or
about seven M5 tracks. The south edge carries 260 row pins, 38 status pins,
39 scan pins and the core clock and reset, 339 in all, one every 0.27 um.

Top outline and routing demand
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The buffer macros set the width. A slice column holds the four planes' macros
for its row as a 2 x 2 cluster facing a 25 um channel, and is
2 x 33.25 + 25 = 91.5 um wide. Four columns take 366 um, and the control
island between columns 1 and 2 takes 74 um, for 440 um in all. The nine
control macros are 70.1 um wide side by side, and they fit the island in one
row, or in two rows with the arbiter between them. The partitions take
4 x 90 + 3 x 12 = 396 um of the width.

In height, the north port band takes 6 um, the partitions 60 um and the two
macro rows 2 x 46.8 = 93.6 um, 159.6 um in all. The remaining 60 um of the
220 um hold the row-bus band below the partitions and the egress register
along the south edge. The macros and the wiring set this outline, not the
cell area, and the top's cells fill only a small share of it.

Each plane's row bus must reach all four slice columns, and its 38 status
bits must reach the island, so 4 x (256 + 4 + 38) = 1,192 wires cross the
middle of the die, all horizontal. In the 50 um row-bus band, M4 and M6 give
1 / 0.048 + 1 / 0.064 = 36.5 horizontal tracks per um, and the crossing needs
1,192 / 36.5 = 33 um of band, two thirds of it. The macros block only M1 to
M4, so M6 over the two macro rows takes any excess. The read data (4,096
bits) stays in its column, and the 256 egress bits of each column leave the
south edge below it.

Clock insertion and skew
~~~~~~~~~~~~~~~~~~~~~~~~

The limits are 600 ps of core clock insertion from the pin to every flop and
macro, 100 ps of skew across the levels and 80 ps within one, and for each
lane clock 350 ps of insertion and 80 ps of skew.

The core clock enters at the south-west corner and runs to the die centre and
on to the partition pins, about 550 um to the north-east partition (525 um
as placed in :doc:`floorplan`). At the
slow corner a BUFx12 driving 100 um of M6 (11.9 ohm/um and 0.176 fF/um, or
1.19 kohm and 17.6 fF) takes about 35 ps, and the wire adds
0.38 x 1.19 kohm x 17.6 fF = 8 ps. The trunk costs about 0.45 ps/um, and
the budget at the slow corner is:

============================================= ============
Stage                                         Delay (ps)
============================================= ============
Pin, scan mux and root buffer                 40
Trunk, 550 um at 0.45 ps/um                   250
Partition pin to its core flops               200
Total                                         490
============================================= ============

This leaves about 110 ps of the 600. The sink groups of the top are delayed to
match the partition's internal insertion, which keeps the skew across levels
within 100 ps. The buffer macros are clocked about 40 ps ahead of the
registers that feed them (see Memory hold), and that offset counts within the
top's 80 ps.

Each lane clock enters on the north edge directly above its partition pin and
drives about 900 flops within 25 um. Three buffer levels of about 40 ps and
the short way from the pin of the top give about 150 ps, well within 350 ps.

Port timing
~~~~~~~~~~~

Lane data is valid 500 ps after ``rx_lclk<n>`` at the pin and held 60 ps, and
its budget is taken against the pin. The data changes only between 60 and
500 ps after an edge, which leaves a window of 1,242 - 440 = 802 ps, or
757 ps after 37 ps of setup and 8 ps of hold uncertainty. For an input
register whose clock arrives L after the pin, the data path may take at most
705 + L ps less the setup time (1,242 - 37 - 500 + L) and must take at least
L - 52 ps plus the hold time (L + 8 - 60). Each picosecond of lane insertion
at the input registers thus costs hold delay on all 264 data bits of a
partition, and a short lane tree there saves delay cells.

The egress outputs and ``eg_ready`` are timed against the mean arrival of the
core clock at the registers, and the core insertion does not count. The
outputs have 1,054 - 470 - 32 = 552 ps from the egress register to the pin,
and the register sits along the south edge. ``eg_ready`` has
1,054 - 520 - 32 = 502 ps, less setup, to reach the egress logic. From the
middle of the south edge to the far end of the egress register is 220 um,
about 100 ps. That leaves about 400 ps to reach the clock gates of the output
register (one for each 256 bits) and the pointers of the egress queue, which
are the only logic that ``eg_ready`` drives.

Gray pointers and buffer data
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each Gray pointer bus has a datapath limit of 0.70 ns and a bit-to-bit spread
of at most 150 ps. The spread is far below both clock periods, and the core
flops see each pointer change as a change of one bit. At the delay limit the
buffer still holds three blocks of skew, as derived above.

Buffer data read on the core clock is limited to 0.90 ns. An entry is read no
earlier than two core edges after its pointer reached the first synchronizer
flop, which is at least 2.1 ns after the entry was written, and the 0.90 ns
limit leaves 1.2 ns of that. The writer reuses an entry only after its
synchronizer shows the pop, at least two lane periods later, and an entry
does not change while it is read. Both limits are reported from the routed
database at both corners.

Memory hold
~~~~~~~~~~~

The memories need 50 ps of hold on all inputs at both corners, which makes 58
ps with the 8 ps of hold uncertainty. The clock-to-output delay of a scan flop
at the fast corner is about 30 ps. With the macro clocked at the same time as
its write register, each of the 4,096 write-data pins would be 28 ps short and
need about two delay cells of 12 ps, 8,200 in all. Clocking the buffer macros
40 ps ahead of their write registers and read-address logic turns the
shortfall into 12 ps of slack. The write data loses 40 ps of its roughly 930
ps for setup, and the read path from the macro (218 ps to the output, or 240
ps with the 10% derate) to the egress register gains 40 ps.

IR drop
~~~~~~~

Each rail may drop 3% of the supply from the bumps to any cell. The drops of
the two levels add, because a partition's cells see the top's drop at their
M5 power pins as well as their own. We give 0.5% to the partition and 2.5% to
the top, which at 0.70 V is 3.5 mV and 17.5 mV. The partition holds no memory
and draws about 10 mW, so a small share serves it. The top's main straps are
on M8 and M9. Its sources are the chip's bumps, each rail's 50 um apart on M9,
which puts about 40 bumps of each rail over the block.

The memories draw 3.0 mW for a 64x256 macro and 0.6 mW for a smaller one. The
kit's memory views already charge 1.345 pJ on every clock edge, 2.55 mW a
clock pin at 948.66 MHz, which sign-off counts toward that figure: a 64x256
macro gets another 0.45 mW to reach 3.0 mW, and a smaller macro gets nothing,
since its view alone is over 0.6 mW. The 25 memories then count 16 x 3.0 mW
+ 5 x 2.55 mW + 4 x 5.1 mW (the queue tables have two clock pins) = 81.2 mW,
about 116 mA at 0.70 V. The current of the logic comes from the activity of
the workload run.

Vt mix
~~~~~~

SLVT cells may make up at most 35% of the cells, and LVT is unrestricted. We
map with LVT and RVT, with the flops and clock buffers in LVT, and allow SLVT
only where timing repair needs it. The likely users are the one-cycle
arbitration loop over 64 sources and the 66-position shifter of the lane
receivers.
