rseq_top, the first routed top at sign-off
==========================================

This run took the macro gap and the balance on fresh global routes from
``rseq_top_route_1``, and went from the floorplan to the final files and the
GDS in about four minutes on four threads. Global routing used 16.1% of the
tracks with no overflow, its tightest spot at 118% of what detailed routing
can fill (in the slice-0 channel), and the router ended with no marker.
Sign-off's timing groups then ran on the final DEF::

    signoff run signoff/rseq_top.toml -j 4 --only slack,electrical,clocks --out build/rseq_top/signoff-timing

They took 55 minutes, 3,280 seconds of it in the clocks group::

    FAIL  electrical   11 of 13 items passed, 790 s
            fail slew/func/SS: 6 pins over; worst u_core.u_egress.g_entry[2].g_slice[3].u_gate.u_gate/SE 0.3535 ns (at most 0.32), u_core.g_plane[3].u_buffer.g_slice[3].u_gate.u_gate/SE 0.3525 ns (at most 0.32)
            fail slew/shift/SS: 6 pins over; ...
    PASS  slack        42 of 42 items passed, 791 s
    PASS  clocks       10 of 10 items passed, 3280 s
    figures: period_ns=1.054 setup_slack_ns=0.055102 hold_slack_ns=0.000108

Test enables of the clock gates
-------------------------------

The six pins over the slew limit are test enables of clock gates. The
clock-tree stage moves every gate to the middle of its registers, up to
182 um from where placement left it, and the wire on its test enable grows
by as much. ``scan_en`` is held constant in both modes, so neither the repair
at global route nor any other repair looks at that net's slew. Each moved
gate's test enable now takes repeaters (BUFx8) from beside its driver, one
every 110 um.

The first version of that fix found no test enable at all in
``rseq_top_route_3``: it looked for the ``scan_en`` port among the startpoints
of each gate input, and a port without an input delay is no startpoint. The
script now walks back from the pin through buffers and inverters to the port,
and found all 36.

Thin hold at the ports
----------------------

The worst hold, 0.1 ps at the fast corner in the functional mode, runs from
``scan_in[92]`` to the first register of its chain. The flow's own timing of
the final database gave its worst port path 16.3 ps of hold and its worst
hold 6.9 ps, on a scan hop between two egress registers. The port budgets count from the mean clock
arrival, which sign-off takes from its own extraction, so a port path moves
by more than a path between two registers. Nothing was changed for it, and
``rseq_top_route_3`` records where it went.

GDS with the partition
----------------------

The merged GDS held 86 cells named after another cell with ``$1`` added: the
partition's GDS brings its own copies of the standard cells and of its DEF's
vias, and the reader kept them beside the top's. ``flow/common/gds.py`` now
moves every instance of such a copy to the cell of that name when the two
match shape for shape, and deletes the copy. A standard cell whose copy
differs stops the merge. The first version compared only the size and the
children of the two cells. When it was given a copy of the partition's GDS
with a shape added to ``INVx1_ASAP7_75t_L``, it passed, so the comparison now
takes every shape, and the same input stops the merge::

    gds: INVx1_ASAP7_75t_L$1 differs from INVx1_ASAP7_75t_L

The stricter comparison also showed that three vias of the partition's DEF
(``VIA_VIA23_1_3_36_36``, ``VIA_VIA34_1_2_58_52`` and ``VIA_VIA45_1_2_58_58``)
share their names with vias of the top's DEF but not their shapes. The first
version had put the top's vias in their place inside the partitions. Such
vias now stay as their own cells, and the top's GDS holds 201 cells. The
partition's own GDS has no copies and is written as before.

Not run: the other sign-off groups (the integrator runs them), and the flat
clock check, which ran on ``rseq_top_route_4``.
