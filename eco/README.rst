Functional ECOs
===============

A functional ECO changes the logic of a signed-off top without rebuilding it.
The frozen RTL, bench and flow scripts stay as they are, so make still builds
the release's database exactly. The ECO's RTL, model and bench changes are
patches in ``eco/NAME/``, and its layout is a script on the release's final
top database. Each stage writes under ``build/rseq_top_NAME`` and starts again
only when the content of its inputs changes, as the flow's stages do.

ECO 1 (``eco/eco1/``) is the one functional ECO so far, and release 1.2 is
its result. Its make rules stand in ``eco/eco.mk`` of release 1.2's commit
(fc243d1), from which it is rebuilt. Release 1.3 carries its change in the
RTL, so main applies no ECO, and the scripts below stay for the next one.

Stages
------

================ ==================================== ==========================================
Stage            Script                               Result
================ ==================================== ==========================================
source           ``eco.mk`` (fc243d1)                 patched copy of ``rtl/``, ``model/`` and
                                                      ``tb/`` and sign-off's design file for it
synthesis        the flow's synthesis script          netlist of the patched RTL
patch            ``netlist_patch.py``                 cells, registers and connections to add
route            ``apply_patch.tcl``                  the patch in the release's final database,
                                                      placed, repaired and routed
eco              ``flow/common/eco.tcl``              the flow's ECO stage on the extracted routes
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

ECO 1 placed new cells. A later change that fits in a few gates can instead be
made in the metal layers alone, on the spare groups that every level carries
from its floorplan (``flow/README.rst``, Spare cells). The base layers then
stay as they are, and no cell is added, removed or moved. No such ECO has been
made yet, and this section gives the method that its script would follow.

The change is mapped onto the spare masters first: the cone of each changed
pin is written in NAND2, NOR2, INV, AOI22, OAI22 and XOR2 gates, ICG for a new
clock gate and SDFH for a new register. Each gate then takes a spare of its
master from the group nearest to the mean place of its drivers and loads,
which ``build/LEVEL/floorplan/spares.txt`` lists with every cell's place. A
group's cells are used before the next group's, so that the new wires stay
short, and a group more than one grid pitch away is taken only when the
nearer ones have run out of that master.

The connections change as follows:

* The used cells and their group's tie net lose dont_touch, since the
  database refuses to disconnect a pin of a kept cell or net.
* Each used input comes off its tie and goes onto its new net. An output gets
  its loads. The old driver of a changed pin is disconnected from it.
* A spare flop's clock pin comes off its tie and goes onto the leaf net of
  the nearest ungated register of the core tree, which adds one pin to that
  net. Its ``D`` goes onto the new logic, while ``SI`` and ``SE`` stay tied,
  so it stays off the scan chains.
* A tie that is left without a load stays in place, since removing it would
  change the base layers.
* Every touched net (new, cut or reconnected, tie nets included) loses its
  routed wires and is routed again incrementally: global routing is started
  incrementally, the wires are destroyed, global routing is ended and detailed
  routing follows. The used cells get dont_touch again.

The ECO writes the names of the spares that it uses into a list of its own,
and the spare checks hold only the unused spares to their ties. The used cells
keep their names, places and masters, which sign-off's frozen placement
compares.

Sign-off of such an ECO gets its own configuration with the level's limits and
a ``[frozen]`` table that starts from the release's final DEF:

.. code-block:: toml

   [frozen]
   start = "build/rseq_top/final/rseq_top.def"
   keep = ["placement", "base_layers", "clock_tree", "ports", "pins", "outline"]

``placement`` fails on any start cell that moved or was removed, and
``base_layers`` on any cell, fill included, that is not the same cell in the
same place, so together they hold the ECO to the metal layers. ``clock_tree``
is left out of ``keep`` when a spare flop is used, since the flop joins a leaf
net, and the ECO's own clock figures hold that leaf instead. The ECO's
targets are 0 cells added, 0 moved and 0 resized, with the release's timing
figures held.
