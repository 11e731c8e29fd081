Abeokuta-RSEQ integration notes
===============================

The chip receives Abeokuta-RSEQ as one hard block, ``rseq_top``, of about
440 x 220 um. It contains the four plane partitions (``rseq_plane``, placed
as ``u_plane0`` to ``u_plane3``) and 25 memory macros. Signals are routed up
to M7, and M8 and M9 carry power only. The lane pins face the PHYs on the
north edge, the egress leaves the south edge towards the packet processor,
the core clock and reset enter at the south-west corner and the scan pins sit
on the west edge. The pin placement is given in :doc:`floorplan`, the ports
and their behaviour in :doc:`interface`, and the port timing budgets with
their derivation in :doc:`spec` (Port timing).

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 20 24 22 34

   * - Pin
     - Source
     - Frequency
     - Pin location
   * - ``core_clk``
     - Core PLL
     - 948.66 MHz
     - South-west corner
   * - ``rx_lclk0`` to ``rx_lclk15``
     - CDR of each lane in the PHY
     - 804.92 MHz +/-100 ppm
     - North edge, amid the lane's data pins, in the quarter of the edge
       above partition n / 4
   * - ``scan_clk``
     - Test clock of the chip
     - 100 MHz
     - West edge, used in shift only

The lane clocks are asynchronous to each other and to the core clock, and
the chip needs no phase relation between them. The core clock is balanced
inside the block from its pin, and the lane clocks from theirs. A lane clock
must keep running while its lane is down or in reset, for example from the
CDR's reference, because the lane's registers clear on their own clock.

Resets
------

``core_rst_n`` and ``rx_rst_n0`` to ``rx_rst_n15`` are active low and
asynchronous at the pins. Each may be asserted and released alone, at any
time and in any order, and the block synchronizes each release inside its
domain. A reset must be held low for at least the minimum given in
:doc:`interface` (Resets), with the clocks of the domains involved running.
No port accepts a transfer while the logic behind it is in reset, and
``eg_valid`` stays low from core reset until a plane has aligned and
delivered a cell. A lane reset alone makes its plane drop alignment and wait
for the next four AMs, while the other planes carry on.

Power
-----

The block has one supply rail (``VDD``) and one ground rail (``VSS``). The
partitions have M1 and M2 rails, M5 straps and power pins on M5. The top's
grid runs from its M9 and M8 straps down through M7 and M6 to M5, and feeds
the partitions at their M5 pins and the memories at their M4 pins.

We assume that the chip's bump array places each rail's bumps 50 um apart on
M9 over the whole block, at the positions given in :doc:`floorplan` (Power
grid), and these positions are given to sign-off as the power sources of the
top. The static IR drop limit of 3% per rail is
split as 1.0% for the partitions and 2.0% for the top, and the top's share
holds only with bumps at that pitch. If the chip's bump map differs in pitch,
offset or coverage, the top's drop must be run again with the chip's bump
positions. The memories are counted at 3.0 mW for each 64x256 macro and
0.6 mW for each smaller one.

Scan
----

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - Port
     - Dir
     - Use
   * - ``scan_clk``
     - in
     - Shift clock, 100 MHz
   * - ``scan_mode``
     - in
     - 1 selects ``scan_clk`` at the root mux of every clock domain
   * - ``scan_en``
     - in
     - 1 shifts the chains, and also enables the clock gates
   * - ``scan_in[95:0]``
     - in
     - Chain inputs
   * - ``scan_out[95:0]``
     - out
     - Chain outputs

The block has 96 chains. Chains 18p to 18p + 17 run through plane p, three
in each of its lane domains and six in its core domain, and chains 72 to 95
run through the top's core domain. A chain holds at most 500 flops and stays
within one clock domain, so the chains need no lockup latches. In shift mode
``scan_mode`` and ``scan_en`` are both 1, and ``scan_clk`` reaches each
domain through its root mux. The reset synchronizers are not on the chains.

Only shift is a timed mode. Capture runs all domains on ``scan_clk``, and
the paths between domains are not timed for it.

Hand-off views
--------------

``make handoff`` builds the views from the routed databases into
``build/handoff/``.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - View
     - Files
     - Notes
   * - GDS
     - ``rseq_top.gds``
     - The top with the four partitions merged in. The memory cells are
       empty (see Macros).
   * - LEF
     - ``rseq_top.lef``
     - Pins, obstructions on M1 to M7, and power pins on M9
   * - Liberty
     - ``rseq_top_slow.lib``, ``rseq_top_typical.lib``,
       ``rseq_top_fast.lib``
     - SS 0.63 V 100 C, TT 0.70 V 25 C and FF 0.77 V 0 C
   * - Netlist
     - ``rseq_top.v``, ``rseq_plane.v``
     - Final netlists with the scan chains stitched
   * - SPEF
     - ``rseq_top_slow.spef``, ``rseq_top_fast.spef``,
       ``rseq_plane_slow.spef``, ``rseq_plane_fast.spef``
     - The partition's files apply to each of its four instances
   * - SDC
     - ``rseq_top.func.sdc``, ``rseq_top.shift.sdc``
     - One file for each mode

Macros
------

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - Macro
     - Count
     - Use
   * - ``rseq_plane``
     - 4
     - The plane partition, hardened once and placed four times inside the
       block
   * - ``fakeram7_64x256``
     - 16
     - Cell buffer, one per slice and plane
   * - ``fakeram7_64x21``
     - 4
     - Link words and header fields, one per plane
   * - ``fakeregfile_64x64``
     - 4
     - Queue table, one per plane
   * - ``fakeram7_64x28``
     - 1
     - Seed table

The memories are the kit's abstract macros. They come as a LEF and a
typical-only Liberty view (0.70 V, 25 C) without any layout, and the block's
timing through them is an estimate. The chip must replace them with real
memories of the same footprint, pins and timing, and time the block again
with their views.

Not signed off yet
------------------

The partition passes the whole sign-off. The top's whole run passes every
check but one:

* The top's static IR drop: 2.35% on VDD and 3.21% on VSS against the top's
  share of 2.0%, at six and five of the control island's memories. Every
  standard cell is within 1.71% and 1.83%. Sign-off counts each memory at the
  clock energy of the kit's view plus the specification's power figure, so
  the 25 memories draw 131.6 mW there against the specification's 53.4 mW.
  With the chip's real memories, the drop must be run again with their
  power.
* Timing through the memories rests on the kit's typical-only views.
* Scan capture is not timed.
