Top clock tree: a smaller skew room for the memories
====================================================

The top's own CORE_CLK skew on the closure layout (``rseq_top_route_16``,
design commit 09c15d0) is 70.4 ps at the slow corner, against an aim of 70 ps
and a limit of 80 ps. The clock check names the two sinks that set it::

    slow  CORE_CLK  rseq_top  541.4  471.0  70.4
      latest   u_core.u_egress.g_entry[3].g_slice[1].entry_register[66]$_DFF_P_/CLK
      earliest u_core.g_plane[1].u_engine.u_queue_table.u_macro/wclk

The earliest sink is a memory. The tree clocks each memory up to 40 ps
ahead of the registers that feed it, but never more than the skew room
(``memory_skew_room`` in ``flow/rseq_top/backend.tcl``, 60 ps) ahead of the
latest register, judged on global-route estimates. Extracted, the skew came
out 10.4 ps over that room. So we tried a room of 56 ps, which should have
given about 66 ps, on a copy of the closure layouts in a build folder of its
own. Only the clock tree stage and the stages after it ran again (four
threads), and the clock check (``make check-clocks``) read the result.

========================================= ================ ================
Figure (top, flow's final report)         room 60 (closure) room 56 (trial)
========================================= ================ ================
CORE_CLK skew, top's own, slow / fast     70.4 / 41.5 ps   69.3 / 41.3 ps
earliest memory / latest register, slow   471.0 / 541.4 ps 481.7 / 551.0 ps
CORE_CLK insertion, slow                  541.4 ps         551.0 ps
CORE_CLK setup slack, slow                +77.1 ps         +45.3 ps
CORE_CLK hold slack, fast                 +9.7 ps          +9.9 ps
hold buffers (``hold*`` cells)            8,861            9,124
cells                                     61,132           61,435
========================================= ================ ================

The memories moved 10.7 ps later, as aimed, but the latest register moved
9.6 ps later with them, so the skew fell by 1.1 ps only. The rebuilt tree
took 32 ps off the setup slack (the worst path is now ``eg_ready`` into the
egress stage's ``backing_count``) and added 263 hold buffers on the memories'
inputs. We kept the room at 60 ps and the closure layout, and list the top's
skew as 0.4 ps over its aim.

Not checked
-----------

The trial was not signed off, and its IR drop and power were not read. It
ran once.
