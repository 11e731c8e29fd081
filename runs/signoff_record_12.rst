Sign-off record run of release16_layout_10 (signoff_record_12)
==============================================================

One ``make signoff SIGNOFF_FLAGS=--record THREADS=4 SIGNOFF_THREADS=8`` in a
fresh clone of the repository at commit 09069d0 (the RTL of 45237b4), with
``build/`` linked to an empty folder, started at 00:20. The make call built
both levels from the RTL to GDS, ran the partition's sign-off, the
project's own checks and the bench runs outside sign-off's list beside it,
and the top's sign-off after it. The top's layout is ``release16_layout_10``:
its final timing report equals that build's.

An earlier call of the same target with ``SIGNOFF_FLAGS="--release --record"``
(at 693e2e1) ended at once at both levels::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

so a release of a new layout takes a record run first and a release run
after it. Only the record run fitted this session.

The build reproduced ``release16_layout_10``: the top's final DEF and
timing report equal that build's byte for byte. The partition passed::

    SIGNOFF PASS rseq_plane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The project's own checks and the bench runs outside sign-off's list passed:
scan (18 and 104 chains), four-state, Vt at both levels, clocks (44 rows),
flat timing (72 rows) and the Gray bus (128 rows), and ``make
bench-own-patched`` (13 runs on the RTL and two on the netlist; the skew
and ppm run sent 24,002 cells, none lost or out of order, at 0.8481 cells a
cycle).

The top's run started at about 01:18. By 03:50 it had passed 20 checks
(lock, size, structure, design, bench 32/32, equiv, placement, coverage,
crossings, rtl, grid, LVS, gatesim 24/24, parasitics, electrical, slack
42/42, corners, power 19/19, DRC and mutants), and its timing audit (the
func and shift modes at the slow corner, started at 02:12 and 02:04) and
its routing and IR checks were still running.
