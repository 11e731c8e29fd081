Release 1.6 top layout with the seed table at the foot of the west stack (release16_layout_5)
=============================================================================================

The layout of 558fac9 (``release16_layout_4``) did not converge in the
detailed router at the control island's north-west corner. Its global route
had warned of the same spot::

    [WARNING GRT-9012] 9% of the die asks for more than detailed routing can fill, up to 146% near (194.9, 101.5) um. With 9527 tracks over 115% ...

That point lies on the seed table's north-east corner. The window above its
pin edge (x 188 to 206 um, y 95 to 130 um) held 1,725 cells after the clock
stage, among them 127 of the arbiter's hole-level registers with their run
logic (big AO32, OA331, OA332 and OA222 gates), 107 hold buffers of the seed
table's inputs and 485 repair buffers. The cells took only 255 um2 of the
630 um2, so the trouble was the wires of the hole-level fan-in and the seed
table's pins meeting in one corner, not the cell density.

Two changes were run from the floorplan on, on the same netlist (558fac9's
synthesis, release 1.3's partition), with four threads:

* A target placement density of 0.50 instead of 0.60. It spread the logic
  and made the corner worse: up to 142% near (182.4, 112.9) um with 15,282
  tracks over 115%, and the run was stopped at global route. Not kept.
* The seed table moved from the top of the west stack to its foot, with the
  queue and link tables of planes 0 and 1 above it. Kept.

=================================== ================= =================
Figure (router's timer)             Seed table on top Seed table at the
                                    (layout_4)        foot (layout_5)
=================================== ================= =================
Global route, worst area            146% of tracks    119% before repair,
                                                      none over 115% after
Setup, CORE_CLK after the clock     -34.1 ps          +0.2 ps
stage (SS)
Setup / hold at global route (SS)   +12.3 / +24.8 ps  +33.6 / +30.1 ps
Detailed route violations           262 after 21      0 after 5 passes
                                    passes, stopped   (4 min 48 s)
Final setup, CORE_CLK (SS)          -                 +41.3 ps
Final hold, SS / FF                 -                 +20.9 / +10.1 ps
Placed cells, cell area             -                 85,039, 12,507.8 um2
CORE_CLK latest arrival (SS)        -                 545.0 ps
=================================== ================= =================

The ECO stage took the fast-corner hold from +3.2 to +10.1 ps. The seed
table's address path, which had missed setup at the bottom of the east
stack in an earlier floorplan, is met here with the table beside its engine's
side of the island.

``make checks`` on this layout passed every row: scan (104 chains at the
top, 18 in the partition), four-state, Vt, clocks (44 rows), flat timing (72
rows, shift-mode register hold +9.6 ps at the fast corner) and Gray (128
rows). Not run: sign-off, and the bench on the final netlist. The RTL is
558fac9's, which the next RTL changes replace, so this layout is not the
release's.
