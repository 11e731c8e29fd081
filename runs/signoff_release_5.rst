Release run of release 1.3
==========================

One ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of the
repository at commit cd4173d, with ``build/`` linked to an empty folder, at
the default thread counts (``THREADS=4``, ``SIGNOFF_THREADS=4``). The target
built both levels from the RTL, ran sign-off on the partition and then on
the top, and ran the project's own checks and the bench runs outside
sign-off's list beside the partition's sign-off. It ran for 86 minutes
and exited with 0, which it does only when both sign-off runs pass and every
own check and bench run passes.

The layouts that it built are those of the record runs (``signoff_record_5``)
byte for byte, the final DEF of each level compared, so the record's
figures hold for this build.

The run's verdicts (report excerpts in ``runs/reports/``)::

    SIGNOFF PASS rseq_plane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS rseq_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    figures: ... cell_area_um2=8857 wire_length_um=1.2035e+06 power_mw=152.99 period_ns=1.054 setup_slack_ns=0.049049 hold_slack_ns=0.004127 ...

Both record checks compared the figures with ``runs/signoff.csv`` (16 of
16 items each). ``signoff lock`` passed in both runs with the bench locked
to release 1.2's, and the pending list ``tb/pending`` is empty.

Before and after, release 1.2 against release 1.3 (sign-off's figures
unless the row says otherwise):

================================== ================== ==================
Figure                             Release 1.2        Release 1.3
================================== ================== ==================
verdict, partition / top           PASS (28) / (32)   PASS (28) / (30)
top setup slack (SS)               +25.9 ps           +49.0 ps
top hold slack (FF)                +12.5 ps           +4.1 ps
partition setup / hold             +292.1 / +8.6 ps   +265.7 / +0.4 ps
flat setup / hold, func (own)      +10.4 / +8.7 ps    +102.6 / +9.6 ps
flat hold, shift, FF (own)         +8.7 ps            +1.0 ps
CORE_CLK skew, top / all (own, SS) 62.0 / 62.9 ps     62.4 / 62.4 ps
CORE_CLK insertion (own, SS)       542.3 ps           556.8 ps
power, workload, top               154.59 mW          152.99 mW
IR drop, top, VDD / VSS            1.97% / 1.91%      1.95% / 1.90%
IR drop, partition, VDD / VSS      0.21% / 0.25%      0.24% / 0.26%
placed cells, top / partition      63,530 / 16,596    58,347 / 16,699
cell area, top                     9,544.8 um2        8,857.0 um2
hold cells, top / partition        9,419 / 995        3,242 / 977
top hold cells at memory data      7,880              3,123
top hold cells, memory control     138                0
top hold cells, partition ports    98                 55
top hold cells, scan hops          257                76
top hold cells, other              1,053              31
spare groups, top / partition      0 / 0              51 / 12 (714 / 168
                                                      cells)
wire length, top                   1,273,760 um       1,203,535 um
longest of the top's chains        428                412
================================== ================== ==================

The flat timing and clock rows of release 1.3 come from the log of
``signoff_release_6``, the same command at the same commit, since this run's
own log was not kept. They had first been filled in with +102.2 / +5.3 ps,
62.6 ps and 557.0 ps, figures that no kept record of the own checks holds and that
``signoff_release_6`` does not reproduce on the same layouts. The clock rows
come from the project's clock check, and
the hold cells are the instances named ``hold*`` in the final netlists (the
class script, ``make hold-cells``, counts 3,285 at the top, port buffers
that a repair made into delay cells among them). Release 1.2's column is
``signoff_release_4``, with its longest chain and flat timing from that
run's own checks, and its hold classes from ``hold_cells_1``.

The project's own checks passed: scan (104 chains of the top with 32,256
flops and 198 spare flops counted apart, 18 of the partition), four-state
(on the RTL), Vt (3.7% SLVT over all levels), clocks (44 rows), flat timing
(72 rows) and Gray buses (128 rows). ``make bench-own`` passed the skew and
ppm run and sign-off's twelve runs on the RTL with both bound checkers, and
the skew and ppm and ``core_reset`` runs on the final netlists (5 slips, no
cell lost or out of order, 0.8481 cells a cycle).

``make handoff`` then ran on the same build in 38 seconds and wrote the
twelve views of each level under ``build/handoff/rseq_top/`` and
``build/handoff/rseq_plane/``.

Not checked
-----------

The DRC windows that sign-off's draw did not reach were not checked. The
hand-off views were not read back in a timer on this layout. No metal-only
ECO has used a spare cell, so the method of ``eco/README.rst`` is untried.
