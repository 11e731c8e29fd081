Release run of release 1.5 (signoff_release_8)
===============================================

One ``make signoff SIGNOFF_FLAGS=--release THREADS=4 SIGNOFF_THREADS=10``
in a fresh clone of the repository at commit bc20171, with ``build/`` linked
to an empty folder, on the 15-core machine. The target built both levels
from the RTL, ran sign-off on the partition and then on the top, and ran the
project's own checks beside the partition's run. It ran for 3 h 9 min and
exited with 2: both sign-off runs passed and the own flat timing check
failed, as listed. Report excerpts: ``runs/reports/rseq_plane_release8_signoff.txt``,
``runs/reports/rseq_top_release8_signoff.txt`` and
``runs/reports/rseq_top_own_release8.txt``::

    SIGNOFF PASS rseq_plane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS rseq_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    figures: ... cell_area_um2=12774 wire_length_um=1.5267e+06 power_mw=162.45 period_ns=1.054 setup_slack_ns=0.030631 hold_slack_ns=0.00477 ...

Both record checks passed (16 of 16 items each) against the rows of
``signoff_record_7`` and release 1.3's partition rows, ``signoff lock``
passed in each run with the bench locked to release 1.2's, and the pending
list is empty. The report's figures equal the record run's. The final DEFs
of both levels equal those of the record build byte for byte.

The own checks: scan passed (104 chains of the top, 18 of the partition),
four-state, Vt (13.3% SLVT), clocks (44 rows) and Gray buses (128 rows)
passed; flat timing judged 72 rows and failed one, shift-mode register hold
at the fast corner, -4.9 ps on 50 endpoints (-101.8 ps in all), the miss
listed in the README.

The bench runs outside sign-off's list did not run in this target: the
recipe's shell stops at its first failed command, so the own job ended at
the failed flat check before ``make bench-own-patched``. The recipe is
mended in 0a527f6. ``make bench-own-patched`` was then run by hand in the
same clone on the same build, and passed its 13 runs on the RTL and its 2
on the final netlists; ``skew_ppm`` sent 24,002 cells with none lost or out
of order, at 0.8481 cells a cycle on the netlist. ``make handoff`` then wrote the
views of ``rseq_plane`` and ``rseq_top`` under ``build/handoff/`` in 75
seconds; they were not read back in a timer in this run.

Not checked
-----------

The DRC windows that sign-off's draw did not reach (198 of the top's 990).
The mended recipe of 0a527f6
has not run a whole release target.
