Release 1.3 layout: hold cells at their cause, and spare cells
==============================================================

Release 1.3 lays out both levels again with ECO 1 in the RTL and spare-cell
groups at both levels, and takes the top's hold cells back to their causes.
Release 1.2's top held 9,419 hold cells, 7,880 of them at memory write data
(``hold_cells_1``). Every trial below is a build of both levels from the RTL
at four threads, judged at the clock-tree stage on the fast corner with the
hold classes that the stage now writes (``cts/hold_before_setup.rpt``,
``cts/hold_before.rpt`` and ``cts/hold_cells.rpt``), and then to the final
database. Hold cells are the instances named ``hold*``, as in earlier records.
The figures of the last build are the router's own extraction, at commit
ca6291a. Sign-off's figures of the same layout are in ``signoff_release_5``.

Causes and fixes
----------------

The first build, ECO 1 folded in and nothing else changed, gave 4,947 hold
cells at the tree stage and 6,553 in the final top. Each fix below was
judged on the next build, in this order.

============================================== ============ ============ =================
Change                                         Tree stage   Final top    Kept
============================================== ============ ============ =================
ECO 1 folded in, release 1.2's flow            4,947        6,553        (baseline)
Repairs on global routes, delay cells freed    4,613        \-           yes
before the setup repair
Write register branches delayed to the latest  5,090        \-           no
register, memory lead 60 ps
Spare groups, flops on the core clock root     6,716        \-           replaced
Spare flops off the trees                      4,805        6,383        yes
ECO stage steps the tap driver down            \-           5,610        yes
Hold repair only under its margin, setup       2,878        3,090        yes
repair on failing paths
ECO stage's own hold margin (5 ps, extracted)  2,826        3,095        yes
Top ECO stage at 10 ps, strong scan enable     2,826        3,242        yes
drivers (after the first sign-off run)
============================================== ============ ============ =================

**Estimate of the repair.** The tree stage balances the top's memory taps on
global routes, but repaired hold on placement estimates, which price the
last tap wire into each memory clock pin at about twice its extracted delay.
A level whose trees are balanced on global routes now repairs on them
(``repair_estimate`` in ``flow/rseq_top/backend.tcl``); the partition keeps
placement estimates, on which its trees are balanced. The delay cells are
freed before the setup repair, which mends hold on the paths that it
changes and had strung BUFx2 and BUFx4 chains on 306 write-data pins.
Memory-data endpoints under the margin fell from 3,333 to 2,345.

**Write register branches (dropped).** The idea was to bring each slice's
write registers, which sit behind a clock gate of their own, up to the
latest register with a delay buffer in front of the gate, so that the
memories' lead over their write data grows without adding skew. One BUFx2
in front of a gate added 22 to 28 ps where the shortfall was 9 to 24 ps, so
the branches overshot the latest register, which went from 571 to 607 ps on
fresh routes. The memory targets follow the latest register, so the lead
did not grow, the tree stage took 5,090 hold cells and its setup estimate
fell to -48 ps. The script was not kept.

**Spares on the tree.** The first spare groups put their flops on the core
clock root, so that the tree builder would cluster them. It drew a branch to
every grid point: the register tree's mean went from 557 to 592 ps at SS,
the memory taps landed up to 22 ps past their targets, and the tree stage
took 6,716 hold cells. The spare flops now stand off the trees with their
clock pins tied low (see Spare cells below).

**ECO stage's delay buffer.** On the extracted routes the ECO stage found
four memory clock pins 65 to 72 ps ahead of the latest register, past its
64 ps room, and put a BUFx2 in front of each::

    eco: u_core.g_plane[3].u_buffer.g_slice[1].u_ram.u_macro/clk at 474.2 ps, 72.3 ps ahead of the latest register at 546.6 ps
    eco: memory_skew24871 in front of u_core.g_plane[3].u_buffer.g_slice[1].u_ram.u_macro/clk
    [INFO RSZ-0032] Inserted 1136 hold buffers.

Each buffer added about 65 ps, which put those memories 11 to 23 ps behind
their own write registers, and their inputs took 1,136 hold cells. The
stage now steps the tap's last driver down one size at a time and keeps the
first size inside the room, with the delay buffer as the last resort. BUFx8
to BUFx5 served for all four (55 to 62 ps ahead afterwards), and the round
took 363 hold cells.

**Padding beyond the margin.** The router's hold repair also pads ends that
already meet its margin, and its setup repair sizes every cell for slack and
area, on paths that met too. With both restricted (``tools/hooks/
repair_options.tcl``) the memory-data endpoints take one delay cell each
where they took one to three (2,561 of 2,769 end pins take one). On the
partition the global route stage's repair went from 299 cells to 3, and the
top's tree stage resized 3,077 cells (1,687 to another Vt) in its setup
repair where it had resized 3,768 (2,540). The extracted hold then came to +0.8 ps
in the partition's shift mode (``scan_in[11]`` to a lane register, a long
wire that global routing priced 9 ps slower than extraction), so the ECO
stage now counts a hold end under 5 ps on the extracted routes as a miss and
repairs it to that margin. It added 1 cell in the partition and 7 at the
top.

The classes of the final top (``make hold-cells``, fast corner)::

    class                          cells  cells by master
    memory data                     2977  BUFx2 119, BUFx4 52, HB1xp67 531, HB2xp67 878, HB3xp67 851, HB4xp67 546
    memory address and control         0
    partition ports                   54  BUFx2 1, BUFx4 1, HB1xp67 7, HB2xp67 4, HB3xp67 25, HB4xp67 16
    scan hops                         75  HB1xp67 45, HB2xp67 11, HB3xp67 10, HB4xp67 9
    other                             31  HB1xp67 25, HB2xp67 1, HB3xp67 4, HB4xp67 1

The class script counts 3,137 cells, the 3,095 ``hold*`` cells and port
buffers that a repair turned into delay cells.

Before hold repair at the tree stage, 2,386 memory-data endpoints were under
the 10 ps margin at the fast corner (mean -3.2 ps, worst -22.9 ps), against
3,904 in release 1.2 (worst -65.2 ps). The memories lead the registers that
feed them by 33.3 ps at SS on the mean (24.3 to 40.1) and 12.5 ps at FF (3.9
to 20.6) in the final top, where release 1.2 had 27.5 ps (-10 to 46) and
8.9 ps (-3 to 18). The lead is still set by the skew room at SS, and the
memories' 50 ps hold comes from their typical view at every corner, so the
write data still takes one delay cell a pin at the fast corner.

Spare cells
-----------

``flow/common/spares.tcl`` places the groups at the end of the floorplan on
a grid centred on the core, each at the free row span nearest its grid
point, never in a macro halo, a placement blockage or a row piece under
14 um. Each group holds two SDFHx1 (the design's scan flop), two each of
NAND2x1, NOR2x1 and INVx1, one each of AOI22x1, OAI22x1, XOR2x1 and ICGx1,
and two TIELOx1 that tie every input, the flops' clock pins included.
Outputs are open, every spare is fixed and dont_touch, and the floorplan's
list (``floorplan/spares.txt``) is checked at the end of every stage.

========== ===== ====== ===== ===================================
Level      Pitch Groups Cells Share of the final cells
========== ===== ====== ===== ===================================
rseq_plane 20 um 12     168   1.0% (16,499)
rseq_top   30 um 51     714   1.2% (57,690)
========== ===== ====== ===== ===================================

The spare flops are off the clock trees and off the scan chains. On the
trees they cost the top 35 ps of insertion and about 2,000 hold cells (see
above). In the chains they would need their scan pins wired, and a metal
fix that used one would have to cut and stitch its chain again, while a
flop with a tied ``D`` adds no fault coverage. A fix that uses a spare flop
joins its clock pin to the nearest ungated leaf net (``eco/README.rst``).
The flow's checks allow an unclocked register only at a spare flop's clock
pin, which was seen to fail on a register without a clock::

    check failed: registers without a clock: {g_lane[0].u_buffer.u_core_reset_sync.u_sync.first_stage$_DFF_PN0_/CLK}

Sign-off's early checks pass with them (constrained, 19 of 19 items).

The spares cost the partition hold cells that we did not trace to the end.
With the same scripts, the partition without spares took 1,002 hold cells
and with them 1,273 to 1,298, at a pitch of 20 or 30 um and with or without
the spare flops. The extra cells stood at the row-data outputs on the south
edge, whose inverters the setup repair had swapped to SLVT. The repair
options above took the partition back to 977.

Before and after
----------------

Router's extraction of the final databases (release 1.2: release 1.1's
partition and ECO 1's top).

================================= ================= =================
Figure                            Release 1.2       This build (ca6291a)
================================= ================= =================
Top setup / hold (SS / FF)        +25.9 / +12.5 ps  +52.3 / +5.3 ps
                                  (sign-off)
Partition setup / hold            +292.1 / +8.6 ps  +258.1 / +9.6 ps
                                  (sign-off)
Hold cells, top / partition       9,419 / 995       3,095 / 977
Top hold cells: memory data,      7,880, 138, 98,   2,977, 0, 54,
control, partition ports, scan,   257, 1,053        75, 31
other
Top cells, area                   63,530,           57,690,
                                  9,544.8 um2       8,826.7 um2
Spare groups / cells (top)        0 / 0             51 / 714
================================= ================= =================

The first whole sign-off run of this layout then failed the top's hold at a
memory write-data pin (-1.4 ps) and slew on one scan enable net, where the
router's timer had passed both. The top's ECO stage now repairs hold to
10 ps and gives the scan enable's long nets strong drivers, which took the
top to 3,242 hold cells (``signoff_record_5``). Sign-off's figures of the
final layout, power, IR drop, flat timing, skew, insertion, wire length and
the longest chain among them, are compared with release 1.2's in
``signoff_release_5``.

Not checked
-----------

The partition's rise with spares was not traced past the row-data outputs.
The write register branches were tried with one delay buffer size only. No
metal-only ECO has used a spare. The memory lead at FF was not aimed at
directly, since the skew room binds at SS.
