Hold cells of the top by class
==============================

Release 1.2's top (``rseq_top_eco1``) holds 9,426 hold cells: the 9,419
``hold*`` cells and 7 port buffers that a later repair turned into delay
cells. Release 1.1's top holds 9,357. We sorted them with the procs of
``flow/common/hold_classes.tcl``. Each chain of hold cells is followed back to
its first other driver and forward to its end pins, and through any logic
behind those to the timing endpoints. ``checks/hold_cells.tcl`` ran them on
each final database with its SPEF.

For the slack before repair we ran release 1.1's clock tree stage again from
its placement (``place/rseq_top.odb`` of the release build) in a build folder
of our own, with a copy of ``flow/common/cts.tcl`` that calls the procs before
the setup repair, before the hold repair and after it. The run inserted the
same 950 and 7,090 cells as the release build's stage, and the repair's own
count of hold endpoints, 3,722, is the procs' count of endpoints under the
10 ps margin at that point. Release 1.2's top differs from release 1.1's only
by ECO 1 (its patch and the ECO stage's 78 hold cells), so this slack before
repair serves for both.

Classes
-------

Release 1.2's top, fast corner (both modes). Slack before repair has no hold
cells in place. Launch is the mean early arrival at the launching clock pin,
capture the mean arrival that the hold check takes at the endpoint.

========================== ======= ======== ============= ========= ========== ============= ==============
Class                      Cells   Release  Endpoints     Worst     Launch /   Final slack,  Final launch /
                                   1.1      under 10 ps   before    capture    worst / mean  capture (ps)
                                            before repair (ps)      before
                                                                    (ps)       (ps)
========================== ======= ======== ============= ========= ========== ============= ==============
memory data                7,880   7,870    3,904         -65.2     282 / 346  19.4 / 60.7   287 / 325
memory address and control 138     126      81            -34.5     284 / 358  30.8 / 63.0   287 / 323
partition ports            98      92       11            -1.9      \- / 16    20.1 / 40.4   208 / 213
scan hops                  257     231      26            -48.0     280 / 335  18.8 / 28.1   287 / 337
other                      1,053   1,038    2             9.4       274 / 324  22.1 / 43.3   287 / 334
========================== ======= ======== ============= ========= ========== ============= ==============

The memory data cells are 3,519 HB4, 945 HB3, 1,367 HB2, 1,136 HB1, 542 BUFx2
and 371 BUFx4, on 4,133 end pins (1,448 with one cell, 1,660 with two, 998
with three). The clock tree stage placed 7,757 of them, and 8,040 cells in
all. The global route stage's repair added 837, release 1.1's ECO stage 489
and ECO 1's 78. The other, scan and partition classes grew after the tree
stage (97, 40 and 11 cells there). Their endpoints are register D pins of
the planes' buffers (604) and of the egress outputs (546) behind AO221 and
AO21 gates, and scan inputs.

Memory lead
-----------

Lead is the mean arrival of the registers that feed a memory's inputs less
the arrival at its clock pin, over the 29 memory clock pins (late arrivals at
SS, early ones at FF, in ps).

====================================================== ================ ================
Layout and parasitics                                  SS mean          FF mean
                                                       (min, max)       (min, max)
====================================================== ================ ================
tree stage, global routes, against all registers (log) 31.0             not read
hold repair, placement estimates                       1.9 (-26, 39)    -14.3 (-35, 13)
release 1.1 final, extracted                           27.2 (-10, 45)   8.7 (-3, 18)
release 1.2 final, extracted                           27.5 (-10, 46)   8.9 (-3, 18)
====================================================== ================ ================

Causes
------

The hold repair runs on placement estimates, which price the last tap net
into each memory clock pin at about twice its extracted delay. On
``g_plane[3].u_buffer.g_slice[1]`` the net from ``memory_tap17194`` to the
clock pin takes 76.4 ps at a slew of 173.9 ps on the estimate, and 35.2 ps at
81.9 ps extracted (80.9 against 38.0 ps at SS). Over all memories the clock
pins come 23.9 ps later at SS and 19.2 ps later at FF on the estimate than
extracted (up to 51.5 and 39.5 ps), while their registers come 1.3 and 3.8 ps
earlier. So the repair saw no lead at all, and 3,904 of the 4,360 timed
memory data pins under the margin. With the final layout's clock arrivals in
place of the estimate's, 2,893 pins would be under it and the delay asked
would be 50.9 ns instead of 139.0 ns. Extracted, the memory data endpoints
keep 60.7 ps of slack on the mean against the 10 ps margin. The repair also
overshoots on its own estimate, by whole delay cells: the memory data
endpoints leave the tree stage with 31.8 ps on the mean.

The lead is aimed at SS, but hold is checked at FF, where the same tree gives
about a third of it (8.9 against 27.5 ps), and the memory's 50 ps hold comes
from one view at every corner.

The skew room limited the lead only a little. On the tree stage's fresh
routes the registers' mean was 555.7 ps and the latest 582.8 ps, a spread of
27 ps against the register tree's bound of 20. The room term set 27 of the 29
targets at 519.0 ps, 60 ps ahead of the latest register as it stood then, which trims
the aimed lead from 40 to about 37 ps. The memories then landed 5.6 ps past
their targets on the mean (19.3 at most), for 31.0 ps of lead against
the registers' mean.

Each memory data pin has a net and a root of its own (4,123 roots for 4,133
end pins), so no net that reaches several macros was repaired once per load.
Only five control nets reach several memories (five loads each). The count
follows the pins that fail and the delay each asks, 35.6 ps on the mean
before repair.

The setup repair mends hold on its own (322 endpoints, 950 cells) while the
delay cells are still barred, since they are freed only for the hold repair.
It put 908 cells on 306 memory data pins, about three BUFx2 or BUFx4 in a
chain each where one HB3 or HB4 gives the delay, and they stayed to the final
layout.

The rise of 1,651 memory input cells from ``rseq_top_route_10`` was not
traced. No build with the older partition views is left, and the release
builds all hold the same top.

Suggested fixes
---------------

Repair hold in the tree stage on global-route parasitics, as the tree
balances, or hang the last tap buffer beside each memory clock pin so that
the pin's net is short under any estimate. Neither moves a target, so the
insertion (578 ps latest register at SS) and skew aims are kept. Aim the
memory lead by the fast corner's arrivals, within the 70 ps SS skew within
the top, and hold the register tree's own spread to its 20 ps bound so that
the room stops trimming the lead. Free the delay cells before the setup
repair. The other, scan and partition cells come from the global route
stage's repair, where the same procs can be called before its hold repair.

Not checked
-----------

None of the fixes was tried. The FF lead uses the earliest arrival over all
scenes. The term that sets a memory's target is computed again on the
layout's own estimate, not on the tree stage's global routes (its log gives
those). A global route of our own on the placement gave registers 40 ps
later than the tree stage's log, so it was not used. The other class's skew
and the 1,651 rise were not traced.
