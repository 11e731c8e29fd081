ECO 1 on release 1.1's top: each plane's buffer-full drops, release 1.2
=======================================================================

The status cell counted the cells dropped because their plane's buffer was
full only as a block total (word 13), and words 28 to 31 read zero, so a
controller could not tell which plane backs up. ECO 1 counts those drops by
plane in words 28 to 31 (``eco/eco1/README.rst``). It is done as a functional
ECO on release 1.1's routed top, so release 1.1's RTL, bench and flow scripts
stay as they were and make still rebuilds its database. The bench side is
recorded in ``eco1_bench``.

Unless another run is named, the figures below come from the stages of
``make signoff`` on release 1.1's build and from one sign-off run of
``signoff/rseq_top_eco1.toml`` with ``--record`` on that build, at commit
d0bbaa8 (four threads). The release run ``signoff_release_4`` at fc243d1
rebuilt the same layouts from an empty build folder, byte for byte, and gave
the same figures.

The patch
---------

The patched synthesis has 42,266 cells against 41,540, 132 of the new cells
being the four held drop flags and the four 32-bit counts. Its netlist and
release 1.1's final netlist were simulated on 16,384 random values at every
register output, port and macro pin (``eco/netlist_patch.py``). 772 pins
differ:

===== ==============================================================
Pins  Where
===== ==============================================================
512   D of the egress ring entries, slice 3, bits 128 to 255
128   D of the egress output register, slice 3, bits 128 to 255
132   D of the new registers
===== ==============================================================

These are exactly the inputs that the change reaches: words 28 to 31 are bits
896 to 1,023 of the status cell, which the egress takes into slice 3 of each
ring entry and of its output register. The cones of these pins were copied
back to 743 nets that release 1.1 already carried (906 gates), and 424 gates
that only the replaced logic read were swept. The final netlist is equal to
the patched RTL: the equivalence check proves it with ``scan_en`` and
``scan_mode`` held at 0 (its verdict is in
``tools/logs/rseq_top_eco1_equivalence.txt``), and sign-off's ``equiv`` and
``rtl`` checks pass.

Placement and clock
-------------------

Every ungated core leaf of the clock tree lies west of the slice 3 egress
column, so the counts cannot sit beside the egress that reads them. Four
placements were tried before the kept one, each judged at global route:

1. Gates and registers at their neighbours' mean place, which put the counts
   in the slice 3 egress column. The nearest ungated leaves were some 90 um
   away, and the new registers' clock came 22 ps after the latest register
   (skew 87 ps against the aim of 70).
2. Registers beside ungated leaves that arrive at least 20 ps ahead of the
   latest register, the nearest to their spring places. These lie beside the
   slice 2 memories, and the 128 words crowded into the gap between the
   stacked memories on their way east (79 to 99 edges over the adjusted
   capacity).
3. As 2 with two registers a leaf, which spread the counts over 230 um: one
   edge left over, and the carry chains far apart.
4. Registers in the control logic north of the memory columns, where the
   words run east over the memories' top edge. One edge was left at the
   counts' own cells, which moving the new cells in four rounds did not clear.

In the first trials a net that release 1.1 drives from several buffers took
the first of them, which for the egress's select was a buffer in the slice 2
column, 90 um from the new gates, and their wires crossed the memories
between. Each load now takes the nearest of its net's drivers.

The kept placement takes leaves in that northern region that arrive 10 ps or
more ahead of the latest register, in rows under 60% full, ten registers a
leaf, the bits of a count in order, so a count shares few leaves. Its global
route had no overflow. The patch's own repair (every old cell kept) then
brought the counts' carry chains from -510 ps to -5 ps on placement
parasitics, and the flow's ECO stage found four hold misses of -0.4 ps on the
extracted routes and cleared them in one round (78 cells, 0 router
violations). The registers went on 14 leaves (13 with ten, one with two).

=================== ============= ============= =============================
Chain               Flops before  Added         Growth
=================== ============= ============= =============================
78, 79, 80, 82, 91  408           20 each       4.9%
81                  408           18            4.4%
90, 92              408           6 each        1.5%
84                  408           2             0.5%
=================== ============= ============= =============================

No chain grows by more than 5%. The shift simulation of all 104 chains
passes with the new registers on them (32,256 scan flops traced, against
32,124).

Frozen check
------------

Sign-off's ``frozen`` check compares the ECO's final layout with release
1.1's final DEF, keeping ports, pins, pin order, outline, placement and the
clock tree:

============== ======= ==============================================
Figure         Count   Which
============== ======= ==============================================
cells added    1,930   1,038 of the patch (132 registers), 827 of its
                       repair, the rest from the flow's ECO stage
cells removed  424     the swept gates, each listed under ``except``
cells resized  0
cells moved    0
nets rerouted  4,424
============== ======= ==============================================

The 424 removed cells and the clock tree's 132 new sinks are the changes that
``except`` allows, and the table is written by ``eco/frozen_table.py`` and
held to its committed copy by sign-off's ``rebuilt`` check.

Before and after
----------------

Release 1.1 is the release run ``signoff_release_3`` (a840551). Release 1.2
is the ECO's sign-off run with ``--record`` and ``make checks-eco1`` on the
same build (d0bbaa8).

===================================== ================ ================ ==============
Figure                                Release 1.1      Release 1.2      Limit or aim
===================================== ================ ================ ==============
Sign-off                              PASS (30)        PASS (31)        PASS
Setup slack, sign-off (SS)            +75.5 ps         +25.9 ps         0
Hold slack, sign-off (FF)             +12.5 ps         +12.5 ps         0
Flat setup, func, registers (SS)      +77.1 ps         +10.4 ps         0
Flat hold, func / shift (FF)          +8.7 / +8.7 ps   +8.7 / +8.7 ps   0
CORE_CLK skew, top / all levels (SS)  62.2 / 62.9 ps   62.0 / 62.9 ps   aim 70 / 90
CORE_CLK insertion (SS)               542.0 ps         542.3 ps         600
Sign-off clock skew / latency         36.3 / 525.8 ps  35.0 / 526.4 ps
Power, workload                       154.19 mW        154.59 mW
IR drop, VDD / VSS                    1.96% / 1.91%    1.97% / 1.91%    2.5%, aim 2.2%
Placed cells, top                     62,024           63,530
Cell area, top                        9,370.7 um2      9,544.8 um2
Synthesized cells (sign-off's count)  41,511           42,237           1.5 x 43,000
Registers                             13,050           13,182
Wire length                           1,212,292 um     1,273,757 um
Scan flops traced, 104 chains         32,124           32,256
Longest chain of the top's own        408              428              500
Mutants caught, all / control         28 of 30 /       28 of 30 /       26 / 14
                                      20 of 20         20 of 20
Coverage, lines / branches            99.2% / 97.5%    99.2% / 97.6%    90%
===================================== ================ ================ ==============

The layout picture of the changed region (``doc/images/rseq_top_eco1_region.png``,
``make eco1-picture``) shows the ECO's cells in red and the removed gates in
blue on release 1.1's placement. The counts lie in the control logic north of
the memory columns, and the replaced egress logic in the slice 3 column at
the east.

.. image:: ../doc/images/rseq_top_eco1_region.png
   :width: 900

What was not done or is weak
----------------------------

* The counts' carry chains are now the top's tightest setup paths: release
  1.1's setup slack of +75.5 ps falls to the figure above, still with the
  flow's margins in hand.
* Sign-off's mutant draws placed no mutant in the new logic. The bench's
  hand-made faults and its weaknesses are in ``eco1_bench``. Removing the
  reset of a held drop flag survives every run.
* The patch stage can leave an overflow of up to two edges against the
  capacity that the layer adjustments hold back alone to the detailed
  router. The kept run needed none.
