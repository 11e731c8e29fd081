Sign-off record run of release16_layout_11 (signoff_record_13)
==============================================================

One ``make signoff SIGNOFF_FLAGS=--record THREADS=4 SIGNOFF_THREADS=8`` in a
fresh clone of the repository at commit 6d970d6 (the RTL of 70657ff), with
``build/`` linked to an empty folder, started at 15:05. The make call built
both levels from the RTL to GDS, ran the partition's sign-off, the
project's own checks and the bench runs outside sign-off's list beside it,
and the top's sign-off after it. The top's layout is ``release16_layout_11``:
its global route report equals that build's.

A record run of 0af2e2e's layout, started at 14:13 in another clone, was
stopped at 15:05 in the partition's sign-off, once the new RTL's layout had
closed, so that the two runs would not share the machine's memory. It
decided nothing and left no figures.

The partition passed::

    SIGNOFF PASS rseq_plane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The project's own checks and the bench runs outside sign-off's list ran
beside the partition's sign-off. The top's sign-off passed these checks by
19:25, when this record was written: lock, size, structure, design, bench
(32 of 32), equiv, coverage, crossings, placement, grid, rtl, LVS, gatesim
(24 of 24), power, parasitics, electrical, slack (42 of 42), corners, mutants (52
drawn: 48 caught, 2 proved equivalent, and the two survivors listed in the
README) and DRC. Its timing audit of the func and shift modes at the slow
corner, started at 16:41, was still running, with the checks that wait for
it.

======================================= ====================
Figure (sign-off, ``rseq_top``)         Value
======================================= ====================
Synthesized cells (sign-off's count)    64,393 (limit 64,500),
                                        64,647 in its netlist
Registers                               15,993
======================================= ====================
