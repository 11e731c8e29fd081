rseq_top, placement with the seed table moved and plain channels
================================================================

This run had the seed table on top of the island's west stack, and rows cut
2 um short of every macro with pieces under 14 um dropped. In
``rseq_top_place_2`` the tap cutter had kept rows of 12 um between the
partitions, with tap cells in them, and placement had put 164 flops and about
900 gates of the arbiter there. A hard blockage in those channels does not
stop the tap cutter, and the tap cells under it would fail the placement
check, so the floorplan now cuts the rows itself. The keep-out strips start
beyond the 2 um halo. Partition views, patched scripts and the lifted chain
limit were those of ``rseq_top_place_2``.

============================= ================== ==================
Figure                        Flow as committed  With setup repair
============================= ================== ==================
cells                         67,283             67,051
utilization                   59.8%              59.8%
SLVT share                    9.8%               6.1%
WNS (ps)                      -173.3             -145.4
TNS (ps)                      -10,393.7          -1,074.2
failing endpoints             350                13
hold at ideal clocks          14.0 ps            22.1 ps
============================= ================== ==================

With repair, every failing endpoint is ``eg_ready`` to ``u_status.count``
(``-145.4 slack (VIOLATED)`` at ``count[31]``). The next paths, from the
arbiter's ``frame_end`` to its ``age`` registers, meet with 23.4 ps, and the
seed table's address now meets too (-26.3 ps before the move). Without
repair the same ``eg_ready`` path is the worst, and behind it 324 endpoints of
the arbiter's round robin from ``u_drain.drain_source`` and 5 free-list
counters fed by ``u_plane3/row_crc_ok`` fail. The worst slack moves by some 50 ps between draws: a draw of the same floorplan
with the scan pins 0.032 um higher gave -219.2 ps without repair and -174.5
ps with it. So the top meets the placement target of -53 ps only with setup
repair in the detailed placement stage and the ``eg_ready`` counter fixed in
the RTL.

The floorplan checks passed: utilization 59.8% against 60% +/- 3, outline
2.00, no cell in a halo or outside the core, no pin off its edge, 29 macros
upright or mirrored, 24 chains, no signal pin above M7. A global route of the
placed design used 24.8% of the tracks (M4 36.5%, M6 33.5%), and 1,614 gcell
edges went over the adjusted capacity by 1,730 tracks, all with free tracks
left. The tightest spot, (177, 130) um at 111%, is where the arbiter sits in
the row-bus band.

Sign-off's early checks on the placed DEF, with the committed configuration
and the partition's views from the flow, passed lock, placement with its taps,
exceptions and constrained, and failed sdc only on port entries that the
configuration lacks (``no [[timing.port]] gives its driver``, ``gives
load_ff``, and ``gives input_ns`` or ``output_ns`` for the scan ports and for
every port in the shift mode). A scratch configuration with those entries (a
BUFx4_ASAP7_75t_L driver and a 5 fF load for every port, 0 to 0.1 ns for the
scan ports in the functional mode, 0 to 4 ns for every port in the shift
mode) passed all five (``SIGNOFF PARTIAL rseq_top (not signed off): 5
passed``).

The floorplan script's own checks were seen to stop it on bad inputs: the
macro query on names that it could not split into plane and slice, and the
pin spreading on a 5 um row-bus band (``pins: 192 pins at 0.576 um don't fit
between 105.6 and 172.69 um``). The counts of partitions and macros, and a
lane port that reaches no partition, have not been seen to fail.

Not run: the clock tree, routing and the fast corner.
