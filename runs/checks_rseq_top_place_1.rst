rseq_top, the project's own checks on the placed top
=====================================================

The top had only its placed database when the checks were written, so the
checks that span both levels were proved on it, with the routed partition
below (``CHECK_STAGE=place`` for the top, the partition's final netlist and
parasitics). The top's parasitics were estimated from placement and its clocks
have no tree yet, so these runs decided how the scripts work and do not judge
the design.

Two things changed on the way. The first flat run gave every copy of the
partition none of its own exceptions, because the script had replaced the
command that reads them with an empty one while skipping the partition's
clocks. All four read pointer bits of each lane were then timed from the core
clock into their lane clock and failed setup at the fast corner by up to
186.9 ps. The partition's constraints are now read by the saved command, and
each copy takes 40 exceptions (a maximum delay and a hold false path for each
of the five crossings of each lane). An exception whose query finds nothing in
a copy now stops the run, since the timer would apply it to every path.

The scan shift first ran as a four-state simulation, as it had on the
partition. On the top's netlist with the four partitions (about 130,000 cells)
it had not begun to simulate after half an hour and had grown to 18 GB, so it
was stopped. The scan check now builds a two-state simulation, which took 15
seconds to build and under a second to run at the top. Its registers start at
random values, so a chain that does not shift still shows, as the failing runs
record.

================ =========================================== ==========================
Check            Before                                      After
================ =========================================== ==========================
flat timing, top RX_LCLK setup at the fast corner -186.9 ps,  every RX_LCLK passes,
(fast corner)    4 endpoints a lane                          451.9 ps worst
scan shift, top  no result after half an hour                104 chains, 32,148 flops,
                                                             all shift
================ =========================================== ==========================

Some lines of the reports::

    flat: u_plane0 takes 40 exceptions of rseq_plane
    func   fast    CORE_CLK   hold   42363      1619     -12.9   -7835.1  FAIL
    slow    CORE_CLK   u_plane3  1343   21921.3    21783.8      137.5    600              80          FAIL
    scan-rseq_top: 104 rows judged, all within their limits

Findings and what went unchecked
--------------------------------

With ideal clocks, the placed top misses hold at the fast corner by 12.9 ps
on 1,619 core clock endpoints, in both modes, before any hold repair. The clock
check, which always propagates the clocks, shows the core clock arriving 22 ns
late through the top's unbuffered net and passes the lane clocks, which have
their trees inside the partitions. Both are expected before the top's clock
tree and repair, and neither check judges the final top yet. The Vt mix of the
placed top, with four copies of the routed partition, is 1.5% SLVT of 132,295
cells.
