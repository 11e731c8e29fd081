Abeokuta-RSEQ integration notes
===============================

The chip receives Abeokuta-RSEQ as one hard block, ``rseq_top``, of
440.046 x 219.780 um. It contains the four plane partitions (``rseq_plane``,
placed as ``u_plane0`` to ``u_plane3``, west to east) and 25 memory macros.
Signals are routed on M1 to M7, and M8 and M9 carry power only, so the chip
routes nothing over the block. The lane pins face the PHYs on the north edge,
the egress leaves the south edge towards the packet processor, the core
clock and reset enter at the south-west corner and the scan pins sit on the
west edge. The ports and their behaviour are in :doc:`interface`, the
floorplan in :doc:`floorplan` and the derivation of the port budgets in
:doc:`spec` (Port timing).

Figures below name the run that made them, with its record in ``runs/``.
Release 1.5's layout is the top of ``release15_layout_1`` over the partition
of release 1.3, which is byte for byte the one of ``signoff_release_5``.
Figures from earlier layouts name their run.

Releases
--------

Release 1.6 is in progress and not signed off. Its layout closes, and no
sign-off run of its current RTL has been made (see the README). Its pins, clocks, resets and port budgets are
those of release 1.5. For the chip these points change against release 1.5:

* A queue stores a cell behind up to 32,767 holes (255 in release 1.5), and
  at any backlog when the queue is anchored, so word 13 and words 28 to 31
  count a kept hole only when the source's backlog passed 59 frames at an
  arrival into a stale or empty queue, or more holes than that stood behind
  the queue's last cell.
* A queue that lost its plane's share of a whole frame and the next first
  cell without trace realigns when its head reaches the arbiter, also while
  ``eg_ready`` is low and however often it happens, so no cell leaves after
  a cell of a later frame of its source (:doc:`interface`, Ordering rule).
* After a lane reset the sources skip their positions on the plane that
  lost its alignment at once after it has been down for 14 cycles, instead
  of at the skip time-out, so the other planes no longer fill.
  Once the plane is aligned again its positions wait for the time-out, so a
  cell that crosses the pins after the realignment, or a cell or hole that
  was on its way at the loss, takes its position (:doc:`interface`,
  Ordering rule). A position that came up while the plane was still down is
  the exception: its cell, sent after the realigning marker row, loses its
  place.
* A realigned plane that leads its source's other planes across a frame end
  keeps its cells while the source's expected position is within half a
  frame of its arrivals at the realignment.
* A lone source at line rate is meant to store and deliver every cell that
  arrives more than 1,700 cycles after ``eg_ready`` rises from a stall of up
  to 12,000 cycles, and L / 8 + 200 cycles after a longer stall of L cycles
  (:doc:`interface`, Egress). The tests meet it at ``FRAME_CELLS`` 20 to 40,
  256 and 1,024 and miss it at 16, 18 and 64, where up to 168 such cells
  are lost (see the README).
* In shift mode the scan clock reaches the partitions through the core
  clock tree, and their ``scan_clk`` pins stay low in the functional mode.

The chip should take release 1.5, a new layout of the top over release
1.3's partition. Its function is release 1.4's with three faults of the
resequencer mended (:doc:`interface`, Ordering rule): every cell and hole
is numbered with its frame as it arrives, so a queue that lost cells without
trace realigns at the next frame; holes are passed in runs beside the cells'
grants, so a stall of ``eg_ready`` no longer turns into a lasting loss; and
a queue counts up to 1,048,575 holes. The pins, pin order, outline, power
pins, clocks, resets and port budgets are those of release 1.4, and the
partitions stand 11.610 um apart instead of 12.042 um. ``make handoff``
writes both levels' views under ``build/handoff/``. For the chip these
points change:

* Word 13 and words 28 to 31 also count a cell kept as a hole because its
  source's backlog passed 59 frames or its queue held more than 255 holes
  behind its last cell (:doc:`interface`, Ordering rule).
* ``eg_ready`` must not stay low long enough for one queue to gather
  1,048,575 holes, about 5 ms with one source sending at line rate.
* A plane that lost its alignment is numbered again from the other planes,
  so its skew against them must stay below half a frame of the source then.
  A loss of all four planes at once can leave a source's frames misnumbered
  until it is disabled and enabled again.
* Words 7 and 8 can grow by up to 60 in one cycle, a run of holes or of
  positions of a plane that lost the rest of a frame.

For the chip these figures change (release 1.4 from ``signoff_release_7``
and ``signoff_release_6``, release 1.5 from the record run
``signoff_record_7`` and the own checks of ``release15_layout_1``):

=================================== ================ ================
Figure                              Release 1.4      Release 1.5
=================================== ================ ================
Top setup slack, sign-off (SS)      +49.0 ps         +30.6 ps
Top hold slack, sign-off (worst)    +3.8 ps (FF)     +4.8 ps (shift,
                                                     SS; +4.8 FF)
CORE_CLK skew, top / all levels     62.4 / 62.4 ps   62.7 / 62.7 ps
CORE_CLK insertion (SS)             557.0 ps         565.7 ps
Power, workload                     153.00 mW        162.45 mW
IR drop, top (VDD)                  1.95%            2.00%
Placed cells, top (router)          57,843           85,756
Cell area, top (sign-off)           8,857.0 um2      12,774.0 um2
Hold cells, top                     3,242            5,152
Flat hold, shift, registers (FF)    +1.0 ps          -4.9 ps, a miss
=================================== ================ ================

The partition's layout, views and figures are release 1.3's.

Release 1.4 is release 1.3's layout with ECO 2, a change in the metal
layers of the top alone: bits 19:16 of status word 0 give each plane's
buffer-full flag (:doc:`interface`, Status cell). ``make handoff`` at
f231cd6 writes its top's views under ``build/handoff/rseq_top_eco2/``.

====== ===================================================================
Word   Content from release 1.4 on
====== ===================================================================
0      Bits 6:0 = 127, bits 15:8 = the request's tag, bit 16 + p = plane
       p's buffer-full flag, 1 exactly when word 28 + p has moved since the
       previous status cell or since core reset, other bits zero
====== ===================================================================

In release 1.3 and earlier bits 19:16 of word 0 read zero. ECO 2 uses 48
of the top's 714 spare cells, in 20 groups, and changes no cell, so a chip
that has taken release 1.3's base masks can take release 1.4 with new metal
masks alone. Its sign-off figures against release 1.3's (``rseq_top-eco2``
in the release run ``signoff_release_7``):

=================================== ================ ================
Figure                              Release 1.3      Release 1.4
=================================== ================ ================
Top setup slack, sign-off (SS)      +49.0 ps         +49.0 ps
Top hold slack, sign-off (FF)       +4.1 ps          +3.8 ps
Power, workload                     152.99 mW        153.00 mW
Wire length, top                    1,203,535 um     1,205,851 um
Cells added, removed, moved,        -                0, 0, 0, 0
resized
=================================== ================ ================

Release 1.3 is a new database of both levels, built from the RTL. Its function is
release 1.2's: ECO 1 gave the status cell each plane's count of cells
dropped because its buffer was full, and release 1.3 carries that change in
the RTL, laid out with the rest of the logic.

====== ===================================================================
Word   Content from release 1.2 on
====== ===================================================================
28     Plane 0 cells dropped because its buffer was full
29     Plane 1, as word 28
30     Plane 2, as word 28
31     Plane 3, as word 28
====== ===================================================================

The counts are 32 bits, wrap, clear at core reset and sum to word 13 modulo
2^32 in every status cell (:doc:`interface`, Status cell). In release 1.1 and
earlier these words read zero. Pins, pin order, outline, power pins, clocks,
resets and port budgets are those of release 1.2. Both levels carry spare
cells from release 1.3 on (see Spare cells). For the chip, these figures
change (``signoff_release_4``, ``signoff_release_5``, and ``signoff_release_6``
for the clock rows):

=================================== ================ ================
Figure                              Release 1.2      Release 1.3
=================================== ================ ================
Top setup slack, sign-off (SS)      +25.9 ps         +49.0 ps
Top hold slack, sign-off (FF)       +12.5 ps         +4.1 ps
Partition hold slack, sign-off (FF) +8.6 ps          +0.4 ps
CORE_CLK skew, top / all levels     62.0 / 62.9 ps   62.4 / 62.4 ps
CORE_CLK insertion (SS)             542.3 ps         556.8 ps
Power, workload                     154.59 mW        152.99 mW
Placed cells, top                   63,530           58,347
Hold cells, top                     9,419            3,242
=================================== ================ ================

The other figures below name the run that made them, most of them on
release 1.1's layout, and were not measured again for release 1.3 unless
this section gives them.

Pins
----

Every signal pin is a 0.024 x 0.084 um shape on its layer's track, flush
with the die edge. Coordinates are pin centres in um from the block's lower-left corner.
The east edge has no pins.

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 8 46

   * - Pins
     - Count
     - Edge
     - Layer
     - Place
   * - ``rx_data<n>[65:0]``
     - 1,056
     - North
     - M5
     - x = 32.2 to 405.4, each lane's 66 pins within 6.5 um, straight above its partition pins
   * - ``rx_lclk<n>``, ``rx_rst_n<n>``
     - 32
     - North
     - M5
     - Amid lane n's data pins, 0.1 um apart
   * - ``eg_data[256k+255:256k]``
     - 1,024
     - South
     - M5
     - Under slice column k, bit 256k in the west, 0.336 um apart (table below)
   * - ``eg_header[31:0]``, ``eg_valid``, ``eg_ready``
     - 34
     - South
     - M5
     - x = 214.5 to 225.6, under the control island
   * - ``core_clk``, ``core_rst_n``
     - 2
     - South
     - M5
     - x = 1.50 and 2.51
   * - ``scan_clk``, ``scan_mode``, ``scan_en``
     - 3
     - West
     - M4
     - y = 2.99, 4.00 and 5.00
   * - ``scan_in[c]``, ``scan_out[c]``
     - 208
     - West
     - M4
     - y = 112.0 (chain 103) to 211.4 (chain 0), each chain's pair together, 0.48 um apart
   * - ``VDD``, ``VSS``
     - 87
     - Top
     - M9
     - Straps over the whole height (see Power)

Lane n is lane n mod 4 of plane n / 4. Its pins stand over the quarter of
its partition's north edge that the lane owns:

===== ================ ===== ================ ===== ================ ===== ================
Lane  Data pins x (um) Lane  Data pins x (um) Lane  Data pins x (um) Lane  Data pins x (um)
===== ================ ===== ================ ===== ================ ===== ================
0     32.2 to 38.7     4     132.9 to 139.3   8     233.5 to 240.0   12    334.2 to 340.6
1     52.5 to 58.9     5     153.1 to 159.6   9     253.8 to 260.2   13    354.4 to 360.9
2     78.1 to 84.5     6     178.8 to 185.2   10    279.4 to 285.9   14    380.1 to 386.5
3     97.0 to 103.5    7     197.7 to 204.1   11    298.3 to 304.8   15    399.0 to 405.4
===== ================ ===== ================ ===== ================ ===== ================

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Egress slice
     - Bits
     - Pins x (um)
   * - 0
     - ``eg_data[255:0]``
     - 2.9 to 88.6
   * - 1
     - ``eg_data[511:256]``
     - 94.4 to 180.1
   * - 2
     - ``eg_data[767:512]``
     - 259.9 to 345.6
   * - 3
     - ``eg_data[1023:768]``
     - 351.4 to 437.1

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 22 20 22 20

   * - Pin
     - Source
     - Frequency
     - Insertion, slow / fast (ps)
     - Skew, slow / fast (ps)
   * - ``core_clk``
     - Core PLL
     - 948.66 MHz
     - 542.0 / 344.2
     - 62.9 / 38.6
   * - ``rx_lclk<n>``
     - CDR of lane n in the PHY
     - 804.92 MHz +/-100 ppm
     - 231.5 / 133.8
     - 45.8 / 32.2
   * - ``scan_clk``
     - Test clock
     - 100 MHz
     - Not measured
     - Not measured

Insertion is the latest arrival at any flop or memory clock pin inside the
block, across both levels, with the 5% derate, and skew is the spread of
those arrivals (``signoff_release_3``). The lane row gives the worst
of the 16 lane clocks. The limits are 600 ps and 100 ps for the core clock,
350 ps and 80 ps for each lane clock.

The chip's core clock tree must treat the ``core_clk`` pin as a sink whose
registers take the clock 494.5 ps after the pin at the slow corner, 380.9 ps
at the typical and 316.6 ps at the fast one. That is the mean arrival at the
1,114 port registers, against which the egress budgets below are written,
and those registers lie within 15.3 ps of it (``signoff_closure_1``). The packet processor's registers that
exchange ``eg_valid``, ``eg_data``, ``eg_header`` and ``eg_ready`` with the
block must be clocked at that arrival. A tester clock on ``scan_clk`` sees the
same arrival within 2 ps at the port registers in shift mode.

The lane clocks need no such match. Lane data is timed against the lane
clock at the pin, the PHY is adjacent, and the block absorbs its own lane
insertion. The lane clocks are asynchronous to each other and to the core
clock. A lane clock must keep running while its lane is down or in reset
(for example from the CDR's reference), because the lane's registers clear
on their own clock.

Port budgets
------------

The budgets are those of ``sdc/rseq_top.func.sdc`` and
``sdc/rseq_top.shift.sdc``, which the hand-off SDC files give with every
reference resolved. Every input is driven by a BUFx4 and every output drives
5 fF. The clock uncertainty is 32 ps of setup on the core and scan clocks,
37 ps on the lane clocks and 8 ps of hold on all of them.

.. list-table::
   :header-rows: 1
   :widths: 34 8 14 16 14 14

   * - Ports
     - Mode
     - Clock
     - Reference
     - Max (ps)
     - Min (ps)
   * - ``rx_data<n>`` in
     - func
     - RX_LCLKn
     - Pin
     - 500
     - 60
   * - ``eg_ready`` in
     - func
     - CORE_CLK
     - Port registers
     - 520
     - 0
   * - ``eg_valid``, ``eg_data``, ``eg_header`` out
     - func
     - CORE_CLK
     - Port registers
     - 470
     - 0
   * - ``scan_in``, ``scan_out``
     - func
     - The chain's domain
     - Port registers
     - 100
     - 0
   * - ``scan_in``, ``scan_out``, and the functional ports, held or ignored
     - shift
     - SCAN_CLK
     - Port registers
     - 4,000
     - 0
   * - ``core_rst_n``, ``rx_rst_n<n>`` in
     - both
     - None
     - Pin
     - 1,000 to every synchronizer
     - No hold check

"Port registers" means the mean clock arrival at the port's registers (see
Clocks). A lane's data must be valid 500 ps after ``rx_lclk<n>`` rises at the
pin and held 60 ps after the next rise. The egress outputs are valid 470 ps
before the next core edge at the port registers, and ``eg_ready`` must
arrive 520 ps into the cycle. The fall of ``eg_valid`` at a core reset is
outside that budget: it follows ``core_rst_n`` within the reset bound alone,
at any point of the cycle, so the chip takes one of the choices under Resets.
In functional mode the tester holds the scan inputs and ignores the scan
outputs, and each chain gets a nominal 100 ps of the clock of its own domain.
In shift mode the lane clock pins are held low.

Hold at the ports
~~~~~~~~~~~~~~~~~

The table gives the worst hold slack of each port group in the hand-off
views (netlist, SPEF and SDC, read back in OpenSTA, run ``handoff_1``). It
is the margin that the chip has beyond the minimum delays above. For
example, lane data still meets hold at the fast corner if the PHY holds it
60 - 33.9 = 26.1 ps after the edge, and the egress outputs change no earlier
than 39.9 ps after the port registers' clock at the fast corner.

================================= ===== =========== ===========
Ports                             Mode  Slow (ps)   Fast (ps)
================================= ===== =========== ===========
``rx_data<n>``                    func  38.2        33.9
``eg_ready``                      func  61.7        20.2
``eg_valid``, ``eg_data``,        func  82.5        39.9
``eg_header``
``scan_in``                       func  40.7        12.0
``scan_out``                      func  120.4       60.4
``scan_in``                       shift 38.8        13.2
``scan_out``                      shift 146.1       73.7
================================= ===== =========== ===========

The table comes from the layout of ``rseq_top_route_10``. On the closure
layout sign-off gives 82.6 and 39.1 ps of hold at the egress outputs (slow
and fast) (``signoff_closure_1``). On the release layout the worst hold of
any path is 8.6 ps in the partition and 12.5 ps at the top, both on scan
hops at the fast corner (``signoff_release_3``). The lane inputs are not timed in
shift mode at this level, since the partitions' timing views know the
functional mode alone. Flat timing across both levels covers them (+8.7 ps of
hold at the fast corner over the paths between registers of the shift mode,
``signoff_closure_1``).

Resets
------

Every reset is active low and asynchronous at its pin, and each domain
releases it through a two-flop synchronizer of its own. A reset may be
asserted and released alone, at any time and in any order, with the clocks
of the domains involved running.

================= ============ ======== ============================================
Reset             Pin          Minimum  What a reset of this domain alone does
================= ============ ======== ============================================
``rx_rst_n<n>``   North, amid  25 ns    Clears lane n's receiver (block lock,
                  lane n                descrambler) and its elastic buffer. The
                                        plane sees the lane go down, drops alignment
                                        and waits for four AMs. The other planes
                                        carry on
``core_rst_n``    South-west   25 ns    Clears every core register at both levels
                  corner                (alignment, queues, free lists, cells in
                                        flight, configuration and counters) and
                                        empties every elastic buffer, while the lanes
                                        keep block lock
================= ============ ======== ============================================

25 ns is 20 lane clock periods, which covers every synchronizer and pointer
crossing that a reset must clear (:doc:`spec`, Levels, clocks, modes and
resets). While a domain is in reset, no port accepts a transfer into it.
``eg_valid`` is the output register's valid masked by the synchronized core
reset, so it falls asynchronously when ``core_rst_n`` is asserted, at any point
of the core cycle. The chip must therefore assert ``core_rst_n`` in step with
``core_clk`` at the packet processor's registers, or hold the packet
processor's receiving logic in reset with the block, or synchronize
``eg_valid`` there.
``eg_valid`` stays low from core reset until a plane has aligned and
delivered a cell, and every source is disabled after core reset until
configured (:doc:`interface`, Resets). The reset pins are timed only by a
bound of 1,000 ps from the pin to every synchronizer, so the top's and the
partitions' core synchronizers see a release in the same or the next core
cycle.

Scan and test mode
------------------

============== === ==========================================================
Port           Dir Use
============== === ==========================================================
``scan_clk``   in  Shift clock, 100 MHz
``scan_mode``  in  1 selects ``scan_clk`` at the root mux of every clock domain
``scan_en``    in  1 shifts the chains, and also enables every clock gate
``scan_in``    in  Chain inputs, ``[103:0]``
``scan_out``   out Chain outputs, ``[103:0]``
============== === ==========================================================

======================== ======= ============================
Chains                   Count   Domain
======================== ======= ============================
18p + 3l to 18p + 3l + 2 48      Lane l of plane p
18p + 12 to 18p + 17     24      Core, in plane p
72 to 103                32      Core, in the top
======================== ======= ============================

A chain holds at most 500 flops and stays within one clock domain, so the
chains need no lockup latches, and the reset synchronizers are not on them.
After the clock tree each domain's chains are ordered by clock branch, the
latest branch first, so their order differs from placement's. In shift mode ``scan_mode`` and
``scan_en`` are both 1, ``scan_clk`` reaches every domain through its root
mux, and the lane clock pins are held low. All 104 chains of the top and the
18 of the partition shift in simulation of the routed netlists
(``signoff_closure_1``). Only shift is a timed mode. Capture runs all
domains on ``scan_clk``, and the paths between domains are not timed for it.

Power
-----

The block has one supply (``VDD``, 0.70 V nominal) and one ground
(``VSS``). Its power pins are the M9 straps, 1.6 um wide and 10 um apart over
the whole height of the block: 44 VDD straps centred at x = 5 + 10i and 43
VSS straps at x = 10 + 10i um. The grid below them runs through M8, M7 and
M6 to the partitions' M5 pins and the memories' M4 pins (:doc:`floorplan`,
Power grid).

The chip feeds the block from its bump array, with each rail's bumps 50 um
apart on M9. Sign-off takes these positions as the power sources of the top:

==== ======================== ===== ====================================
Rail Bump centres (um)        Count Rows
==== ======================== ===== ====================================
VDD  (25 + 50i, 25 + 50j)     36    i = 0 to 8, j = 0 to 3
VSS  (50 + 50i, 30 + 50j)     32    i = 0 to 7, j = 0 to 3
==== ======================== ===== ====================================

Each bump sits where an M9 strap and an M8 strap of its own rail cross, so
its current leaves through the via array under it. A bump between two M8
straps tripled the mean VSS drop (``rseq_top_route_8``). If the chip's bump
map differs in pitch, offset or coverage, the top's drop must be run again
with the chip's bump positions.

The specification allows 3% of static IR drop per rail, and the drops of the
two levels add, so we share it as 0.5% for the partition and 2.5% for the
top.

========== ================== ============== ==========================
Level      Share              Measured       Run
========== ================== ============== ==========================
Partition  0.5%               0.21% VDD,     ``signoff_closure_1``
                              0.25% VSS
Top        2.5%               1.96% VDD,     ``signoff_closure_1``
                              1.91% VSS
========== ================== ============== ==========================

The top's worst drop lies at the seed table on both rails (13.7 mV and
13.4 mV). Sign-off counts each memory at its view's clock energy (2.55 mW a
clock pin) plus 0.45 mW for a 64x256 macro, which gives the specification's
3.0 mW for those and more than its 0.6 mW for the smaller ones, 85.4 mW for
the 25 memories and 154.2 mW for the block with its partitions. With the
chip's real memories the drop must be run again with their power.

Macros
------

===================== ===== =========================================================
Macro                 Count Use
===================== ===== =========================================================
``rseq_plane``        4     The plane partition, hardened once and placed four times
``fakeram7_64x256``   16    Cell buffer, one per slice and plane
``fakeram7_64x28``    4     Link words and header fields, one per plane
``fakeregfile_64x64`` 4     Queue table, one per plane
``fakeram7_64x28``    1     Seed table
===================== ===== =========================================================

The memories are the kit's abstract macros. They come as a LEF and a
typical-only Liberty view (0.70 V, 25 C) without any layout, so the block's
GDS leaves them empty and its timing through them is an estimate. The
constraints derate them by 10% where other cells get 5%. The chip must replace them with
real memories of the same footprint, pins and timing, and time the block
again with their views.

Spare cells
-----------

From release 1.3 both levels carry spare-cell groups for a fix in the metal
layers alone: 51 groups (714 cells) in the top on a 30 um grid, and 12
groups (168 cells) in each partition on a 20 um grid, so that every gate
has a group within about a grid pitch. Each group holds two SDFHx1 flops,
two each of NAND2x1, NOR2x1 and INVx1, one each of AOI22x1, OAI22x1, XOR2x1
and ICGx1, and two TIELOx1 ties. Every input is tied low, the flops' clock
pins included, and every output is open. The cells are named
``spare_gNNN_KIND_I`` (for example ``spare_g012_nand2_0``) and are fixed and
dont_touch. The chip's flow should keep them as they are: no repair,
resizing, removal or move. They are in the hand-off netlist and GDS, and the
spare flops are on no clock tree and no scan chain, so they appear as
unclocked registers with constant inputs. ``eco/README.rst`` (Metal-only
ECOs on the spare cells) gives the method of a fix that uses them.

Release 1.5's top is a new layout with its 51 groups placed again, and
every spare of both levels is unused. Release 1.4's ECO 2 had used 48 of
release 1.3's top spares.

Hand-off views
--------------

``make handoff`` builds the views of both levels from the final databases
into ``build/handoff/rseq_top/`` and ``build/handoff/rseq_plane/``, each with
a ``README.txt`` that names the commit. The make targets of the flow come
first, so it builds the layouts where they are missing. Run ``handoff_1``
lists the files and their sizes.

=========== ========================================= ==================================================
View        Files (``rseq_top``; the same for         How it is made
            ``rseq_plane``)
=========== ========================================= ==================================================
GDS         ``rseq_top.gds``                          The flow's GDS, with the partition's merged in and
                                                      the memories empty
LEF         ``rseq_top.lef``                          Abstract of the final database. Pins, power pins on
                                                      M1, M2, M6, M8 and M9, and the whole block
                                                      obstructed on M1 to M9
Liberty     ``rseq_top_slow.lib``,                    Timing model of the final database with its
            ``rseq_top_typical.lib``,                 parasitics, one corner a session, from the
            ``rseq_top_fast.lib``                     functional constraints without driving cells
Netlist     ``rseq_top.v``                            Final netlist, without fill and tap cells, which
                                                      no Liberty holds
SPEF        ``rseq_top_slow.spef``,                   One extraction, shared by the three corners (see
            ``rseq_top_typical.spef``,                below)
            ``rseq_top_fast.spef``
SDC         ``rseq_top.func.sdc``,                    The constraints of each mode as the timer holds
            ``rseq_top.shift.sdc``                    them on the final netlist (ps, fF)
=========== ========================================= ==================================================

SS is 0.63 V at 100 C, TT 0.70 V at 25 C and FF 0.77 V at 0 C. A Liberty file
is written with its corner alone, because with several corners loaded every
view gets the slow clock-to-output. The driving cells are left out, because
the timing model would count them into every arc.

The kit has one set of extraction rules, so each level is extracted once, in
the flow's final stage, and the three SPEF files of a level are links to that
one extraction. Each says so in a comment under its first line. The flow's
extraction, which is the router's own, reads 6.1% more total net capacitance
on the top and 11.7% more on the partition than sign-off's extraction of the
same layout (run ``handoff_1``). The hand-off SPEF and the Liberty models
follow the flow's.

The constraint files of the repository source a helper of the sign-off
installation, which measures the clock arrival at the port registers. The
hand-off SDC files carry the result instead, so every port budget names a
register clock pin near the mean arrival (for example
``u_core.g_plane[0].u_engine.q4_source[2]$_SDFF_PP0_/CLK`` at the top) as its
``-reference_pin``, and they read on the final netlist alone. The register is
chosen from the extracted arrival at all three corners, where sign-off
chooses one for each corner. The partition's files apply to each of its four
instances (``read_spef -path u_plane<p>`` for flat timing).

The ``rseq_top`` Liberty files rest on the typical-only memory views at every
corner and are estimates. Each says so in its first line, as does the
folder's ``README.txt``. The partition holds no memory, and its views are not
affected.

Read back in OpenSTA with the cells' Liberty, the memories' views and the
partition's hand-off Liberty, the top's hand-off netlist, SPEF and SDC give
+90.8 ps of setup at the slow corner and +7.9 ps of hold at the fast corner
in functional mode, against +89.2 and +7.2 ps at sign-off (run ``handoff_1``,
on an earlier layout). Every net with a load is annotated. Release 1.5's
hand-off views were written but not read back in this way.

Sign-off status
---------------

Release 1.5's two levels pass the whole sign-off in one ``make signoff``
from an empty build folder at commit bc20171 (``signoff_release_8``): the
partition with 28 checks and the top with 30, with the release 1.5 bench,
and the same figures as the record runs (``signoff_record_7``). The
project's own flat timing fails on shift-mode hold (below). ``make
handoff`` at bc20171 writes both levels' views under ``build/handoff/``.

Release 1.3 passes the whole sign-off at both levels, the partition with 28
checks and the top with 30, in one ``make signoff`` from an empty build
folder at commit cd4173d (``signoff_release_5``), with the spare cells in.
Before it, both levels of release 1.1 passed as release runs at commit
a840551 (``signoff_release_3``). Release 1.2's top
(``rseq_top-eco1``) passes it with 32 checks, beside release 1.1's top and
after the partition, in one such run at commit fc243d1
(``signoff_release_4``). The chip should take the following into account:

* Timing through the memories rests on the kit's typical-only views, so the
  top's Liberty files and every figure on paths through a memory are
  estimates.
* Sign-off's DRC deck runs on a random share of each level's windows (198
  of the top's 990 and 36 of the partition's 54). With four extra draws at
  each level it reached about 410 of the top's windows and about 52 of the
  partition's, and found nothing (``signoff_release_3``). The other windows
  were not checked.
* The memories have no layout, so the GDS holds them as empty cells and LVS
  and DRC do not see their insides.
* The SPEF files come from the flow's extraction, which reads 6 to 12% more
  capacitance than sign-off's (see Hand-off views).
* Scan capture is not timed.
* On release 1.5's layout the project's flat timing reads a hold miss of
  4.9 ps at the fast corner in shift mode on 50 register endpoints, the
  worst in ``u_plane0``'s lane buffers, where a lane-clock flop feeds a
  core-clock flop and the top's scan clock reaches the two through
  different partition pins. Sign-off times each level at its own pins and
  passes both. The 50 endpoints are the data pins of the lane buffers'
  back head registers, which shift does not capture (the scan enable
  selects the scan input), but a scan capture cycle drives both clocks from
  the scan clock in the same way, and capture is not timed. The chip's own
  flat timing of scan capture should look at these paths; at the slow
  corner every register hold path in shift mode passes, the worst by
  27.7 ps.
