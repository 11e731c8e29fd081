Channels between the partitions (floorplan_channels_1)
======================================================

The statement of work allows plain channels of 12 um at most between the
partitions, and the floorplan chapter places them 12 um apart. The top's
floorplan rounded each partition's x to the 0.432 um pin and site grid on its
own, so the pitch of 88.614 + 12.0 = 100.614 um became 233 x 0.432 =
100.656 um and every channel 12.042 um. The floorplan check measured no
channel, so nothing saw it.

The floorplan now rounds the pitch down to the grid once, 232 x 0.432 =
100.224 um, and places the row from a rounded start, which gives channels of
11.610 um within the frozen outline. The floorplan check measures the gap
between each two neighbouring partitions of a row and fails above the
level's ``channel_limit`` (12.0 um at the top, from the statement of work).

Seen to fail
------------

The new check was run on release 1.4's placed top, built from commit
f231cd6 in its own build folder, with the new ``check_floorplan.tcl`` and
the two settings copied in:

::

    pass macros         29 macros, 0 turned
    FAIL channels       4 partitions, channels 12.042, 12.042, 12.042 um, limit 12.0 {u_plane0-u_plane1 12.042} {u_plane1-u_plane2 12.042} {u_plane2-u_plane3 12.042}
    pass chains         32 chains, 13180 flops, 102 spare flops off them, longest 412

On release 1.5's placement the same check reads:

::

    pass channels       4 partitions, channels 11.610, 11.610, 11.610 um, limit 12.0

============================== ============= =============
Figure                         Release 1.4   Release 1.5
============================== ============= =============
Partition x (um)               24.624,       25.488,
                               125.280,      125.712,
                               225.936,      225.936,
                               326.592       326.160
Channel between partitions     12.042 um     11.610 um
============================== ============= =============

The partitions moved by at most 0.864 um. The partition check has no
partitions, and prints that it measured none.
