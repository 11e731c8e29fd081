Release 1.6 candidate top layout (release16_layout_1)
=====================================================

The top was laid out with the RTL of 9452ce0, which is identical in ``rtl/``
and ``flow/`` to 78c6882 (``ordering_2``). It has the arrival numbering of
release 1.6, and the flow hangs each partition's ``scan_clk`` pin on the net
of its ``core_clk`` pin. One ``make rseq_top-final`` ran with four threads
in a build folder under ``/var/cache``, from synthesis to the final
database in 20 minutes, followed by ``make check-flat`` and ``make
rseq_top-routed-picture``. The partition is release 1.3's, rebuilt from its
unchanged RTL.

The clock stage hung the pins as intended::

    scan clock: u_plane0/scan_clk on partition_tree22395, the net of u_plane0/core_clk
    scan clock: 4 partitions on their core clock nets, 5 old feed buffers removed
    scan clock: u_plane0/scan_clk at 229.8 ps in shift_fast

============================== ============= ===============
Figure (router's timer)        Release 1.5   This layout
============================== ============= ===============
Synthesized cells              63,429        66,124
Flops (top's own)              15,946        15,979
Placed cells, final            85,756        87,581
Cell area, final               12,755.7 um2  12,639.9 um2
SLVT share                     23.5%         20.5%
Setup, CORE_CLK (SS)           +26.8 ps      +34.8 ps
Hold, CORE_CLK (SS / FF)       +26.1 / +10.1 +24.5 / +10.2 ps
                               ps
Hold, SCAN_CLK shift (FF)      +10.1 ps      +10.2 ps
Global route overflow          0             0
Detailed route violations      0             0
ECO stage, cells added         172           100 in two rounds
============================== ============= ===============

The ECO stage found 123 hold misses under its margin, 110 slew misses and
two memory clock pins past their room on the extracted routes, and left
none.

The project's flat timing check passes on this layout, all 72 rows within
their limits, where release 1.5's layout missed hold in shift mode by
4.9 ps on 50 endpoints::

    shift  fast    SCAN_CLK   registers  hold   74379      0        9.6     0.0     pass
    shift  slow    SCAN_CLK   registers  hold   74376      0        24.5    0.0     pass
    func   slow    CORE_CLK   registers  setup  49345      0        34.8    0.0     pass
    func   fast    CORE_CLK   registers  hold   47080      0        10.2    0.0     pass
    flat: 72 rows judged, all within their limits

The port rows, which carry no verdict, read -4.0 ps at worst (hold of the
scan clock's ports in shift mode at the fast corner, 23 endpoints), against
-18.1 ps on release 1.5.

Sign-off's size check, run alone on this build (``signoff run --only
size``), fails::

    FAIL  size         1 of 2 items passed, 58 s
            fail cells: 65603 cells (at most 64500), buffers and ties aside; 43000 planned

Its slack check, run in the same call (``--only slack,size,clocks``), passes
42 of 42 items, with the partition timed by its views; the run's path lists
read setup +48.8 ps at SS and hold +5.7 ps at FF in the functional mode, and
hold +25.2 / +5.7 ps (SS / FF) in shift mode. Its clocks check had not ended
when this record was written, and no other sign-off check has judged this
layout. The picture is
``doc/images/rseq_top_routed_16.png``.
