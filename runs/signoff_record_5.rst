Sign-off record runs of release 1.3
===================================

Two runs with ``--record`` wrote the rows of ``runs/signoff.csv`` that the
release run compares with, on the build of ``hold_spares_1``, at four threads.

The first was one ``make signoff SIGNOFF_FLAGS=--record`` at commit ca6291a
with the layouts already built. The partition passed every check::

    SIGNOFF PASS rseq_plane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    figures: ... cell_area_um2=3023.4 wire_length_um=76742 power_mw=9.4499 period_ns=1.054 setup_slack_ns=0.2657 hold_slack_ns=0.000352 ...

The top failed two checks and passed the 27 others, DRC and LVS among them::

    FAIL  electrical   11 of 13 items passed, 1052 s
            fail slew/func/SS: 16 pins over; worst u_core.stage3_header[0]$_SDFF_PP0_/SE 0.364 ns (at most 0.32), fanout15749/A 0.364 ns (at most 0.32)
    FAIL  slack        40 of 42 items passed, 1055 s
            fail hold/func/FF: -0.001385 ns (at least 0), u_core.g_plane[0].u_buffer.g_slice[0].row_register[114]$_DFF_P_/QN to u_core.g_plane[0].u_buffer.g_slice[0].u_ram.u_macro/wd_in[114]; 3 of 32079 endpoints miss, by 0.001473 ns in all
    SIGNOFF FAIL rseq_top (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Both misses are places where the router's timer on its own extraction had
passed the layout. The router read +5.3 ps of hold at that write-data pin.
On ``net682``, a BUFx2 (``rebuffer682``) that drives 18 scan enable pins
over 148 um of wire, it read 172 ps of slew. The open timer reads 379 ps on
the router's own parasitics and 364 ps on sign-off's, whose net capacitance
is within 8% of the router's, so the gap is the delay calculation on this
resistive net and not the extraction. The top's ECO stage now repairs hold to
10 ps and slew to 272 ps on the extracted routes, and gives each driver of
the scan enable's tree whose net runs longer than 100 um a BUFx6f or INVx4
(commit bf01c07). It strengthened 18 drivers and added 173 hold cells, and
the open timer then read 211 ps at the worst pin and no slew over the limit.
The partition's ECO settings are unchanged, and its layout is the same file
for file.

The second run took the top's checks that hold the recorded figures and the
two that had failed, on the repaired layout::

    signoff run signoff/rseq_top.toml -j 4 --only bench,size,placement,routing,parasitics,corners,slack,electrical,power,levels,sdc,constrained,exceptions --record

It ended ``SIGNOFF PARTIAL rseq_top (not signed off): 13 passed``, every
check that it ran passing, slack with 42 of 42 items and electrical with 13
of 13, and wrote the top's 14 recorded figures:

================================ ============================ ============================
Figure                           First run (before the fix)   Second run (repaired top)
================================ ============================ ============================
setup slack (SS)                 +49.6 ps                     +49.0 ps
hold slack (FF)                  -1.4 ps                      +4.1 ps
cell area                        8,848.7 um2                  8,857.0 um2
placed cells                     58,194                       58,347
power, workload                  152.98 mW                    152.99 mW
wire length                      1,203,120 um                 1,203,535 um
synthesized cells                41,647                       41,647
================================ ============================ ============================

The project's own checks passed on the repaired layout too (``make checks``:
scan 104 and 18 chains, four states, Vt, clocks 44 rows, flat timing 72 rows,
Gray buses 128 rows). The DRC, LVS, IR drop, clock, gate simulation, mutant
and coverage checks of the repaired top were not run here; the release run
(``signoff_release_5``) runs every check on it.
