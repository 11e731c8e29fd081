Top clock tree: the memories' lead bounded again on the extracted routes
=======================================================================

The top's own CORE_CLK skew on the closure layout (``rseq_top_route_16``,
design commit 09c15d0) was 70.4 ps at the slow corner, against an aim of 70
ps and a limit of 80 ps. The clock tree stage aims each memory's clock pin at
most 60 ps (``memory_skew_room``) ahead of the latest register, but judges it
on global-route estimates. The arrivals of every top sink on the closure
layout, read with the clock check's own flat setup, show one outlier::

    470.97  u_core.g_plane[1].u_engine.u_queue_table.u_macro/wclk
    479.16  u_core.g_plane[0].u_engine.u_queue_table.u_macro/rclk
    481.00  u_core.g_plane[0].u_engine.u_queue_table.u_macro/wclk
    ...
    541.36  u_core.u_egress.g_entry[3].g_slice[1].entry_register[66]$_DFF_P_/CLK

One queue table's write clock sets the skew alone, 8.2 ps ahead of the next
sink. A smaller room in the tree stage moves every memory and rebuilds the
tree (``skew_room_1``: 69.3 ps, 32 ps of setup lost). The ECO stage now
bounds the lead again on the extracted routes (``flow/common/eco.tcl``,
settings in ``flow/rseq_top/eco.tcl``): a memory clock pin more than 64 ps
ahead of the level's latest register takes a delay buffer in front of it.

The trial ran the ECO stage and the stages after it on a copy of the
layouts of 79bb283, whose figures equal the closure run's, in a build folder
of its own, four threads. The stage's own report (``eco/timing.rpt``) and
the project's clock and flat-timing checks (``make check-clocks
check-flat``) read the result.

========================================= =============== =============== ===============
Figure                                    before          delay only      delay and hold
                                                                          repair (kept)
========================================= =============== =============== ===============
memory pins past the room                 1 (70.4 ps)     0               0
CORE_CLK skew, top's own, slow / fast     70.4 / 41.5 ps  not read        62.2 / 38.6 ps
CORE_CLK skew, all levels, slow           71.0 ps         not read        62.9 ps
CORE_CLK setup, slow, ECO report          +77.1 ps        +77.1 ps        +77.1 ps
CORE_CLK hold, fast, ECO report           +9.7 ps         +0.6 ps         +13.3 ps
flat hold, func, CORE_CLK registers, fast +8.7 ps         not read        +10.2 ps
flat hold, shift, registers, fast         +8.7 ps         not read        +8.7 ps
cells added                                               1               490
========================================= =============== =============== ===============

The delay buffer alone took the pin's hold at the fast corner from +9.7 to
+0.6 ps, since a later capture clock costs its inputs hold one for one (the
memories lead their feeders to spare hold buffers). So a round that delays a
memory also runs hold repair to the level's 10 ps margin on the extracted
routes. That took 489 hold buffers, for the delayed memory's inputs and for
endpoints that the route stage had judged above the margin on its
estimates; the top's worst hold in the ECO report rose to +13.3 ps. Setup
did not move. The same round resized 7 cells and cleared the two slew
misses that the ECO stage clears on the closure layout.

Not checked
-----------

The trial was not signed off; the release run that follows it signs the
same layouts off from an empty build folder (``signoff_release_3``). Its
IR drop and power were not read in the trial. It ran once.
