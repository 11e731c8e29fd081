ECO 1: buffer-full drops by plane
=================================

The status cell gave only the block's total of cells dropped because their
plane's buffer was full (word 13), and words 28 to 31 read zero, so a
controller could not tell which plane backs up. ECO 1 puts plane p's count of
such drops in word 28 + p. Each count is 32 bits, wraps, clears at core reset
and counts exactly the events that word 13 counts, one cycle after them as
word 13 does, so words 28 to 31 sum to word 13 modulo 2^32 in every status
cell. Every other word, port and behaviour stays as it is.

================ =========================================================
Patch            What it touches
================ =========================================================
``rtl.patch``    ``rtl/top/rseq_status.sv``: four held drop flags and four
                 32-bit counts, and status words 28 to 31 (132 registers)
``model.patch``  the reference model's status cell, words 28 to 31
``tb.patch``     the bench's status checks: words 28 to 31 against the
                 model and their sum against word 13 in every status cell
================ =========================================================

The RTL patch applies to the frozen RTL of release 1.1 (commit e672154), the
other two to ``model/`` and ``tb/`` of release 1.2. At release 1.2's commit
(fc243d1), ``make eco1-source`` applied all three to a copy under
``build/eco1/src`` and wrote sign-off's design file for it, so that make
rebuilt release 1.1 exactly beside the ECO. From release 1.3 on, the three
changes stand in ``rtl/``, ``model/`` and ``tb/`` themselves, and the patches
are kept here as the record of release 1.2.

The layout side is described in ``eco/README.rst``, and its make rules in ``eco/eco.mk`` of fc243d1, and the settings of this
ECO's patch stage are in ``settings.tcl``. ``frozen.toml`` is written by
``eco/frozen_table.py`` after the ECO's layout; sign-off holds the committed
copy to the one just built.
