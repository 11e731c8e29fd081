rseq_plane, the project's own checks on the routed partition
=============================================================

This is the first run of the checks on the partition's final files (netlist,
DEF and parasitics of ``build/rseq_plane/final/``), with the partition as the
only level. It gives the first Gray bus report from a routed database. The
top had only a placed database then (see "rseq_top, the project's own checks
on the placed top").

Every check passed. The flat timing agrees with the flow's own final report on
every hold figure and on the lane clocks' setup, and reads 2.4 ps more setup
slack on the core clock (155.3 against 152.9 ps). The flow's report loads both
corners in one run, and the checks load one corner a run. The latest clock
arrivals equal those of the timer's own latency report in the same run.

Gray pointer buses
------------------

Delays and spreads are the worst of the four bits, in ps. Bit 2 of lane 3's
read pointer passes three hold cells (HB4xp67) of about 80 ps each at the slow
corner, and the other read pointer bits take about as long, three times the
write pointers' delay.

==== ============= ========== =========== ========== ===========
Lane Bus           Slow delay Slow spread Fast delay Fast spread
==== ============= ========== =========== ========== ===========
0    write pointer 101.7      10.9        52.6       6.2
0    read pointer  294.8      7.4         150.8      1.6
0    entry data    272.7                  139.0
1    write pointer 99.9       8.8         51.0       4.9
1    read pointer  292.0      19.9        149.3      10.1
1    entry data    235.7                  119.5
2    write pointer 103.9      12.5        53.9       7.1
2    read pointer  317.3      4.6         161.4      2.2
2    entry data    254.2                  133.6
3    write pointer 103.5      13.6        53.9       7.8
3    read pointer  362.7      29.4        182.5      12.3
3    entry data    277.2                  139.9
==== ============= ========== =========== ========== ===========

Other checks
------------

=============== ============================================================
Check           Result
=============== ============================================================
scan shift      18 chains of 204 to 295 flops (4,769 in all) shift 257 to 348
                bits each without error
Vt mix          129 SLVT of 19,701 standard cells, 0.7%
clock insertion CORE_CLK 171.5 ps latest and 21.5 ps of skew at the slow corner,
                RX_LCLK3 243.5 ps and 6.0 ps, the worst lane
flat timing     setup 155.3 ps (CORE_CLK, slow), hold 7.8 ps (CORE_CLK, fast,
                and SCAN_CLK, fast), nothing failing in either mode
four-state run  1,011 core edges of the top's RTL, 96 cells out, no unknown
                control output
=============== ============================================================

Some lines of the reports::

    slow    3     read pointer   338,333,363,345  362.7     29.4       700/150    pass
    gray: 24 rows judged, all within their limits
    slow    CORE_CLK  rseq_plane  1343   171.5      150.0        21.5     600              80          pass
    func   fast    CORE_CLK  hold   2933       0        7.8     0.0     pass

Not checked
-----------

The clock check measures the partition alone here, from its own pins. The
specification's insertion and skew across the levels, and flat timing across
them, wait for the top's final files. The four partition copies share one
layout, so their Gray buses were measured once.
