rseq_top, the grid over the control island and the scan clock
==============================================================

``rseq_top_route_4`` left two misses: the static IR drop (6.50% on VDD and
5.77% on VSS against the top's 2.0%) and flat hold in shift mode (up to
-165 ps at about 2,000 endpoints). Runs 5 to 10 took the top from the
floorplan to GDS each time, in five to nine minutes on four threads, and
each was judged with sign-off's IR check alone (``--only ir``, 16 minutes)
and the project's flat timing script. Run 6 stopped in the clock tree stage
and is not listed. The partition under runs 7 to 10 is the one of
``rseq_plane_route_4``, with the sync header in clause 49's order.

IR drop
-------

Sign-off's voltage maps (``ir/VDD.voltage.csv``, binned by 20 um) showed
where the drop came from at each step:

* The seed and link macros had one M6 strap of each rail, at one edge. Only
  two of the seed table's six M5 straps reached it on VDD, and the macro's
  current ran along its own M4 pins (6.5% against 1.0 to 1.8% around it).
  Run 5 put M6 at 5 um and the control macros' M5 straps at 1.08 um.
* The whole south edge read 3 to 4.8% on VSS. Its row's VSS rail lay on the
  die's edge, where the grid generator put no via. Run 8 leaves the first
  and last rows out of the core.
* M6 carried the seed table's current 2.5 um to the next M7 strap. Run 7 put
  M7 at 5 um as well, and run 8 centres a macro under 10 um on a VSS strap.
* Moving the VSS bumps to the VDD bumps' rows (run 7) put them between two M8
  straps, and the mean VSS drop tripled. On the layout of run 8 the VSS
  bumps at (50 + 50i, 30 + 50j) um, on an M8 and M9 crossing, brought it
  back (14.2 mV to 4.7 mV mean).

==================== ========= ========= ======================================
Run                  VDD       VSS       Worst place
==================== ========= ========= ======================================
route_4              6.50%     5.77%     seed table, link table (plane 1)
route_5              3.02%     4.59%     seed table, south edge row
route_7              2.46%     5.36%     seed table, south edge row
route_8              2.37%     5.04%     seed table, link table (plane 0)
route_8, VSS bumps   2.37%     3.24%     seed table, link table (plane 0)
on M8 crossings
==================== ========= ========= ======================================

On the last of these, every standard cell is within the limit (worst 1.59%
on VDD and 1.93% on VSS) and only the control island's memories are over
it::

    fail drop/VDD: 2.3717 % (at most 2), 16.6 mV at u_core.u_seed.u_seed_table.u_macro (190.315, 100.128)
    fail drop/VSS: 3.2399 % (at most 2), 22.7 mV at u_core.g_plane[0].u_engine.u_link.u_macro (185.755, 34.992)

Sign-off counts each memory at its Liberty power plus the specification's
figure (``power.macro_mw``). The kit's memory views charge 1.345 pJ on each
clock edge, 2.55 mW a clock pin at 948.66 MHz, so a link or seed table draws
3.3 mW where the specification gives 0.6 mW, a queue table (two clock pins)
5.8 mW, and a buffer macro 5.7 mW for 3.0 mW. The 25 memories count 131.6 mW
of the block's 201 mW that way, against 53.4 mW at the specification's
figures. Of the seed table's
16.6 mV, 6.7 mV lie between the macro and the grid beside it, in proportion
to its own current. This item stays open (``signoff/pending``).

Scan clock
----------

Reading the paths of ``rseq_top_route_4`` showed what the shift-mode misses
were: paths from a partition's lane domains into its core domain, about 2,000
of them, whose launch clock came from the partition's ``scan_clk`` pin and
whose capture clock came through the core mux and the whole core tree::

    188.6 ^ u_plane0/g_lane[1].u_buffer.drop_gray[3]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
    329.7 ^ u_plane0/g_lane[1].u_buffer.u_drop_count_sync.first_stage[3]$_DFF_PP0_/CLK
    -120.2   slack (VIOLATED)

The clock tree stage now balances each ``scan_clk`` pin against its
``core_clk`` pin in the shift mode (Floorplan and clocking, Clock
structure). The versions of that step, and what flat timing then found:

======== ============================================ ============== ==============
Run      Balance                                      Shift, slow    Shift, fast
======== ============================================ ============== ==============
route_4  none                                         -165.3 (1742)  -120.3 (2238)
route_5  delay buffers, placement estimate            -26.9 (161)    -28.5 (233)
route_7  delay buffers, global-route estimate         -2.3 (7)       -8.3 (94)
route_8  as route_7                                   -29.4 (224)    -6.4 (107)
route_9  each buffer legalized before the next read   -50.0 (200)    -3.5 (5)
route_10 a trunk of its own to each pin, then as      pass           pass
         route_9, stopping under 12 ps
======== ============================================ ============== ==============

Worst slack in ps, with the failing endpoints in brackets. In runs 5 to 9 the
estimates missed the extracted gap by 15 to 170 ps. In run 9 the reason was
plain: placement's repair had strung BUFx2 cells 100 um apart along
``scan_clk``, which the functional mode sees as an ordinary input, and
extraction found them 170 ps slower than the global-route estimate. The
remaining misses of runs 7 and 8 were the egress data outputs against the
flat mean clock arrival, and read-pointer synchronizer inputs where a lane
clock came late.

Results
-------

============================== ========== ========== ========== ==========
Figure                         route_4    route_8    route_9    route_10
============================== ========== ========== ========== ==========
cells (no taps or fill)        70,211     68,567     68,956     68,920
standard-cell area (um2)       9,854.7    9,583.5    9,537.3    9,533.1
flow, setup at SS (ps)         93.8       52.0       78.9       91.3
global-route overflow          0          0          0          0
router violations              0          0          0          0
============================== ========== ========== ========== ==========

The flow's worst hold on ``rseq_top_route_10`` is +7.9 ps (CORE_CLK, fast
corner). The drop at the memories was not read again on it before its whole
sign-off run, which gives the figure.
