Hand-off views of both levels
=============================

``make handoff THREADS=2`` ran on copies of the routed databases of
``rseq_top_route_10`` and ``rseq_plane_route_4``, with their stage keys, at
commit dfb5507 with the new hand-off rules. Every stage key of the flow
matched, so nothing of the layouts was rebuilt. The run wrote the top's
views (three corners, one session each) and the constraints and netlists of
both levels, seven sessions in 1 minute 38 seconds. A second call did
nothing.

The first call stopped at the partition's ``README.txt``. A comma in the text
of a make ``$(if)`` split its arguments, and the shell got an open quote. The
text was reworded without the comma.

Files
-----

====================================== =========== ================================
File                                   Bytes       Note
====================================== =========== ================================
``rseq_top/rseq_top.gds``              205,299,936
``rseq_top/rseq_top.lef``              457,358
``rseq_top/rseq_top_slow.lib``         5,764,953   Estimate (typical-only memories)
``rseq_top/rseq_top_typical.lib``      5,732,630   Estimate
``rseq_top/rseq_top_fast.lib``         5,583,263   Estimate
``rseq_top/rseq_top.v``                8,613,790
``rseq_top/rseq_top_slow.spef``        145,705,986 One extraction, three links
``rseq_top/rseq_top_typical.spef``     145,705,986
``rseq_top/rseq_top_fast.spef``        145,705,986
``rseq_top/rseq_top.func.sdc``         896,280
``rseq_top/rseq_top.shift.sdc``        1,083,792
``rseq_top/README.txt``                1,049
``rseq_plane/rseq_plane.gds``          25,792,708
``rseq_plane/rseq_plane.lef``          95,043
``rseq_plane/rseq_plane_slow.lib``     1,553,875
``rseq_plane/rseq_plane_typical.lib``  1,575,047
``rseq_plane/rseq_plane_fast.lib``     1,556,613
``rseq_plane/rseq_plane.v``            2,471,434
``rseq_plane/rseq_plane_slow.spef``    17,332,165  One extraction, three links
``rseq_plane/rseq_plane_typical.spef`` 17,332,165
``rseq_plane/rseq_plane_fast.spef``    17,332,165
``rseq_plane/rseq_plane.func.sdc``     572,300
``rseq_plane/rseq_plane.shift.sdc``    272,039
``rseq_plane/README.txt``              892
====================================== =========== ================================

The three SPEF names of a level are hard links to one file, so the folder
takes 411 MB on disk.

What the views needed
---------------------

The final netlist of the flow holds 1.05 million fill and tap instances at
the top (61,757 in the partition), and no Liberty has those cells. The
hand-off netlist leaves out every cell without a signal pin. Its cell counts
then equal those of the netlist that sign-off exports from the same DEF, and
only the order of the wire declarations differs.

The constraint files source a helper of the sign-off installation for the
port budgets, which the chip will not have. The hand-off SDC is the timer's
own copy after reading them (``write_sdc``), with each budget's reference
register resolved. The timer wrote every driving cell with the slow library
named (``-library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120``), which would hold
the fast corner's inputs to slow edges, so the copy leaves the library out,
as sign-off's own written constraints do.

Read back
---------

Each level's hand-off netlist, SPEF and SDC were read in OpenSTA with the
kit's cells, the memories' views and, at the top, the partition's hand-off
Liberty, one corner and one mode a run. Every driver that the SPEF leaves
unannotated (143 at the top, 882 in the partition) drives no load. They are
unused adder outputs and the queue tables' upper read bits. The sign-off
figures are those of ``make signoff`` at commit b34539f on the same layouts
(the second runs in ``signoff_rseq_top_1`` and ``signoff_rseq_plane_4``).

==================================== ============= ==============
Figure (ps)                          Sign-off      Hand-off views
==================================== ============= ==============
Top setup, func, slow                +89.2         +90.8
Top hold, func, slow                 +21.1         +19.5
Top setup, func, fast                +250.7        +251.6
Top hold, func, fast                 +7.2          +7.9
Top hold, shift, slow / fast         +21.1 / +7.2  +29.4 / +10.0
Top output hold, egress, slow / fast +83.9 / +38.9 +82.5 / +39.9
Partition output setup, func, slow   +135.3        +128.8
Partition hold, func, fast           +5.6          +6.2
Partition hold, shift, slow / fast   +28.3 / +7.3  +28.1 / +10.1
==================================== ============= ==============

The worst setup at the top ends at the enable of slice 0's egress clock gate in both.
The differences come from two sources. The flow's extraction, the router's
own, reads more capacitance than sign-off's on the same layout, and the
hand-off SDC takes one reference register for all three corners where
sign-off chooses one a corner. The shift-mode hold at the top reads 8 ps more
at the slow corner than sign-off, and the path behind that was not traced.

============== ========= ============= ======
Level          Flow (pF) Sign-off (pF) Excess
============== ========= ============= ======
``rseq_top``   227.84    214.64        6.1%
``rseq_plane`` 14.72     13.17         11.7%
============== ========= ============= ======

The table gives the total capacitance of every net, summed over the
``*D_NET`` lines of the 76,223 and 20,336 nets, which both files name alike.

The worst hold slack of each port group, read the same way, is in the
integration notes (Hold at the ports).

Not checked
-----------

* ``make handoff`` from a clean checkout, which builds both levels first, was
  not run. The layouts were copied with their keys.
* The top's Liberty files were not compared with the netlist's own timing,
  and the LEF and GDS were not read into a router or a DRC deck here.
* The lane inputs of the top are not timed in shift mode through the
  partition's views, whose model knows the functional mode alone.
* The SPEF of the hand-off is the flow's extraction, not sign-off's.
