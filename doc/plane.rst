Plane partition
===============

``rseq_plane`` terminates the four lanes of one fabric plane and hands the
top one row of a cell at a time. Each lane has its own receiver on its lane
clock, which finds the block boundaries, descrambles the payload and writes
data blocks and its own alignment markers into an 8-entry elastic buffer. In
the core domain the deskew logic lines the four lanes up on their markers
and pops whole rows, and the cell logic counts rows from the marker, checks
the header CRC-8 and the cell CRC-32 and drives the row interface. The ports
and the wire format are those of :doc:`interface`.

.. list-table::
   :header-rows: 1
   :widths: 26 16 58

   * - Module
     - Clock
     - Function
   * - ``rseq_plane_lane``
     - lane
     - Input words, block lock, descrambler, marker and control detection
   * - ``rseq_plane_buffer``
     - lane and core
     - Elastic buffer, Gray pointers, head queue, drop count, lane up flag
   * - ``rseq_plane_deskew``
     - core
     - Drain, marker search, stale markers, row pops
   * - ``rseq_plane_cells``
     - core
     - Row position, CRC-8 and CRC-32 checks, row interface, alignment status

Each lane clock passes a clock mux at the root of its domain
(``g_lane[l].u_clock_mux``), which selects ``scan_clk`` in scan mode. The
core clock arrives already selected from the top, so the partition has no core
clock mux.

Lane pipeline
-------------

One block leaves the lane pipeline every lane cycle. There is no gearbox,
because a 66-bit word carries exactly one block, only not aligned to it.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Stage
     - Registers
     - Work
   * - L0
     - ``word``, ``previous_word``
     - The lane input and the word before it
   * - L1
     - ``block``
     - A 66-position shifter cuts one block out of the 132 bits at the slip
       offset, 1 to 66, so the block always ends in the newer word
   * - L2
     - ``block_valid``, ``block_marker``, ``block_payload``, lock state,
       descrambler history
     - Sync header test and lock, descrambling, marker and control detection
   * - L3
     - buffer entry, write pointer, drop count
     - Write, or drop and count when the buffer is full

Block lock follows IEEE 802.3 clause 49. The offset moves by one bit after a
bad sync header while the lane is unlocked, and the header of the next block
is not tested, because that block was still cut at the old offset. Lock comes
after 64 good headers in a row and is lost at 16 bad ones within a window of
64. A locked lane keeps data blocks and markers that carry its own lane
number, and deletes every other control block. A block with an invalid sync
header (``00`` or ``11``) is kept as data, so that a bit error costs one cell
and not the row alignment of the lane. The descrambler history holds over
every marker-shaped control block, whatever its lane number, because
markers are not scrambled. The history has no reset, because it refills from
the line within one block, long before the lane can lock.

Elastic buffer
--------------

Each buffer holds eight entries of a 64-bit payload and a marker flag. The
write pointer and the read pointer are 4-bit Gray counters, and each crosses
to the other side through a two-flop synchronizer. The buffer is full when
the write pointer equals the synchronized read pointer with its two upper
bits inverted, and a block that finds it full is dropped and counted in an
8-bit wrapping counter. The counter crosses in Gray code too and leaves the
partition on ``stat_block_drops``.

The read side moves each block out of the buffer as soon as its write
pointer is visible, into a queue of two head registers. The deskew logic
sees only the front head. While a lane waits for the others, its front head
holds the block of the row being assembled and its back head holds the next
one. This gives a leading lane two more places in the core domain, and a
lagging lane's block still reaches the front head in the cycle after it is
visible.

Worst-case fill
~~~~~~~~~~~~~~~

Let a leading lane A write its block of row x at time 0, and let the lagging
lane B write the same row's block s lane periods later (s is the skew in
blocks). A's block of row x leaves A's buffer when row x - 2 is popped,
because A then holds rows x - 2 and x - 1 in its head queue. The times below
are worst cases over the phases of the two clocks, with T_L = 1.2422 ns and
T_C = 1.054 ns. d_w and d_r are the data path delays of the write and read
pointer buses.

.. list-table::
   :header-rows: 1
   :widths: 66 34

   * - Step
     - Time after A writes row x
   * - B writes its block of row x - 2
     - (s - 2) T_L
   * - The first synchronizer flop in the core catches B's pointer
     - + d_w + T_C
   * - The second flop shows it
     - + T_C
   * - B's front head loads the block
     - + T_C
   * - Row x - 2 pops, A's block of row x enters A's back head, A's read
       pointer moves
     - + T_C
   * - The first synchronizer flop in lane A catches the read pointer, on the
       next A edge
     - + d_r, rounded up to an A edge
   * - The second flop shows it, and the next write can use the entry
     - + 2 T_L

At s = 3 the read pointer moves 1.24 + 4.22 + d_w = 5.46 ns + d_w after the
write. While d_w + d_r stays under 0.75 ns the first lane flop catches it by
A's edge 5 (6.21 ns, counting the write of row x as edge 0). The write at
edge 7 is the first to see the entry free, so A never holds more than
7 entries. Up to the constraint of 0.70 ns on
each bus the count reaches 8 of 8 and no block is dropped. The general
condition for no drop is s <= 8 - (4 T_C + d_w + d_r) / T_L, which is
4.6 blocks at zero delay and 3.5 blocks at 1.4 ns. We counted the same loop
edge by edge over all clock phases, and simulation of the RTL with zero wire
delay shows no drop up to 4.66 blocks of skew and the first drop at 4.77.

The skew s is measured between the times at which the last bit of the same
row's block reaches the pins of two lanes. All lanes have the same pipeline
from pin to buffer, so the write times differ by the same amount.

Deskew
------

The deskew logic has three states. It pops or discards the front head of
each lane at most once a cycle.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - State
     - Behaviour
   * - Drain
     - Any lane is down. Every front head is discarded. When all four lanes
       are up, the search starts.
   * - Search
     - A lane whose front head is data discards it. A lane whose front head
       is a marker keeps it until all four fronts are markers, and that
       marker row is popped and starts alignment. A marker that has waited 8
       cycles is stale and is discarded.
   * - Aligned
     - A row is popped whenever all four fronts hold a block. A row of four
       markers restarts the cell count. A row in which some fronts are
       markers and others data restarts the search without popping.

A lane is up when it is locked and both sides of its buffer are out of reset.
Any lane going down sends the plane to the drain state. The cell in progress
is then abandoned without ``row_last``, and every buffer empties as its
blocks arrive.

Stale markers
~~~~~~~~~~~~~

A row's markers normally reach the front heads within the skew plus the
spread of two synchronizers, 3 x 1.2422 + 2 x 1.054 = 5.8 ns or 6 core
cycles. We allow 8 cycles, which also covers the largest skew that the
buffers absorb (7.8 ns at 4.6 blocks).

Without this rule the plane can align to a marker that has lost its
partners. Take lane 0 three blocks behind lanes 1 to 3, and a search that
starts after the markers of lanes 1 to 3 went by (discarded in the drain, or
arrived before their write sides left reset) but before lane 0's marker.
Lane 0's marker would wait at its front while the other lanes discard data
until their next markers, 4,097 rows later. Lane 0's buffer would overflow
meanwhile, and the plane would align lane 0's old marker with the others'
new ones, so that every cell failed its CRC with all lanes up. With the rule,
lane 0's marker is discarded after 8 cycles, and the plane aligns on the next
marker row. Lane 0's buffer can fill in those 8 cycles and drop a few blocks,
which are counted. They belong to rows that the search discards anyway.

A mixed marker row restarts the search for the same reason. It means that a
lane has dropped or gained a block since the plane aligned, and the markers
that wait in the search then realign the lanes, or go stale.

Cell delineation and row timing
-------------------------------

The first data row after a marker row is row 0 of a cell, and the row count
runs modulo 4 from there. The partition does not use ``AM_ROWS``, because
every marker row restarts the count. Each taken row passes two core stages
before it leaves, so its CRC results arrive with it.

.. list-table::
   :header-rows: 1
   :widths: 12 34 54

   * - Stage
     - Registers
     - Work
   * - C0
     - front heads
     - Deskew decision, row index
   * - C1
     - ``check_data``, ``check_crc_low``, ``check_crc_high``,
       ``check_header_ok``
     - CRC-8 of bytes 0 to 2 against byte 3. The CRC-32 contribution of
       each half row, from zero.
   * - C2
     - ``row_*`` outputs, ``crc``
     - The CRC-32 register after this row, and the comparison with the
       residue

The CRC-32 register starts each cell at ``FFFFFFFF`` and takes one row a
cycle. We run it over all 128 bytes, CRC field included, and compare the
register with the residue ``DEBB20E3`` that a cell with a correct CRC-32
leaves in it, so every row takes the same step. ``row_crc_ok`` carries the
header check with ``row_first`` and the CRC-32 check with ``row_last``, and
is 0 on rows 1 and 2.

CRC-32 failures are counted on the row outputs. The eighth failed cell in a
row clears delineation one cycle after its ``row_last``. Rows of the next cell
that are already in C1 or being taken in that cycle are dropped, so the next
cell is never started, and rows are discarded until the next marker row. A
good cell resets the count.

Status
------

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Port
     - Behaviour
   * - ``stat_lane_up[l]``
     - Lane l holds block lock and both sides of its buffer are out of
       reset, seen through the lane's synchronizer
   * - ``stat_aligned``
     - The plane is aligned and delineating. It rises in the cycle after
       the marker row is popped.
   * - ``stat_align_loss``
     - High for one cycle after ``stat_aligned`` falls, whatever the cause
       (a lane down, a mixed marker row or eight CRC-32 failures), and
       cleared by core reset
   * - ``stat_block_drops``
     - Lane l's drop count in bits 8l+7:8l. It clears at the lane's own
       reset and at core reset.

Resets
------

Each reset is asserted at once and released through a reset synchronizer
(two flops) on each clock that it clears. Every register other than a
synchronizer takes the synchronized reset synchronously. Data registers have
no reset.

.. list-table::
   :header-rows: 1
   :widths: 18 24 58

   * - Pin
     - Synchronizer clock
     - Clears
   * - ``rx_rst_n<l>``
     - lane l
     - Lock, slip offset, the write side of lane l's buffer and its drop
       count
   * - ``rx_rst_n<l>``
     - core
     - The read side of lane l's buffer and its head queue, and the
       synchronizers of its write pointer, drop count and up flag
   * - ``core_rst_n``
     - core
     - Deskew, delineation, the row interface and every buffer's read side
   * - ``core_rst_n``
     - each lane
     - Every buffer's write side and its read pointer synchronizer

The pointer synchronizers clear only with the other side's reset. When one
side is reset alone, the other side's pointer goes to zero on its next edge
and arrives through the synchronizer as a plain Gray value. The slowest such
path is a lane reset, where the core's read pointer clears within 1.05 ns and
needs two lane edges and the bus delay to reach the lane, 1.05 + 2 x 1.24 +
0.70 = 4.2 ns. The write pointer after a core reset takes 1.24 + 2 x 1.05 +
0.70 = 4.0 ns. A side is released no sooner than two edges of its own clock
after the pin rises, and the 24 ns minimum of :doc:`interface` covers these
paths more than five times. Both clocks of a buffer must run during a reset.

In scan mode every reset synchronizer holds its output released, so the
chains can shift.

Clock gates and scan
--------------------

Wide registers that hold their value are clocked through
``rseq_clock_gate`` (``ICGx1``, test enable on ``scan_en``).

.. list-table::
   :header-rows: 1
   :widths: 36 12 14 38

   * - Register
     - Clock
     - Gates
     - Enable
   * - Buffer entry, 65 bits
     - lane
     - 8 a lane
     - The write of that entry
   * - Front head, 65 bits
     - core
     - 1 a lane
     - A block moves to the front
   * - Back head, 65 bits
     - core
     - 1 a lane
     - A block moves to the back
   * - ``check_data`` and CRC halves, 320 bits
     - core
     - 1
     - A data row is taken
   * - ``row_data`` and ``crc``, 288 bits
     - core
     - 1
     - C1 holds a valid row

That is 42 gates in all. The trial synthesis gives these register counts,
and the chain counts of :doc:`interface` hold them within 500 flops a chain.

.. list-table::
   :header-rows: 1
   :widths: 22 22 22 34

   * - Domain
     - Scan flops
     - Synchronizer flops
     - Chains
   * - Each lane
     - 885
     - 12
     - 3, of 295
   * - Core
     - 1,229
     - 114
     - 6, of 205

The synchronizer flops stay off the chains and keep their asynchronous
clear. ``scan_out`` is driven low in the RTL, and the flow stitches the
chains.
