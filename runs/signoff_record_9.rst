Sign-off record run of the layout of 04c7911 (signoff_record_9)
===============================================================

One ``make signoff SIGNOFF_FLAGS=--record THREADS=4 SIGNOFF_THREADS=8`` on
the build of ``release16_layout_3`` (the content of 04c7911: each
partition's ``scan_clk`` pin behind a clock gate that opens in scan mode,
and the top's patience at 5), on a machine that also ran a layout and
simulations. It was started at 04:36 and stopped unfinished when its
session ended, 5 h 13 min later. The rows it wrote for the partition were
not kept, since the layout is not the one that release 1.6 ships.

The partition passed, and its figures equal its rows in
``runs/signoff.csv``::

    SIGNOFF PASS rseq_plane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    figures: ... power_mw=9.4499 period_ns=1.054 setup_slack_ns=0.2657 hold_slack_ns=0.000352 ...

Its ``power`` and ``ir`` checks pass with the scan clock gated off in the
functional mode, where the run of 37c1fa1's layout had failed them.

The top had passed 23 checks when the run stopped, each in full: lock,
size, structure, design, bench (32 of 32), equiv (6 of 6), placement,
coverage, crossings, rtl (6 of 6), lvs, gatesim (24 of 24), grid, power (19
of 19), parasitics, electrical, slack (42 of 42), corners, mutants, drc, ir,
macros and routing. Excerpt::

    PASS  equiv        6 of 6 items passed, 306 s
    PASS  rtl          6 of 6 items passed, 522 s
    PASS  slack        42 of 42 items passed, 3229 s
    PASS  ir           2 of 2 items passed, 17197 s
    PASS  routing      5 of 5 items passed, 17521 s

The checks ``sdc``, ``exceptions``, ``clocks`` and ``constrained`` were not
judged. They share one timing audit a mode at the slow corner, each a
single-threaded timer session that traces every port before and after the
path exceptions. The shift mode's audit took 3 h 41 min; the functional
mode's had written 48,012 lines in 4 h 33 min (the shift mode's whole
audit has 82,684) when the run stopped. With patience 5 its time-out is
300 minutes. The ``ir`` check's VSS analysis waited 3 h 45 min for a job
slot behind the audits and then took 4 minutes. So the top's sign-off run
takes longer than a working session on this machine, and the top has no
release 1.6 rows yet. Release 1.5's top run took 2 h 36 min
(``signoff_record_7``).

Read: the run's log, each check's summary lines, the audit and IR logs'
times. Not read: the audit's rows themselves.
