rseq_top, closure of the IR drop, the clock skew and the hold buffers
=====================================================================

Runs 11 to 16 took the top of ``rseq_top_route_10`` to its closure layout.
Each ran the flow on four threads from the stage that changed, and was read
with sign-off's IR check (``--only ir``), the project's clock and flat timing
checks and the flow's stage reports. The partition under runs 11 and 12 is
that of ``rseq_plane_route_4``; runs 13 to 15 take the partition with its
own lane trees and scan order (``runs/hold_buffers_1.rst``), and runs 15 and
16 also a hold cell at each of its synchronizer inputs.

IR drop
-------

With the corrected memory figures (a 64x256 macro at its view's clock energy
plus 0.45 mW, a smaller macro at its view alone), ``rseq_top_route_10`` read
1.95% on VDD and 2.58% on VSS against the top's 2.5%, both at the control
island. The worst VSS point was the link table of plane 0. Its macro grid's
M5 straps cover about 8.5 um of the table's middle, and the table was placed
so that they met two VDD straps of M6 but only one VSS strap, with 4 V5 vias
on VSS against 8 on VDD::

    fail drop/VSS: 2.5821 % (at most 2.5), 18.1 mV at u_core.g_plane[0].u_engine.u_link.u_macro (185.755, 35.28)

Run 11 centres each link table a quarter pitch from an M6 strap, where each
rail has one strap 1.25 um and one 3.75 um from its middle, and both rails
get 8 V5 vias. The seed table stays centred on a VSS strap. The drop is then
set by the seed table on both rails::

    pass drop/VDD: 1.9063 % (at most 2.5), 13.3 mV at u_core.u_seed.u_seed_table.u_macro (190.315, 100.416)
    pass drop/VSS: 1.8566 % (at most 2.5), 13 mV at u_core.u_seed.u_seed_table.u_macro (190.315, 100.032)

That is under the 2.2% aimed at, so the memories' clocks were not gated: it
would have been an RTL change after the freeze without a miss behind it.

Clock skew
----------

The clock check now names the latest and earliest sink of each row. On
``rseq_top_route_10`` the top's own 79.1 ps at the slow corner ran from the
buffer memory of plane 0, slice 0 (the earliest sink, 464 ps on a reading of
the final parasitics) to the egress entry registers of slice 1 (543 ps). The
registers alone spread over 33 ps, and the memories' lead scattered by
+/-16 ps around its 40 ps aim, because extraction put their tap chains 25 to
37 ps sooner than the global-route estimate that they were hung on.

Two changes address it. The register tree is built with a skew bound of
20 ps (the router's own option, ``tools/hooks/tree_options.tcl``), and each
memory is aimed at its feeders' mean less 40 ps, but no further than a skew
room of 60 ps ahead of the latest register on the estimate. The shift mode
gives the same sinks at the top, since one mux feeds both trees.

=========== ======================= ========= ========== ================== ==============
Run         Change                  Top skew  All levels Insertion (SS)     Hold buffers
=========== ======================= ========= ========== ================== ==============
route_10    as landed               79.1      79.1       540.0              13,986
route_11    tree bound 20 ps        81.3      81.3       532.7
route_12    and skew room 55 ps     60.7      60.7       531.4              17,915
route_13    room 60 ps, new         63.2      72.8       566.3              8,493
            partition and scan
            order
=========== ======================= ========= ========== ================== ==============

Skew in ps at the slow corner (the fast corner reads 41 to 47 ps), from
``make check-clocks``. The lead that the skew room leaves the memories is
smaller than before (about 26 ps against the registers' mean instead of
40 ps), and route_12 took 3,900 more hold buffers on memory inputs. The scan
order by clock branch then took away about 7,700 scan-hop buffers
(route_13).

Flat hold in shift mode
-----------------------

Flat timing on route_12 missed hold in shift mode at the egress data outputs
(-85.7 ps). Their budget counts from the mean scan clock arrival, which the
flat netlist takes over the partitions' registers too, so the flat check now
lists port paths without a verdict and sign-off judges the ports at each
level (``checks/README.rst``, Flat timing).

On route_13 the register paths missed by 2.6 ps at the fast corner, at the
Gray pointers into the core of plane 2's lanes 1 and 2. The partition's new
lane trees put the lane registers about 60 ps sooner, so its lane-to-core
synchronizers held less margin. Aiming the scan_clk pins closer to the
core_clk pins (route_14) turned it round: the read pointers out of the core
then missed by up to 19.2 ps where a scan_clk pin came last. No aim at the
top suits both directions, since the top balances the two pins only to one
delay buffer (14 to 30 ps on the estimate). Route_15 gives every synchronizer
input of the partition's buffers one HB1xp67 hold cell (68 a partition), the
same on every bit of a bus, and keeps the top's aim of route_13. There the
read pointers of plane 0, whose scan_clk pin stopped 17.4 ps late on the
estimate, still missed by 9.3 ps at the slow corner::

    u_plane0/g_lane[0].u_buffer.read_gray[2]$_DFFE_PP_ -> u_plane0/g_lane[0].u_buffer.u_read_pointer_sync.first_stage[2]$_DFF_PP0_ -9.3

The balance stops with scan_clk anywhere from 12 ps early to one delay buffer
late, so route_16 gives the read pointers HB3xp67 instead (about 45 ps at the
slow corner against 22 ps). Flat timing then passes in both modes at both
corners, with the worst register path at +8.7 ps in shift mode and +9.7 ps in
the functional mode (fast corner).

============================ ============ ============ ============ ============
Flat hold, registers (ps)    route_13     route_14     route_15     route_16
============================ ============ ============ ============ ============
shift, slow                  pass         -19.2        -9.3         +16.5
shift, fast                  -2.6         -7.8         pass         +8.7
func, fast                   +5.6                      +6.4         +9.7
============================ ============ ============ ============ ============

Results
-------

=============================== ============== ==============
Figure                          route_10       route_16
=============================== ============== ==============
top cells (no taps or fill)     68,920         61,132
hold buffers, top / partition   13,986 / 4,311 8,861 / 995
flow setup / hold at SS (ps)    91.3 / 19.5    77.1 / 32.4
CORE_CLK skew, top (SS)         79.1           70.4
CORE_CLK skew, all levels (SS)  79.1           71.0
CORE_CLK insertion (SS)         540.0          542.0
IR drop VDD / VSS               2.35% / 3.21%  see the sign-off run
=============================== ============== ==============

The top's skew of 70.4 ps is 0.4 ps over the 70 ps aimed at, and within its
80 ps limit. A smaller skew room would take it under, at the cost of more
hold buffers on the memory inputs; it was not tried again. The ECO stage
found 16 slew misses on route_15 (a net over 320 ps at the slow corner) and
cleared them in two rounds with one buffer and 16 resized cells; on route_16
it found none.

What was not checked on these runs: the whole sign-off (the closure run from
an empty build folder took that, ``runs/signoff_closure_1.rst``), and the
Gray-bus report, which the closure run makes.
