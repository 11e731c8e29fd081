Gray buses of all sixteen lanes, flat from the top
==================================================

The Gray bus check used to read the routed partition alone, and it covered the
write and read pointers of its four lanes. It now reads the flat top as the
flat timing check does, with the partition's netlist linked into each of the
four copies and its parasitics read per copy, and it covers the drop count as
well. That makes 48 buses (16 lanes, three buses each) and 16 buffer data
rows at each corner, timed with the top's clock arrivals. A bus whose flops
are not all found gives a FAIL row instead of stopping the run.

``make check-gray THREADS=2`` ran on the routed top of ``rseq_top_route_10``
with the routed partition of ``rseq_plane_route_4``, from the working tree on
commit dfb5507, in two minutes for both corners. The slow corner is SS at
0.63 V and 100 C, and the fast corner FF at 0.77 V and 0 C. Both read the one
extracted parasitics file of each level. The top's constraints give the
derates (5% early and late, 10% on the memories), and a hand run on lane 0's
drop count found every bit's delay 1.050 times its delay without them. Every
row passed::

    corner  copy      lane  lane_clock  bus            bit_delays_ps                  delay_ps  spread_ps  limits_ps  margins_ps   result
    slow    u_plane0  0     RX_LCLK0    drop count     158,85,86,156,154,154,158,159  159.5     73.6       700/150    540.5/76.4   pass
    slow    u_plane0  3     RX_LCLK3    read pointer   382,398,390,396                398.5     16.7       700/150    301.5/133.3  pass
    slow    u_plane0  0     RX_LCLK0    entry data     130 endpoints                  277.6     -          900        622.4        pass
    gray: 128 rows judged, all within their limits

============================ ================== ==================
Check                        Before             After
============================ ================== ==================
Layout read                  partition alone    each copy in the top
Buses                        8 (4 lanes x 2)    48 (16 lanes x 3)
Buffer data rows             4                  16
Rows at two corners          24                 128
Clock arrivals               partition pins     top's clock pins
Missing bus                  run stops          FAIL row, run goes on
============================ ================== ==================

Results
-------

The worst rows at each corner are below, in ps. Each is the same in all four
copies (lane 3 of ``u_plane2`` is ``RX_LCLK11``, for example).

========================== ============ ====== ============ ====== ========
Figure                     Slow         Margin Fast         Margin Limit
========================== ============ ====== ============ ====== ========
Worst pointer bus delay    398.5        301.5  200.6        499.4  700
Worst bit spread           73.6         76.4   35.1         114.9  150
Worst buffer data delay    277.6        622.4  143.3        756.7  900
Write pointer delay/spread 103.6 / 13.2        53.6 / 6.7
Read pointer delay/spread  398.5 / 16.7        200.6 / 8.1
Drop count delay/spread    159.5 / 73.6        79.1 / 35.1
========================== ============ ====== ============ ====== ========

The worst delay is the read pointer of lane 3 in each copy. Each of its bits
passes three HB4xp67 hold cells and one HB2xp67 (about 300 ps at the slow
corner). The functional constraints drop the hold check on this crossing, but
in shift mode both sides run on the scan clock, so the path is timed for hold
there, and that is where the cells come from.

The worst spread is the drop count of lane 0. Six of its eight source flops
also drive the scan input of an entry flop some distance away (14.1 fF on bit
0 against 1.4 fF on bit 1, whose chain goes on to a flop nearby), and their
paths take about 70 ps longer. The worst buffer data path starts at an entry
flop with a load of the same size (13.9 fF). Both stay well inside their
limits, and no fix is needed.

The four copies give the same delays and spreads to 0.1 ps, and the partition
read alone (``CHECK_FLAT_LEVEL=rseq_plane``, 32 rows) gives the same figures
as well. The paths lie inside the partition, and the top moves all the clock
arrivals of one bus by the same amount. At the slow corner the core clock
reaches lane 0's write pointer synchronizers at 501 ps in ``u_plane0`` and
``u_plane1`` and at 512 to 514 ps in ``u_plane2`` and ``u_plane3``, while the
lane clocks reach their pointer flops at the same time in every copy (248 to
285 ps by lane). A run repeated on the same inputs gave the same
result files.

Bad inputs
----------

The check was run on two broken inputs, and make stopped with an error both
times.

============================================ ==========================================
Broken input                                 Outcome
============================================ ==========================================
Bit 7 of lane 2's drop count synchronizer    8 FAIL rows, "not found", lane 2 of every
renamed (``lost_stage``) in copies of the    copy at both corners; "drop count of
partition's netlist and parasitics           u_plane0 lane 2 has 8 source and 7
                                             synchronizer flops, 8 expected"
Spread limit of 50 ps                        4 FAIL rows, lane 0's drop count of every
(``GRAY_SPREAD_PS=50``)                      copy at the slow corner (73.6 ps, margin
                                             -23.6)
============================================ ==========================================

Not checked
-----------

The spread uses late arrivals with the late derate for every bit and for both
clocks. If the earliest bit took the early derate instead, the spread could
widen by up to 9.5% of a bit's delay, which puts the worst case at no more
than 88.7 ps at the slow corner. We did not mix the derates, because without
credit for the clock paths that the bits share, the mix would count the
derate of both clock trees as spread.

The delays run from the launching clock pin to the synchronizer's data pin
and leave out the synchronizer's setup time (about 20 ps), which the timer's
maximum delay check adds. The check reads the flow's parasitics, not those
that sign-off extracts afresh, and it reads the functional mode only. It does
not check that each of the 520 entry flops of a buffer reaches a core
register. It counts the endpoints (130 in every lane), and it fails only when
there are none.
