Release 1.6 top layout with the drain and link changes (release16_layout_4)
===========================================================================

One ``make rseq_top-final`` with four threads in a build folder under
``/var/cache``, on the RTL of 26fce78 with the realignment of f42cb65 (the
content of 558fac9), over release 1.3's partition, whose rebuilt netlist and
DEF are byte for byte those of ``release16_layout_3``. The run was stopped
in the detailed router, which did not converge.

=================================== ================ ================
Figure (router's timer)             04c7911          558fac9
                                    (layout_3)
=================================== ================ ================
Synthesized cells / registers       62,732 / 15,979  63,414 / 15,972
Setup, CORE_CLK at placement        +25.5 ps         +30.5 ps
Setup, CORE_CLK after the clock     met              -34.1 ps, 2
stage (SS)                                           endpoints
Global route overflow               6 edges          4 edges
Detailed route violations           0 after 12       262 after 21
                                    passes           passes, rising
                                                     and falling
=================================== ================ ================

The router's violations per pass::

    29845 10350 3511 1807 1201 746 574 550 548 475 410 331 380 380 336 308 289 334 291 388 262

Most of them (235 shorts, 226 spacing) lie on M2 and M4 in a window of
15 x 23 um at the north-west corner of the control island, just above the
seed table's pin edge (x 190 to 205 um, y 105 to 128 um). Placement put
1,453 cells with 180 um2 of area there, against 859 cells and 119 um2 on
``release16_layout_3``; the window's named cells are mostly the arbiter's.
The link macros now have the seed table's shape (14.63 x 6.00 um, with a pin
on every M4 track of their 6 um pin edge), which narrows the island's
middle from 57 to 44.7 um. The global route's repair also left setup short
by 0.73% of the period after its last step.

One change was tried on that corner: a partial placement blockage holding
the cells to 40% over 30 x 30 um above the west stack, made in the floorplan
after the taps. Detailed placement's check refused it, hard and soft alike,
because 63 fixed tap and end cells lie under it::

    [WARNING DPL-9532] 63 of them are fixed and lie under a placement blockage, first PHY_EDGE_ROW_389_5_Left_2234. Make the blockage -soft, or leave these cells out of it.
    [ERROR DPL-0033] detailed placement checks failed during check placement.

It was not committed. The next layout must thin the arbiter's cluster there
(for example with the blockage made before the taps) or give the stacks more
room, and meet setup after the clock stage, where the worst paths run from
``eg_ready`` to the egress clock gates' enables (-34.1 and -25.7 ps).
