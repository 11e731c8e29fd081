Functional ECOs
===============

A functional ECO changes the logic of a signed-off top without rebuilding it.
The frozen RTL, bench and flow scripts stay as they are, so make still builds
the release's database exactly. The ECO's RTL, model and bench changes are
patches in ``eco/NAME/``, and its layout is a script on the release's final
top database. Each stage writes under ``build/rseq_top_NAME`` and starts again
only when the content of its inputs changes, as the flow's stages do.

ECO 1 (``eco/eco1/``) placed new cells on release 1.1's top, and release 1.2
is its result. Its make rules stand in ``eco/eco.mk`` of release 1.2's commit
(fc243d1), from which it is rebuilt, and release 1.3 carries its change in
the RTL. ECO 2 (``eco/eco2/``) is made in the metal layers alone, on release
1.3's spare cells, and release 1.4 is its result. Its rules are
``eco/eco.mk``, which the Makefile of release 1.4's commit (f231cd6)
includes, and release 1.5 carries its change in the RTL. On main the build
and CI run no ECO: the patches, the change and the ECO scripts stay as the
record of releases 1.2 and 1.4, and each runs from its own commit. So do
their sign-off rows: ``rseq_top-eco1`` and ``rseq_top-eco2`` stand in
``runs/signoff.csv`` at fc243d1 and f231cd6, and main's copy holds only the
two levels that main builds. ``signoff/rseq_top_eco2.toml`` is ECO 2's
configuration, read by ``eco.mk`` at f231cd6. The
bench patch of ECO 2 stays in use, as ``tests/bench/status_flags.patch``,
beside release 1.5's ``tests/bench/hole_runs.patch``.

Stages
------

================ ==================================== ==========================================
Stage            Script                               Result
================ ==================================== ==========================================
source           ``eco.mk``                           patched copy of ``rtl/``, ``model/`` and
                                                      ``tb/`` and sign-off's design file for it
synthesis        the flow's synthesis script          netlist of the patched RTL, the reference
                                                      of the equivalence check
patch (ECO 1)    ``netlist_patch.py``                 cells, registers and connections to add
route (ECO 1)    ``apply_patch.tcl``                  the patch in the release's final database,
                                                      placed, repaired and routed
route (ECO 2)    ``spare_patch.tcl``                  the change on the spares of the release's
                                                      final database, routed
eco              ``flow/common/eco.tcl``              the flow's ECO stage on the extracted
                                                      routes, which a metal-only change skips
final, GDS       ``flow/common/finish.tcl``,          database, DEF, netlist, parasitics, GDS
                 ``flow/common/gds.py``
equivalence      the flow's equivalence rule          final netlist against the patched RTL
frozen table     ``frozen_table.py``                  sign-off's ``[frozen]`` table
================ ==================================== ==========================================

How the patch is found
----------------------

No tool computes a functional patch, so ``netlist_patch.py`` compares the
release's final netlist with the netlist of the patched RTL. Both are
simulated on the same 16,384 random values at every register output, port
and macro pin, which match by name, since synthesis keeps register names. An
input pin of a register, macro or partition, or an output port, whose value
differs between the two, or that only the new netlist has, is changed. Scan
outputs and clock pins are left out: the chains and the clock tree exist only
in the layout.

For each changed pin the new netlist's fan-in cone is copied back to nets
that the release already carries, found by equal values. A net that is almost
always 0 or 1 on random values is never matched, since two such nets can agree
on every pattern and still differ; its driver is copied instead. The
equivalence check of the final netlist against the patched RTL is the proof,
so a wrong match would fail there.

How the patch goes in
---------------------

``apply_patch.tcl`` works on the release's final database with its
extraction:

* New registers are scan flops. Each goes into the top's own chain of the
  nearest register of its clock, just ahead of that register, and no chain
  grows by more than a set share of its length.
* Each new register hangs on an existing leaf net of its clock, chosen among
  leaves that arrive a margin ahead of the latest register, in rows that are
  not crowded, and it is placed beside that leaf's buffer.
* The copied gates start at the mean place of their neighbours, and global
  placement then moves them alone, with every old cell locked. Legalization
  puts them on free sites, and fill comes out and goes back where they land.
* The repair of the patch buffers its nets and sizes its own cells on
  placement parasitics, with every old cell kept as it is. Old cells that a
  buffer pushes aside go back to their places.
* Gates that only the replaced logic read are removed, then the gates that
  only they read. Registers, clock gates and macros are never removed.
* The changed nets lose their wires and are routed again incrementally. Where
  they overflow, the new cells on the crowded edges move and are legalized
  again, for a few rounds. An overflow that is left after the rounds stops
  the stage, unless it lies on at most a set number of edges and only against
  the capacity that the layer adjustments hold back, with tracks free on each,
  which the global router itself accepts. The stage then checks that no old
  cell moved or changed size.

The flow's own ECO stage follows on the extracted routes, and repairs what it
finds as it does for every level.

Metal-only ECOs on the spare cells
----------------------------------

A change that fits in a few gates can be made in the metal layers alone, on
the spare groups that every level carries from its floorplan
(``flow/README.rst``, Spare cells). The base layers then stay as they are,
and no cell is added, removed, moved or resized. ECO 2 is the first such
change, and ``spare_patch.tcl`` makes it from a description of its own
(``eco/NAME/change.tcl``):

* The gates are written in the spare masters (NAND2, NOR2, INV, AOI22,
  OAI22, XOR2, ICG and the scan flop), each with the signal on every pin.
* Anchors are the nets of named pins in the release's final netlist. A tree
  anchor also stands for the nets behind its buffers, and an inverted tree
  for those behind an odd number of inverters, and each gate reads the one
  nearest to it.
* A cut moves a gate's output onto a net of its own, and the change drives
  the old net, whose loads stay as they are.
* Gates go in clusters, and each cluster takes the group nearest to the
  cells that it joins by pin anchors and cuts, among the groups with a free
  spare of every master that it needs. A cluster on a long path (a repeater,
  say) stands at a set share of the way between two other places instead.

``spare_patch.tcl`` then works on the release's final database:

* The used cells and their group's tie nets lose dont_touch, since the
  database refuses to disconnect a pin of a kept cell or net, and get it back
  once routed.
* Each used input comes off its tie and goes onto its net, and each output
  onto its new net. A flop's ``SI`` and ``SE`` stay tied, so it stays off the
  scan chains. Its clock pin goes onto the nearest ungated leaf net of the
  core clock that arrives within a set window of a named register, on the
  release's extraction, so that its short paths keep the skew of the logic
  around it.
* A tie that is left without a load stays in place, since removing it would
  change the base layers.
* The stage stops if any cell was added, removed, moved or resized.
* Every net whose pins changed, tie nets and the clock leaves included, loses
  its wires and is routed again incrementally. An overflow beyond the
  capacity that the layer adjustments hold back stops the stage, since no
  cell may move to relieve it. A few edges over the adjusted capacity, with
  tracks free on each, are left to the detailed router.

The flow's ECO stage sizes cells and adds buffers, so a metal-only change
skips it, and the final stage reports its timing. The stage writes the used
spares to ``spares_used.txt``, and the spare checks take that list
(``SPARES_USED``) and hold the used spares to their places alone.

Sign-off of the change has its own configuration with the level's limits and
a ``[frozen]`` table that starts from the release's final DEF:

.. code-block:: toml

   [frozen]
   start = "build/rseq_top/final/rseq_top.def"
   keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]

``placement`` fails on any start cell that moved or was removed, and
``base_layers`` on any cell, fill included, that is not the same cell in the
same place, so together they hold the change to the metal layers. The spare
flops that the change clocks join leaf nets, so they are listed under
``except``, which ``frozen_table.py --metal`` writes. The ECO's targets are 0
cells added, removed, moved and resized, with the release's timing, clock and
drop figures held.
