Numbering, drain and flat hold of release 1.6 (ordering_2)
==========================================================

Release 1.5 (2559983) left four defects of the resequencer and one miss of
the release run. A queue that lost its plane's share of a whole frame and
the next frame's first cell without trace stayed numbered two frames behind
for good; a lone source lost cells for thousands of cycles after a stall or
a lane reset; cells were kept as holes while their plane had room; and the
project's flat timing check missed hold in shift mode by 4.9 ps. The runs
below used four threads on this machine, the simulator's runs at
``rseq_core`` and the synthesis runs at the top, each in a build folder of
its own.

Directed tests
--------------

Four tests join ``tests/cases/ordering``. On release 1.5's RTL every
variant of each fails with its own line (``make ordering-release15``, which
also requires the six earlier tests to pass there):

============== ================================================= ===========================
Test           Input                                             Release 1.5
============== ================================================= ===========================
realign        one source, ``FRAME_CELLS`` 16, headers of        93 and 57 cells after a
               (1,3), (1,7), (1,11), (1,15) and (2,3) fail;      cell of a later frame
               and all plane-1 cells of frame 4 with (5,1)
realign_stal   the first losses with ``eg_ready`` low while the  93 cells after a cell of a
led            frames arrive                                     later frame
stall_drain    lone source, ``FRAME_CELLS`` 24 to 36, 3,375 to   52 to 370 cells lost more
               4,310 cycles low after 1,500 cells                than 1,700 cycles after the
                                                                 rise
outage_drain   a lane of plane 1, 2 or 3 reset for 25 to 35 ns,  5,128 to 8,439 of about
               one source (``FRAME_CELLS`` 20 to 36) and 14      10,580 (one source), 509
               sources (256)                                     of 12,188 (14 sources)
stall_room     lone source, ``FRAME_CELLS`` 256, 2,099 to 3,424  196 to 198 cells lost while
               cycles low                                        their plane held 60 or less
============== ================================================= ===========================

``realign`` (its two variants with ``eg_ready`` high) runs in CI (``make
ordering``). The other four are listed misses of the RTL on main and run
outside CI (``make ordering-misses``).

Numbering
---------

The first form moved a queue's frame numbers two frames on when the arbiter
found its head numbered before the expected frame, by a shift in the queue
table's six spare bits and a realignment grant, unless the head was the
queue's first arrival after its position was skipped empty (a late cell).
It passed ``realign`` in all three variants, ``eg_ready`` low included, and
the six earlier tests. Synthesis gave the top 68,775 cells, 5,346 more than
release 1.5 and over sign-off's limit of 64,500, and the layout that
followed stopped at scan stitching::

    Error: scan_stitch.tcl, 108 scan: CORE_CLK needs chains of 507 flops in 32 chains

Synthesis runs of its parts, each on release 1.5's RTL with one part added:

================================================== ============ =========
RTL                                                Cells        Flops
================================================== ============ =========
Release 1.5                                        63,429       15,946
Queue shift in the engines alone                   64,205       16,018
Shift, realignment grant and a flag a source       65,707       16,146
Shift, realignment grant, late flag a queue        68,775       16,210
Numbering at arrival, late flag a queue and plane  66,279       16,043
Numbering at arrival, late flag a source (main)    66,124       15,979
Long-hole register alone (below)                   64,761       16,030
================================================== ============ =========

The form on main numbers again at arrival: while the source's backlog is at
most one frame, an arrival that its queue numbers before the arbiter's
frame is numbered with the first frame of its parity from that frame on,
and the queue's later arrivals follow from it. The source's first such
arrival after an empty-position skip keeps its number (a late cell), which
one flag a source carries. It passes the six earlier tests and both
``realign`` variants with ``eg_ready`` high (frames 2 on and 7 on leave whole
with their own k), and fails ``realign_stalled`` as release 1.5 does. Its
97 flops keep the top's chains at 500 (15,979 flops), but the synthesized
count stays over the limit; most of the 2,695 cells were not traced.

The drain and the kept holes
----------------------------

Two changes were tried and not kept. Passing a head hole or a later-frame
position by the first round robin whenever the three next planes did not
all hold head holes (so that no run of one or two positions took its two
waiting cycles) made ``egress_stall_short_frames`` worse: 647 cells lost to
full planes against 473 on release 1.5. A register a plane for one queue's
holes beyond the link word's 255 kept no cell as a hole with room in
``kept_holes`` at ``FRAME_CELLS`` 256 (0 on every plane), but cost 1,332
cells. Storing a stale-free queue's cells at any backlog failed
``plane_outage``::

    ORDERING FAIL: plane_outage (1 sources, FRAME_CELLS 16, plane 2): cycle 84109: source 16 (378,0) of plane 3 left after a cell of its frame 439

so the 59-frame bound stays for every queue.

Flat hold in shift mode
-----------------------

The flat check's worst paths on release 1.5's layout (shift mode, fast
corner) run from a lane buffer's stored entry, clocked through the
partition's ``scan_clk`` pin, to its back head register, clocked through
its ``core_clk`` pin::

    scan_clk (in) -> input16220 -> 3 scan_trunk + 15 scan_delay BUFx2 -> u_plane0/scan_clk   224.9 ps (early)
    scan_clk (in) -> input16220 -> core mux -> trunk -> partition_tree -> u_plane0/core_clk  261.7 ps (late)
    ...
    -4.9   slack (VIOLATED)   u_plane0/g_lane[2].u_buffer.back_head[18]$_DFF_P_/D

The two pins' mean arrivals at the fast corner are within 4 ps of each
other, but the paths part at the port buffer, so the derates apply to about
230 ps of each and clock reconvergence takes back only 5.7 ps. The partition
is closed with both pins switching together. The top's flow now hangs each
partition's ``scan_clk`` pin on the net of its ``core_clk`` pin, so that in
shift mode both pins share one clock path. No layout has run with it yet.
