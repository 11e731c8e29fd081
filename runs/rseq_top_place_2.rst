rseq_top, placement with the partition's views
==============================================

This run read an abstract and a timing view per corner written from the
placed partition (88.614 x 59.940 um), each view in a run of its own and
from the partition's constraints without ``set_driving_cell``. The views were
written in a scratch folder, since the flow had no target for them then. The
patched scripts and the lifted chain limit of ``rseq_top_place_1`` still
applied.

Two faults showed. The grid check stopped global placement on
``PSM-0069 Check connectivity failed on VDD``: the seed table, 6 um tall,
stood between two VDD straps on M6, which repeat every 10 um, and only its
VSS pins reached the grid. A macro under 10 um tall is now centred halfway
between a VDD and a VSS strap. The timing views also turn the partition's
reset paths into setup checks at its reset pins, which the reset ports,
without an input delay, left unconstrained (``There are 20 unconstrained
endpoints``). Each reset port now has an input delay of 0 on the clock of its
domain, with the one-period bound and the hold false path as before.

With setup repair after legalization, two groups of paths still failed:

======================================================= ============ =========
Path                                                    Worst (ps)   Endpoints
======================================================= ============ =========
``eg_ready`` to ``u_status.count``                      -149.4       14
``u_config.restart_request`` to the seed table address  -26.3        1
======================================================= ============ =========

The seed table's address path ran 290 um, from the configuration and seed
logic in the north-west of the row-bus band to the seed table at the bottom
of the island's east stack. Its last two inverters drove 17.9 and 19.9 fF.
Configuration cells arrive on plane 0, so that logic sits towards plane 0,
and the seed table now tops the island's west stack, next to it.

The ``eg_ready`` paths are 25 gates of a 32-bit counter's increment, behind
520 ps of input delay. The wires on them are short, and placement can't
help. The specification lets ``eg_ready`` drive only the egress clock gates
and the queue pointers, and the count of emitted cells must take the transfer
from a register.
