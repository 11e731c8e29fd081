rseq_top, first whole sign-off run
==================================

The first whole run on the top judged the routed top of
``rseq_top_route_10`` with the partition of ``rseq_plane_route_4``, whose own
run had passed (``signoff_rseq_plane_4``), at commit 43e32e3. It took 54
minutes on eight cores, with ``--record``, and ended open on the IR drop
alone::

    PASS  slack        42 of 42 items passed, 1007 s
    PASS  gatesim      24 of 24 items passed, 1242 s
    PASS  mutants      2 of 2 items passed, 1917 s
    PASS  drc          3 of 3 items passed, 2192 s
    PASS  clocks       10 of 10 items passed, 2890 s
    PASS  sdc          37 of 37 items passed, 2892 s
    OPEN  ir           0 of 2 items passed, 3036 s
            fail drop/VDD: 2.3527 % (at most 2), 16.5 mV at u_core.g_plane[2].u_engine.u_link.u_macro (254.245, 41.568)
            fail drop/VSS: 3.2129 % (at most 2), 22.5 mV at u_core.g_plane[0].u_engine.u_link.u_macro (185.755, 35.28)
    PASS  levels       1 of 1 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN rseq_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Every check line is in ``runs/reports/rseq_top_signoff.txt``.

========================== ======================= ==========
Figure                     Value                   Limit
========================== ======================= ==========
setup slack, worst         +89.2 ps (SS)           0
hold slack, worst          +7.2 ps                 0
top's placed cells         69,322                  
cells, all levels          97,848 (sign-off count)
synthesized cells, top     42,920 (no buffers)      54,000
power, workload            200.8 mW
IR drop, VDD / VSS         2.35% / 3.21%           2.0%
lines / branches           99.2% / 97.5%           90%
mutants, all / control     28 of 30 / 20 of 20     85% / 70%
gate-level runs            24 of 24
========================== ======================= ==========

The worst setup path runs from the ``eg_ready`` input to the egress clock
gates' enables, which the interface gives 520 ps into the cycle. The worst
hold is inside the top.

The IR drop is over the top's 2.0% only at the control island's memories
(six on VDD, five on VSS). Every standard cell is within 1.71% on VDD and
1.83% on VSS, and the mean drop is 4.5 mV on VDD and 4.7 mV on VSS. Sign-off
counts the 25 memories at 131.6 mW of the 200.8 mW, since it adds the
specification's figures to the clock energy of the kit's memory views, where
the specification gives 53.4 mW for them (see ``rseq_top_route_10``). The
item stays in ``signoff/pending``.

The two mutants that survive are the seed table's enable while the core
reset is asserted (the table is written in full after every reset, so no port
can see it) and bit 8 of the arbiter's position, which no run of the bench sets.

Sign-off's DRC deck ran on 198 of the die's 990 windows, which it draws at
random, and found nothing there. The other 792 windows were not checked.

Second run
----------

``make signoff`` at commit b34539f, with nothing rebuilt, ran both levels
again without ``--record`` (67 minutes on eight cores). The partition gave
``SIGNOFF PASS rseq_plane: 27 passed``, its record now compared, and the top
``SIGNOFF OPEN rseq_top (not signed off): 29 passed; open: ir``, with its
figures within 2% of the recorded ones and the same IR drop. The project's
own checks that follow in the same target all passed again (scan, four-state,
Vt, clocks, flat timing and Gray buses).
