Spare cells at both levels: first build
=======================================

Both levels now place spare-cell groups at the end of the floorplan
(``flow/common/spares.tcl``), and every later stage is held to the list that
the floorplan writes. The partition was built to its final database and signed
off on logic, timing and layout. The top was built to its final database and was not signed off.

The first sign-off run of the partition stopped in equiv, because each tie net
had the name of its tie cell, and the written netlist then declares a wire and
an instance of one name::

    ERROR: Cannot add cell `\spare_g000_tie_0' because a signal with the same
    name was already created

The tie nets now take a ``_net`` suffix. A first grid that started half a
pitch in from the core's corner left the top's two east slice channels without
groups in the macro band, since its points fell 12 to 18 um from the channel
centres. The grid is now centred on the core, which puts a column of points
within a quarter pitch of all four channels.

=============================== ============== ============== ===============
Figure                          rseq_plane     rseq_plane     rseq_top
                                release 1.2    with spares    with spares
=============================== ============== ============== ===============
Spare pitch                     -              20 um          30 um
Groups / cells                  -              12 / 168       51 / 714
Share of the final cells        -              1.00%          1.17%
Utilization, placed             57.7%          58.2%          58.2%
Utilization, final              60.2%          60.6%          9.8% (rows)
CORE_CLK skew, slow (final)     43.3 ps        39.0 ps        127.1 ps
CORE_CLK setup / hold, slow     286.8 / 24.1   277.9 / 20.9   77.2 / 38.0
(final, ps)
=============================== ============== ============== ===============

Release 1.2's partition comes from the same synthesized netlist (13,752 cells,
2,404.1 um2), so its column is the partition without spares. A group covers
2.03 um2 of rows, so the spares take 0.49 points of the partition's core and
0.11 points of the top's. The top's RTL has changed since release 1.2, so the
top has no column without spares. Its CORE_CLK skew in the stage report counts
the partitions' own insertion, as release 1.2's did (121.1 ps at the clock
trees, against 121.3 ps now). The top's utilization in its stage report is
cells over the whole core, partitions and memories left out.

Sign-off on the final partition (``--only logic,timing,layout``) passed 18
checks and raised nothing about the spares, in structure, equiv, rtl,
placement, slack, clocks, electrical and constrained among them. The early
runs of both levels passed, as did the partition's CI flow, whose equivalence
proof of the stitched netlist passed with the spare flops in.

The spare check was seen to fail on bad copies of the placed partition
(``make rseq_plane-spares-test``)::

    spares: spare_g000_nand2_0 is NAND2x1_ASAP7_75t_L 15822 9720 R0, listed NAND2x1_ASAP7_75t_L 15768 9720 R0
    spares test: spare_g000_nand2_0 moved by a site fails with 'spares: 1 differences from build/rseq_plane/floorplan/spares.txt'
    spares: spare_g000_flop_0/SE is not tied low in its group
    spares: spare_extra_nand2_0 is not in the list

The scan check failed on a copy of the final partition netlist in which
``spare_g000_flop_0`` took ``stat_aligned`` on ``D`` and ``scan_en`` on
``SE``::

    scan: spare spare_g000_flop_0/D is not tied low
    scan: spare spare_g000_flop_0/SE is not tied low
    Error: scan_chains.tcl, 143 scan: 2 faults in the chains

Not checked: the spare rules of the clock and flat timing checks were not seen
to fail, because a changed netlist no longer matches its parasitics and the
flat read stops first. Sign-off of the final top (``--only timing,logic``) and the top's scan check
were not run, and no ECO used a spare.
