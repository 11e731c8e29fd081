Sign-off record run of release16_layout_5 (signoff_record_10)
=============================================================

One ``make signoff SIGNOFF_FLAGS=--record THREADS=4 SIGNOFF_THREADS=6`` on
the build of ``release16_layout_5`` (558fac9's netlist with the seed table
at the foot of the west stack, top patience 8), started at 16:29 on a
machine that also ran layouts, simulations and CI. Its figures were not
kept, since the RTL is not release 1.6's. It was still running when this
record was written, 4 h 19 min after its start, and will stop unfinished
with its session.

The partition passed::

    SIGNOFF PASS rseq_plane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Sign-off noted that the pending row ``rseq_top:*`` covers nothing by
itself and asks for a row for each miss.

By then the top had passed 20 checks, each in full: lock, size, structure,
design, bench, equiv, coverage, placement, crossings, grid, rtl, lvs,
gatesim, power, parasitics, electrical, slack, corners, mutants and drc.
Not yet judged: ir, macros, routing, and sdc, exceptions, clocks and
constrained, whose timing audit of the functional mode at the slow corner
had run for over three hours. So the seed table's move left the top's
timing, power and DRC checks passing, and its IR drop was not judged.
