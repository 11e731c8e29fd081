Release 1.6 top layout with gated partition scan clocks (release16_layout_3)
============================================================================

Two layouts of the top, each one ``make rseq_top-final`` with four threads
in a build folder under ``/var/cache`` over release 1.3's partition, which
is unchanged.

The content of 6ddf6b0
----------------------

The RTL of cabc91b feeds each partition's ``scan_clk`` pin from the core
clock mux. The clock stage first stopped in ``scan_clock.tcl``: the tree
leaves the held-off pins unconnected, and the net query then returns the
string ``NULL``, which the script took for a net (mended in 6ddf6b0). The
layout then closed with setup +60.7 ps and hold +22.4 / +10.2 ps
(slow / fast), 84,847 placed cells and no router violation after the ECO
stage. Sign-off's ``equiv`` and ``rtl`` checks passed on it, which
confirms the RTL mend of cabc91b.

The partition's sign-off run beside it failed ``power`` and, through it,
``ir``::

    FAIL  power        7 of 8 items passed, 814 s
            fail period/scan_clk: the workload test=workload,seed=1 runs scan_clk at 1.054 ns, and the mode func signs it off at 10 ns; pass the bench that period in power.workload

The partition's power comes from the top's bench, where the pin now
carried the core clock in the functional mode, while the partition's
clocks sign ``scan_clk`` off at 10 ns in shift mode alone. The run was
stopped once the cause was known.

The content of 04c7911
----------------------

Each ``scan_clk`` pin now takes the core clock through a clock gate that
opens in scan mode (``g_scan_clock[p].u_gate``), so the pin stays low in
the functional mode. The clock stage builds the H without the four gates,
then moves each gate beside the buffer that drives its partition's
``core_clk`` pin, on that buffer's input net::

    scan clock: g_scan_clock[0].u_gate.u_gate on partition_delay23204 beside partition_tree23194, which drives u_plane0/core_clk
    scan clock: u_plane0 scan_clk at 399.1 ps, core_clk at 368.5 ps in shift_slow
    scan clock: u_plane0 scan_clk at 249.6 ps, core_clk at 235.8 ps in shift_fast

The gate is 30 ps slower than the buffer at the slow corner and 14 ps at the
fast one, which the hold cells on the partition's synchronizer inputs cover.
Sign-off's ``power`` and ``ir`` checks of the partition then pass
(9.45 mW), and the bench, coverage and mutants checks of the top pass on the
new RTL.

============================== ============= =============
Figure (router's timer)        6ddf6b0       04c7911
============================== ============= =============
Synthesized cells              63,657        62,732
Placed cells, final            84,847        82,859
Cell area, final               12,784.6 um2  12,368.7 um2
SLVT share                     22.3%         20.8%
Setup, CORE_CLK (SS)           +60.7 ps      +33.9 ps
Hold, CORE_CLK (SS / FF)       +22.4 / +10.2 +22.4 / +10.1
                               ps            ps
Hold, SCAN_CLK shift (SS / FF) +22.4 / +10.2 +23.4 / +10.1
                               ps            ps
Global route overflow          3 edges       6 edges
(before the detailed router)
Detailed route violations      1, then 0     0
                               after the ECO
============================== ============= =============

The global route left a few edges short of a track on both, which the
detailed router resolved.

Own checks of 04c7911
---------------------

``make -k checks`` on the build of 04c7911 passed every check: scan (104
chains of the top, 18 of the partition), four-state, Vt (SLVT 20.7% at the
top, 11.6% over all levels), clocks (44 rows), flat timing (72 rows) and Gray
buses (128 rows). The rows that bound the release::

    func   slow    CORE_CLK   registers  setup  49345      0        33.9    0.0     pass
    func   fast    CORE_CLK   registers  hold   47080      0        10.1    0.0     pass
    shift  slow    SCAN_CLK   registers  hold   74378      0        27.7    0.0     pass
    shift  fast    SCAN_CLK   registers  hold   74378      0        9.6     0.0     pass
    slow   CORE_CLK   all       21380  550.2  482.3  67.9  ...  600  100  pass
    slow   CORE_CLK   rseq_top  16008  538.9  482.3  56.6  ...  600  80   pass

Not run here: sign-off's whole run of 04c7911, which the record run
``signoff_record_9`` gives.
