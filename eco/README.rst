Functional ECOs
===============

A functional ECO changes the logic of a signed-off top without rebuilding it.
The frozen RTL, bench and flow scripts stay as they are, so make still builds
the release's database exactly. The ECO's RTL, model and bench changes are
patches in ``eco/NAME/``, and its layout is a script on the release's final
top database. Each stage writes under ``build/rseq_top_NAME`` and starts again
only when the content of its inputs changes, as the flow's stages do.

Stages
------

================ ==================================== ==========================================
Stage            Script                               Result
================ ==================================== ==========================================
source           ``eco.mk``                           patched copy of ``rtl/``, ``model/`` and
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
