ECO 2: buffer-full flags in status word 0
=========================================

Words 28 to 31 give each plane's count of cells dropped because its buffer
was full, so software that wants to know which planes dropped cells since its
last poll has to keep the counts. ECO 2 puts plane p's buffer-full flag in bit
16 + p of status word 0. The flag is 1 in a status cell exactly when word
28 + p has moved since the previous status cell, or since core reset for the
first cell after it. Bits 31:20 of word 0 stay zero, and every other word,
port and behaviour stays as it is.

The flag follows the count's own timing. A full-buffer hole of cycle n is
taken by the count at the edge that ends cycle n + 1, so it reaches word
28 + p in status cells captured at the end of cycle n + 2 or later, and the
flag is set at the same edge. The edge that captures a status cell clears
the flag, but a drop that the count takes at that edge sets it again, so set
wins over clear. Core reset clears it.

================ =========================================================
Patch            What it touches
================ =========================================================
``rtl.patch``    ``rtl/top/rseq_status.sv``: four flag registers, the
                 capture input and word 0; ``rtl/top/rseq_core.sv``: the
                 capture input from the last stage of the status cell
``model.patch``  the reference model's word 0
``tb.patch``     the testbench's status checks: bits 19:16 of every status
                 cell against the movement of words 28 to 31
================ =========================================================

The patches apply to ``rtl/``, ``model/`` and ``tb/`` of release 1.3 (commit
cd4173d). ``make eco2-source`` at release 1.4's commit (f231cd6) applies
them to a copy under ``build/eco2/src`` and writes sign-off's design file for
it. Release 1.5 carries the RTL and model patches in ``rtl/`` and ``model/``,
and its bench takes the bench patch as ``tests/bench/status_flags.patch``.

Layout
------

The change is made in the metal layers alone, on the top's spare cells
(``eco/README.rst``, Metal-only ECOs). ``change.tcl`` gives the gates, written
in the spare masters, and the nets of release 1.3's final netlist that they
join. The equivalence check of the final netlist against the patched RTL is
the proof that the gates and nets are the right ones.

The counts sit at the east end of the core and word 0 enters slice 0 of the
egress at the west end, about 350 um away, and every spare is a
single-strength cell. A first layout with the flag register beside the
egress and a chain of four inverters from the count missed setup by 24.6 ps
on that chain, with four slew misses up to 394 ps against 320. Each flag
register therefore stands about half way, and two chains of three
inverters carry the registered drop to it and the flag on to the egress.
Each chain has a whole cycle.

========================== ============================================
Gate                       Spares
========================== ============================================
flag register              the group's first flop, on the nearest
                           ungated leaf of ``CORE_CLK`` that arrives
                           within 10 ps of ``stage3_status``
next flag                  INV, AOI22, NOR2
word bit                   AOI22, INV at the egress
chains                     three INV from the count, three from the flag
========================== ============================================

That is 48 spares in 20 groups, 12 for each plane. ``settings.tcl`` holds
the stage's settings, and ``frozen.toml`` is written by
``eco/frozen_table.py`` after the layout, for sign-off's ``[frozen]`` table.
