rseq_top, first placement with a stand-in partition
===================================================

This was the first run of the committed top RTL through the floorplan, scan,
global placement, stitching and detailed placement stages. The partition's
views did not exist yet, so the top read a stand-in abstract of 86.238 x
58.320 um with the partition's pins and a flat 260 ps clock-to-output on the
row outputs. Three common scripts ran from patched copies, and the chain
limit was lifted for the run (see the end of this record).

The outline, macros, pins, taps and grid came out as planned, and global
placement passed the flow's checks. Detailed placement first stopped on
``DPL-0004 Placed in rows check failed (4693)``: the keep-out strips along
the memories' pin edges were hard blockages with a density, and the tap and
end cells under them count as misplaced. The strips are now soft blockages,
which global placement avoids and legalization may fill.

The worst paths at placement were long logic, not long wires:

* ``u_drain.drain_source`` to ``u_arbiter.age``, ``pointer`` and the
  ``granted_*`` flags, about 30 cells through the round robin. It was the worst
  path, at -63.6 ps, in a first draw with a 90 x 60 um stand-in.
* ``g_plane[3].u_engine.record`` to ``g_plane[3].u_buffer.free_count``,
  -105.8 ps. The path zigzags over 300 um, because the free list of a plane
  feeds the write registers of all four slices. A full adder (FAx1) drives
  14.4 fF there at 326 ps of slew.

We tried holding the registers of the arbiter, the queue engines,
configuration, seed and status in the control island with a region. Their
gates stayed outside it, since they keep no names, and the worst slack fell to
-608.5 ps. The region was dropped.

A run of the detailed placement stage with ``repair_timing -setup`` after
legalization, from a scratch copy of the stage, fixed both paths.

======================= ================== ==================
Figure                  Flow as committed  With setup repair
======================= ================== ==================
cells                   65,173             64,668
WNS (ps)                -105.8             -7.2
TNS (ps)                -8,237.9           -20.2
failing endpoints       381                4
hold at ideal clocks    20.2 ps            24.9 ps
======================= ================== ==================

Not run or not checked: the clock tree, routing and the shift mode, and the
partition's real timing. The chains hold 618 flops each against the limit of
500, since the top has 14,824 scan flops for 24 chains, and the run went on
only because the limit was lifted to 620 in a scratch copy of the settings.
The copies of the scan swap, scan stitching and floorplan-check scripts let
the top's chains start at ``scan_in[72]``, run them from the west edge, skip
the memories and the partitions in the synchronizer search, and let supply
nets above M7.
