rseq_top, the first clock trees and the first route
===================================================

The top went from its placed database through the clock trees, global and
detailed routing on the partition's routed views and GDS as they stood::

    make -o build/rseq_plane/views/rseq_plane.lef -o build/rseq_plane/views/rseq_plane_slow.lib \
      -o build/rseq_plane/views/rseq_plane_fast.lib -o build/rseq_plane/views/rseq_plane_typical.lib \
      -o build/rseq_plane/final/rseq_plane.gds build/rseq_top/route/rseq_top.odb

The ``-o`` options keep make from rebuilding the partition, whose keys change
with the common back-end scripts.

Stock tree
----------

With the tree builder alone on the core clock, its own report gave the tree
``Latency 287.9 - 620.5 ps, skew 332.6 ps`` at the slow corner. It had put the
memories and the partitions on a macro tree of their own: the partitions'
flops, counted through their views, took the clock at 404 ps and a buffer
macro at 651 ps, while the registers lay near 550 ps. With the 29 memory and
four partition clock pins taken off the root, the same builder gave
``Latency 448.8 - 469.0 ps, skew 20.2 ps`` for the registers. So the top's
script (``flow/rseq_top/clock_tree.tcl``, sourced by the common clock-tree
stage) holds the macros off, builds the trunk and the register tree, and
hangs the partitions and memories at their own depths, as
the floorplan document (Clock structure) describes.

Balance on placement estimates
------------------------------

The first balance went by placement estimates, which price every clock wire
at M6's rate. At the first global route the leaves, which run on the signal
layers, made the registers 30 to 40 ps later against the memory taps. The
balance then went by incremental global routes inside the clock-tree stage,
which brought the top's own skew from 124 ps to 84 ps, still over its limit of
80 ps. Both are read at the global route that followed, late arrivals at the
slow corner:

====================== =================== ===================
Sinks                  Placement (ps)      Incremental (ps)
====================== =================== ===================
latest register        576.8               549.1
earliest memory        453.4               464.7
partition pins         402.9 to 416.6      379.5 to 384.4
====================== =================== ===================

A fresh global route of the same taps found them up to 30 ps faster than the
incremental route had, which keeps new nets off M6 and M7. Every target is now
checked again on fresh routes at the end of the stage.

Detailed route
--------------

Global routing used 15.9% of the tracks with no overflow, and the stage ended
at +69.0 ps of setup at the slow corner and +10.0 ps of hold at the fast one.
The router then finished in under a minute with 16 markers, all on M4 where
two buffer macros touch::

    Violations left: 12 Metal Spacing on M4, 4 Corner Spacing on M4.
      4 at ( 91.50 56.81 ) - ( 91.50 56.83 ): pins or wires hemmed in by obstructions or supply wires
      1 at ( 0.00 56.81 ) - ( 33.25 56.83 ): pins or wires hemmed in by obstructions or supply wires

The upper and lower rows of a slice column abutted at y = 56.8 um, and the
columns on either side of x = 91.5 and 348.5 um abutted too. Each macro's VSS
stripe runs along its edge on M4, 0.096 um from the obstruction that covers
the whole macro on M1 to M4, so the stripe of one macro touched the
obstruction of the other. The floorplan now leaves a macro gap of 0.2 um
between the rows and between the columns (``macro_gap``), and the next route
had no marker.

Not checked here: sign-off, which ran on the next route, and the fast corner's
clock figures, which are in the record of that run.
