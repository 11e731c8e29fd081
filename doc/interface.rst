Abeokuta-RSEQ interface
=======================

Abeokuta-RSEQ takes the sixteen lanes of the four fabric planes, finds the
cells on them and hands each source's cells to the packet processor in the
order in which the source sent them. This page gives what can be seen at the
ports and in the configuration, enough to verify the block from. The plan
(:doc:`spec`) explains how it is built.

Parameters
----------

================= ========= =====================================================
Name              Value     Meaning
================= ========= =====================================================
``NUM_SOURCES``   32        Sources 0 to ``NUM_SOURCES``-1 carry traffic
``AM_ROWS``       4096      Data rows between alignment markers, a multiple of 4
``PLANE_CHAINS``  18        Scan chains of one plane partition
``TOP_CHAINS``    104       Scan chains at the top, 18 for each plane and 32 own
================= ========= =====================================================

The parameters live in ``rtl/rseq_pkg.sv``. The bench uses the defaults.

Ports
-----

Top level (``rseq_top``)
~~~~~~~~~~~~~~~~~~~~~~~~

========================== ===== ========= ============================================
Port                       Dir   Clock     Meaning
========================== ===== ========= ============================================
``rx_lclk0`` .. ``15``     in    own       Lane clock from the PHY, 804.92 MHz +/-100 ppm
``rx_rst_n0`` .. ``15``    in    async     Lane reset, active low
``rx_data0`` .. ``15``     in    lane      66 bits a lane clock, bit 0 first on the wire
``core_clk``               in    own       Core clock, 948.66 MHz
``core_rst_n``             in    async     Core reset, active low
``eg_valid``               out   core      Egress cell valid
``eg_ready``               in    core      Packet processor takes the cell
``eg_data[1023:0]``        out   core      The cell, byte i in bits 8i+7:8i
``eg_header[31:0]``        out   core      Egress descriptor, see below
``scan_clk``               in    own       Scan shift clock, 100 MHz
``scan_mode``              in    static    1 selects ``scan_clk`` in every domain
``scan_en``                in    scan      1 shifts the chains
``scan_in[103:0]``         in    scan      Chain inputs
``scan_out[103:0]``        out   scan      Chain outputs
========================== ===== ========= ============================================

Lane n = 4p + l of the top is lane l of plane p. Scan chains 18p to 18p+17
run through plane p (18p+3l to 18p+3l+2 in lane l's domain, 18p+12 to 18p+17
in its core domain) and chains 72 to 103 through the top's own registers.

Plane partition (``rseq_plane``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

========================== ===== ========= ============================================
Port                       Dir   Clock     Meaning
========================== ===== ========= ============================================
``rx_lclk0`` .. ``3``      in    own       Lane clocks
``rx_rst_n0`` .. ``3``     in    async     Lane resets, active low
``rx_data0`` .. ``3``      in    lane      Lane data
``core_clk``               in    own       Core clock
``core_rst_n``             in    async     Core reset, active low
``row_valid``              out   core      A row of a cell is on ``row_data``
``row_first``              out   core      With ``row_valid``: row 0 of a cell
``row_last``               out   core      With ``row_valid``: row 3 of a cell
``row_crc_ok``             out   core      With ``row_first``: the header CRC-8 holds.
                                           With ``row_last``: the CRC-32 holds.
                                           0 on rows 1 and 2
``row_data[255:0]``        out   core      Lane 0 payload in bits 63:0 .. lane 3 in 255:192
``stat_lane_up[3:0]``      out   core      Lane l is locked, aligned and out of reset
``stat_aligned``           out   core      The plane is aligned and delineating cells
``stat_align_loss``        out   core      High for one cycle after ``stat_aligned``
                                           falls, whatever the cause, and cleared by
                                           core reset
``stat_block_drops[31:0]`` out   core      Lane l's count of blocks dropped by a full
                                           elastic buffer in bits 8l+7:8l, wrapping,
                                           cleared by the lane's reset or core reset
``scan_clk``               in    own       Scan shift clock
``scan_mode``              in    static    1 selects ``scan_clk`` in every domain
``scan_en``                in    scan      1 shifts the chains
``scan_in[17:0]``          in    scan      Chain inputs
``scan_out[17:0]``         out   scan      Chain outputs
========================== ===== ========= ============================================

Rows of one cell leave the partition in order, rows 0 to 3, one a cycle at
most, with any gaps between them. A cell that is abandoned (the plane drops
alignment) stops without ``row_last``; the next ``row_first`` starts a new
cell. Configuration and traffic cells look alike here.

The scan outputs are driven low in the RTL. The flow stitches the chains and
connects them.

Wire format
-----------

A lane carries 64b/66b blocks. ``rx_data`` is not aligned to block
boundaries: the receiver finds them. In an aligned block, bits 1:0 are the
sync header and bits 65:2 the payload, payload bit i being block bit i+2.
Block bit 0 is the first on the line, as in IEEE 802.3 clause 49.

===================== ============ ============================================
Block                 Bit 0, bit 1 Payload
===================== ============ ============================================
Data                  0, 1         64 bits of a row, scrambled
Alignment marker (AM) 1, 0         Not scrambled. Bits 55:0 are
                                   ``56'hA5C3_9669_3C5A_F0``, bits 57:56 the
                                   lane number within the plane, 63:58 zero
Idle                  1, 0         Scrambled. Descrambled, bits 7:0 are
                                   ``8'h1E`` and bits 63:8 zero
===================== ============ ============================================

So a data block has bit 1 set and a control block bit 0, which is the
clause's header of 01 for data and 10 for control in line order.

The payload of data and idle blocks is scrambled with the self-synchronous
scrambler of IEEE 802.3 clause 49 (x^58 + x^39 + 1), payload bit 0 first. The
scrambler state does not advance over an AM, which is inserted after
scrambling. The receiver deletes idle blocks, and every other control block
that is not an AM of its own lane number. Block lock follows clause 49: 64
valid sync headers in a row give lock, 16 invalid ones in 64 lose it. On a
locked lane, a block with an invalid sync header (``00`` or ``11``) is kept as
data, so that a single bit error costs one cell and not the plane's
alignment. An invalid header on an idle block therefore adds a block to its
lane, and the plane loses its cells until the next AM realigns it.

AMs appear on the four lanes of a plane at the same row, after every
``AM_ROWS`` data rows. A transmitter starts a plane with an AM, and one that
restarts begins again with an AM row at a cell boundary. The first data row
after an AM starts a cell, and cells follow back to back until the next AM.
The block aligns on any AM row and does not count ``AM_ROWS`` itself.

Cell
~~~~

A cell is four data rows, 128 bytes. Byte i is cell bit 8i+7:8i, and row r
holds cell bits 256r+255:256r (lane 0 of row 0 holds bytes 0 to 7).

============= ===================================================================
Bytes         Field
============= ===================================================================
0, bits 6:0   Source ID: 0 to ``NUM_SOURCES``-1, or 127 for configuration
0, bit 7      First flag F: the cell is the first of its frame on its plane
1, bit 0      Frame parity P: the frame number modulo 2
1 bits 7:1, 2 Tag, 15 bits, carried through unchanged
3             CRC-8 over bytes 0 to 2: polynomial 0x07, initial value 0, no
              reflection, no final inversion
4 to 123      Payload
124 to 127    CRC-32 of bytes 0 to 123 as Ethernet computes it, least
              significant byte first (``zlib.crc32``)
============= ===================================================================

A cell whose header CRC-8 fails is lost without trace of its source. A cell
whose header holds but whose CRC-32 fails is a known loss of its source.

Ordering rule
-------------

Source s numbers its frames from 0 after each enable. Frame f has
``FRAME_CELLS`` cells, k = 0 to ``FRAME_CELLS``-1, and cell k goes to plane
(start(s, f) + k) mod 4. start(s, f) is bits 1:0 of L_f, where L_0 is the
source's seed and L_(f+1) is L_f stepped once by the Fibonacci LFSR
x^16 + x^14 + x^13 + x^11 + 1::

    L_next = {L[14:0], L[15] ^ L[13] ^ L[12] ^ L[10]}

Cells k = 0 to 3 of a frame carry F = 1, the rest F = 0. Every cell carries
P = f mod 2.

The block emits each source's cells in the order (f, k), with these losses
and no others:

* A cell whose header check fails.
* A cell whose CRC-32 fails, or that finds its plane's buffer full. Its place
  is kept as a hole, and the hole is skipped without delay.
* A cell that arrives while its source's backlog is more than 59 frames into
  a queue that is not anchored (below), or behind more than 32,767 holes after
  the last cell of its queue. It is kept as a hole in the same way, and
  counted as a cell that found its plane full.
* A cell of a disabled source, or of a source ID of ``NUM_SOURCES`` or more.
* Cells that a realignment discards (below).

The block numbers every cell and hole that arrives with its frame, modulo 64.
A plane delivers a source's cells in order, so an arrival on plane p is
numbered from the last arrival of the queue (s, p):

============================== ==================================================
Arrival on plane p             Frame number
============================== ==================================================
P other than the last          The frame after the last arrival's
arrival's
P the same, F = 1              Two frames after the last arrival's
P the same, F = 0              The last arrival's frame
============================== ==================================================

The last arrival goes stale when plane p loses its alignment and when the
source is enabled. The next arrival of the queue is then numbered from the
source's arrival frame, the latest frame numbered on any plane, which the
other planes carry on while p is down: the same parity is that frame, a first
cell of the other parity the next frame, and a later cell of the other parity
the frame before (a cell of a plane that lags). The source's backlog is its
arrival frame less the frame it is expected in, counted exactly.

A queue is anchored while its cells and holes follow in one chain of
arrivals, numbered each from the one before, from an arrival that came while
the backlog was at most 59 frames. An arrival into a stale queue, or into a
queue that holds neither a cell nor a hole, starts a new chain, which is
anchored only if the backlog is at most 59 frames then. The block reaches
every item of an anchored queue within 61 frames of its number, so the number
of every waiting cell tells its frame apart from the expected one at any
backlog. For example, after a long stall of ``eg_ready`` a lone source's
queues hold their stored cells and then holes, and the cells that arrive
after the rise join those chains and are stored.

When the source's expected plane p holds cells, the head cell of the queue
(s, p) is compared with the expected position (f, k). Its frame number less
f, modulo 64, is 0 for frame f itself, 62 or 63 for the two frames before it,
and 1 to 61 for a later frame:

===================== ========================= ==================================
Head                  Expected                  Outcome
===================== ========================= ==================================
Frame f, F = k<4      (f, k)                    Emitted as (f, k)
Frame f, F = 1        k >= 4                    Head is a stale first cell: discarded
Frame f, F = 0        k < 4                     The first cell was lost: position skipped
A later frame         any k                     Position skipped
An earlier frame      any k                     Queue taken two frames on, or a stale
                                                cell after an empty skip: discarded
===================== ========================= ==================================

A queue that loses its plane's share of a whole frame and the next frame's
first cell without trace numbers its next arrival two frames early, and its
later arrivals follow from that one. No cell within the skew bound can reach
the head numbered before the expected frame, so the block takes such a head,
and every later number of its queue, two frames on: a head numbered f - 2 is
then compared as frame f and one numbered f - 1 as frame f + 1, by the table
above. The one exception follows a position of the source that was skipped
empty (by a time-out or at once), since the late cell of that position may
still arrive. Until the source's next discard, a head numbered one frame
before the expected frame, while the expected position k is below
``FRAME_CELLS``/2, is then discarded as a stale cell, and the next one is
taken two frames on. This holds however often the queue is taken two frames
on while it holds cells.

A late cell lags its position by less than half a frame, so it can only be
numbered one frame before the expected frame, and only while the source is
in the front half of that frame. A head numbered two frames before, or one
frame before while k is ``FRAME_CELLS``/2 or more, is therefore taken two
frames on even after an empty skip. Such a head is the cell of a plane that
was aligned again and leads the other planes across a frame end, which the
stale numbering above puts in the frame before. For example, with
``FRAME_CELLS`` 19, a source whose (1,16) was skipped at once while its plane
was down, and whose (1,17) and (1,18) have left, expects (2,0) while its
arrival frame is still 1. Its (2,4), the realigned plane's first cell, is
numbered frame 0 and taken as frame 2. Position (2,0) is skipped, (2,1)
leaves with the loss bit, and (2,4) leaves as k 4 after (2,2) and (2,3).
The rule tells a leading plane's cell from a late one by the expected
position, so it holds while the source's expected position is within half a
frame of its arrivals when the plane is aligned again. A source that lags
its arrivals further at that moment, because ``eg_ready`` was low or a
position waited for its time-out, can still discard such a cell as a late
one, and that plane's later cells of the frame then leave a rotation early.

A position is also skipped when the expected plane's queue of the source has
held neither a cell nor a hole for a time-out, while another plane's queue of
the same source holds a cell or a hole. The time-out is at least ``SKIP_CYCLES`` + 1
and at most 9 x ceil(``SKIP_CYCLES``/8) core cycles, which never exceeds
``SKIP_CYCLES`` + ``SKIP_CYCLES``/8 + 8 (257 to 288 for the default of 256);
the plan explains the counter behind it. The skip is then due, and it waits
for the arbiter's round robin like any other request, so the next cell can
leave up to one round of the sources later.
``SKIP_CYCLES`` must exceed the largest skew between the planes. While the
source's backlog is more than 30 frames, such a position is skipped at once,
since no plane lags that far. Such a position is skipped at once too while
its plane has been out of alignment for 14 cycles, since the cells
sent on the plane while it is down never come. The 14 cycles let a cell or
hole whose rows left the plane before the loss reach its queue first. That
skip needs another plane's queue of the source to hold a cell or a hole with
no operation of the source in flight on that plane. Once the plane is
aligned again its positions wait for the time-out as usual, so a cell that
crosses the pins after the realignment takes its position. The one
exception is a position that came up while the plane was still down and
was skipped at once, whose cell was sent after the marker row that aligns
the plane again. That cell crosses the pins after its source's next cell
on another plane, by up to the skew bound, and finds its position gone. It
then leaves a rotation late, and the plane's later cells of its frame with
it, or it is discarded as a stale cell. The block does not keep such a cell
in its place.

Without sequence numbers, a cell lost without a
hole in the middle of a frame cannot be seen until the frame's end: the
source's later cells of that frame on that plane may then leave one rotation
early, and the table above realigns the queue at the next frame. A cell that
arrives after its position was skipped by the time-out, in the same frame as
such a loss, can leave further out of order, but still within its frame.
A cell never leaves after a cell of a later frame of its source. Every skip
and discard is counted.

A queue (s, p) counts up to 1,048,575 holes, and ``eg_ready`` must not stay
low long enough for one queue to gather more. That takes about 5 ms with one
source sending at line rate, and 32 times as long when all 32 sources share
the line. A plane whose alignment is lost is numbered again from the other
planes, so its skew against them must stay below half a frame of the
source at that moment, and the numbering needs an arrival on at least one plane in
each frame of the source. A loss of all four planes at once can break that,
and the queues then realign only once the source is disabled and enabled
again.

Egress
------

A cell is transferred on each ``core_clk`` edge with ``eg_valid`` and
``eg_ready`` both high. Once ``eg_valid`` is high, it stays high and
``eg_data`` and ``eg_header`` stay unchanged until the transfer or a core
reset (see Resets). ``eg_ready`` may change in any cycle.

============ ===========================================================================
Bits         ``eg_header`` field
============ ===========================================================================
6:0          Source ID, or 127 for a status cell
8:7          Plane the cell arrived on (0 for a status cell)
9            First cell of its frame (k = 0)
10           Loss: a position of this source was skipped since its previous emitted cell
             of the same enable
22:11        k, the cell's position in its frame
31:23        Zero
============ ===========================================================================

``eg_data`` is the cell as received, header and CRC-32 included. A status
cell's header holds 127 in bits 6:0 and zero elsewhere.

Sources whose next position can be served are granted one a cycle in
round-robin order: after a grant to source s the search starts at source
s + 1, modulo ``NUM_SOURCES``, and after core reset at source 0. When many
sources have cells waiting on their expected planes (after a spell of
``eg_ready`` low, say), their cells therefore leave in rising source order,
each source once a round.

A plane holds 64 cells. A slot is taken when the cell's row 0 arrives and is
returned once the cell has been read into the egress queue (or has been
discarded, drained or dropped), not when it leaves on the egress. While
``eg_ready`` is low, a plane therefore stores 64 cells, and up to the five
cells after them are stored or become holes, depending on whether the
egress queue still holds cells of that plane.

Once ``eg_ready`` is high again, a lone source at line rate stores and
delivers every cell that arrives more than 1,700 cycles after the rise, when
the stall lasted at most 12,000 cycles. After a longer stall of L cycles the
same holds for every cell that arrives more than L / 8 + 200 cycles after the
rise. These bounds hold at every ``FRAME_CELLS``. The holes of a stall are
passed at up to one frame every two cycles, so with short frames the drain
grows with the stall (for example about 3,000 cycles after a stall of 24,000
cycles with ``FRAME_CELLS`` 16).

Configuration
-------------

A cell with source ID 127 on plane 0 whose CRC-32 holds is a configuration
cell. It carries one command in bytes 4 to 11, read as a little-endian 64-bit
word C, and is never emitted. Commands are applied in their order of arrival
on plane 0. A configuration cell on planes 1 to 3 is dropped and counted.

====== ======================= ===================================================
C[7:0] Command                 Fields and acceptance
====== ======================= ===================================================
0x01   Write ``FRAME_CELLS``   C[28:16], 16 to 4096. Only while every source is
                               disabled and no drain runs
0x02   Write ``SKIP_CYCLES``   C[31:16], 1 to 65535. Same condition
0x03   Write seed              C[15:8] source, C[31:16] seed, non-zero. Only while
                               that source is disabled and not draining
0x04   Enable                  C[15:8] source
0x05   Disable                 C[15:8] source
0x06   Request status          C[23:16] tag, echoed in the status cell
====== ======================= ===================================================

C[15:8] is ignored by 0x01, 0x02 and 0x06. A command that is refused, an
unknown command or a source number of ``NUM_SOURCES`` or more changes nothing
and is counted as refused. So is a status request while an earlier one has
not yet taken its egress entry (its status cell may still wait in the egress
queue). Enable of an enabled source and disable of a disabled one change
nothing and are not counted.

After core reset every source is disabled, ``FRAME_CELLS`` is 256,
``SKIP_CYCLES`` is 256 and each source's seed is s + 1.

Disable clears the source's enable at once, so later cells of the source are
dropped. A drain then removes the source's queued cells and holes on all four
planes and returns their slots. Enable of a source that is draining takes
effect when the drain ends, and a disable cancels an enable that waits so.
An enabled source restarts at frame 0 with its seed.

The block cannot tell an old cell from a new one of the same source, so the
controller must keep to this order: disable a source only once it has stopped
sending, and enable it again only once its last cell has left the fabric.
The source then starts at frame 0. A cell of the earlier enable that arrives
after the new enable is taken as a cell of the new frame 0.

An enable takes effect at most N = 4 core cycles after its cell's row 3
reaches the top (the cycle after it is on plane 0's row interface); cells of
the source that complete before then can be dropped and counted in word 10,
so a source starts sending only after that. N holds while no enable waits for
a drain, the only case in which two restarts meet: restarts go lowest source
first, and each one served first adds 2 cycles and each command applied
meanwhile 1 (:doc:`top`, Enable to traffic).

Status cell
~~~~~~~~~~~

A status request emits one cell with ``eg_header`` source 127, ahead of any
traffic cell granted later. Its 32 words (word w in bytes 4w to 4w+3) are:

====== ===================================================================
Word   Content
====== ===================================================================
0      Bits 6:0 = 127, bits 15:8 = the request's tag, bits 19:16 = plane 0
       to 3 buffer-full flags (release 1.4), other bits zero
1, 2   Enabled sources 31:0 and 63:32 (sources of ``NUM_SOURCES`` or more read 0)
3, 4   Draining sources 31:0 and 63:32
5      ``FRAME_CELLS`` in bits 12:0, ``SKIP_CYCLES`` in bits 31:16
6      Traffic cells emitted (status cells are not counted)
7      Holes skipped
8      Positions skipped by time-out or by the realignment table
9      Cells discarded by the realignment table or by a drain (holes that a
       drain removes are not counted)
10     Cells dropped: disabled or invalid source
11     Cells dropped: header CRC-8 failed
12     Cells dropped: CRC-32 failed
13     Cells dropped: plane buffer full; a cell that finds its plane full counts
       here, whatever its CRC-32, and so does a cell kept as a hole for its
       source's backlog or its queue's holes
14     Configuration cells refused or dropped
15     Plane p's ``stat_aligned`` in bit 5p+4 and ``stat_lane_up`` in 5p+3:5p
16-19  Plane 0 to 3 ``stat_block_drops``
20-23  Plane 0 to 3 alignment losses
24-27  Plane 0 to 3 free slots (64 when the plane holds no cell)
28-31  Plane 0 to 3 cells dropped because the plane buffer was full
====== ===================================================================

Counters are 32 bits, wrap, and clear at core reset. Words 28 to 31 count
exactly the drops of word 13, split by plane, so in every status cell they
sum to word 13 modulo 2^32. They read zero in release 1.1 and earlier.

Bit 16 + p of word 0 is plane p's buffer-full flag. In every status cell it
is 1 exactly when word 28 + p has counted a drop since the previous status
cell, or since core reset for the first cell after it. Software that polls
status cells can then see which planes dropped cells since its last poll
without keeping the counts. A drop counted by the edge that captures a status
cell shows in the next cell, in its flag and its count alike (:doc:`top`,
Status cell). The flags read zero in release 1.3 and earlier.

Resets
------

Every reset is asynchronous at its pin, and is released inside its domain by
a two-flop synchronizer.

================= ======== ============================================================
Reset             Minimum  Clears
================= ======== ============================================================
``rx_rst_n<n>``   25 ns    Lane n's receiver: block lock, descrambler and its elastic
                           buffer. The plane sees the lane go down, drops alignment and
                           waits for four AMs
``core_rst_n``    25 ns    Every core register at both levels: alignment, queues, free
                           lists, cells in flight, configuration and counters. Every
                           elastic buffer empties too, while the lanes keep block lock
================= ======== ============================================================

25 ns is 20 lane clock periods (24.8 ns), which covers every synchronizer that
a reset must pass, with margin. While a domain is in reset, nothing is
transferred into it. ``eg_valid`` is masked by the synchronized core reset, so
it falls asynchronously when ``core_rst_n`` is asserted. The chip must assert
``core_rst_n`` in step with ``core_clk`` at the packet processor's registers,
or hold the packet processor's receiving logic in reset with the block, or
synchronize ``eg_valid`` there. The first core cycle after ``core_rst_n`` is
released may see ``eg_ready`` high: ``eg_valid`` is low then, and the egress
takes no cell until a plane has aligned and delivered one.

After ``core_rst_n`` is released the top spends its first 64 core cycles
writing its tables (every seed to s + 1). A row that arrives in that time is
dropped and not counted. Because every source is disabled after core reset,
no traffic cell can be lost this way, only a configuration cell.
