Directed tests of the full-buffer drop counts, status words 28 to 31
====================================================================

Each plane's count of cells dropped because its buffer was full (ECO 1,
``rtl/top/rseq_status.sv``) is checked by the bench only in status cells
taken after the drops have settled. Its counts reach 47 at most, and no
run drops a cell in the cycle before a core reset (``eco1_bench``). So a
count one cycle ahead of word 13, a stuck high bit, a count that saturates
and a held drop flag without its reset all pass the bench.
``tests/cases/drop_counts`` adds three directed tests for these cases.

How the tests work
------------------

The tests drive ``rseq_core`` at its row inputs, as the latency test does,
with ``eg_ready`` high. After reset they set ``SKIP_CYCLES`` to 65535 and
enable sources 0 and 2, whose first cells are due on planes 1 and 3. We send
source 0's cells on planes 0, 2 and 3 and source 2's on plane 1, so no cell
is ever due, every cell stays queued and each plane is full after 64 cells.
Every later cell on a plane is a full-buffer drop, and the test knows
exactly which cells those are. Status requests go on plane 0 between its
cells, since a configuration cell takes no slot, and status cells leave at
once while the planes drop.

Every status cell is held exactly to a cycle model of the counts. The test
reads each plane's drop event (the ``full_hole`` that word 13 counts) inside
the design and the cycle in which the egress captures the status words
(``stage3_status``). A drop of cycle n reaches the counts at edge n + 2, so a
cell captured at the end of cycle n must show every drop of cycle n - 2 and
earlier, in words 28 to 31 and in word 13, and their sum must equal word 13.
Each drop event must also follow the last row of a cell that the test sent
into a full plane, within 8 cycles (it comes after 2), and no such cell may
go without its event. Once the rows stop, a status cell must show exactly
the drops that the test sent on each plane since the last preset. Every
status cell must also show the free slots that the test expects and zero in
words 6 to 12 and 14, so nothing was emitted, skipped or refused.

============= =================================================================
Test          What it does
============= =================================================================
during_drops  Drops on all four planes with different spacings (24, 40, 33 and
              30 drops) and 28 status requests between plane 0's cells, the
              last ones after the other planes' last drops. At least one cell
              must be captured in the cycle of a drop, and one with a drop
              held for its count
wrap          Presets through the hierarchy (``full_drop_count[p]`` and word
              13's counter, set to their sum): a bit pattern, a few drops, its
              inverse and a few drops, so that each bit from 6 to 31 of every
              count is seen set and clear. Then each plane 3 + 3p drops short
              of 2^32, 16 drops each, with status cells across the wrap
reset_drop    One drop on each plane in the same cycle n, then the core reset
              first sampled at the edge after cycle n, n + 1 and n + 2, each
              followed by a status cell that must read 0. At n + 1 the held
              drop flags must be set when the reset comes. Then 1 to 4 drops
              counted from zero
============= =================================================================

The wrap test's status cells read, for plane 0, ``fffffffd fffffffe ffffffff
00000000 00000001`` and so on to ``0000000d``, and for plane 3 from
``fffffff4`` to ``00000004``.

Runs
----

The tests pass on the RTL of 3caf10b (``rtl/`` is unchanged since), on cores
12 to 14::

    THREADS=3 taskset -c 12-14 tclsh tests/cases/drop_counts/run_drop_counts.tcl

============= ======= ============ ==========================================
Test          Cycles  Run time     Last status cell, words 28 to 31 and 13
============= ======= ============ ==========================================
during_drops  720     0.006 s      18, 28, 21, 1e and 7f
wrap          878     0.007 s      0d, 0a, 07, 04 and 22
reset_drop    2,004   0.015 s      01, 02, 03, 04 and 0a
============= ======= ============ ==========================================

The runner prints ``DROP_COUNTS PASS``. In ``during_drops`` 8 of the 28
cells were captured with a drop held for its count and 24 in the cycle of a
drop. The build takes 25 to 32 seconds with three threads, which is most of
the test's time.

Hand-made faults
----------------

``--fault NAME`` copies ``rtl/`` to ``build/drop_counts/fault_NAME/``, changes
one line of ``rseq_status.sv`` there, rebuilds and runs the three tests. It
exits 0 only when the fault's own test fails with its own message, and a
change that does not apply or a build that fails counts as not caught.
``--fault all`` ran the five faults in 130 seconds::

    THREADS=3 taskset -c 12-14 tclsh tests/cases/drop_counts/run_drop_counts.tcl --fault all

================= ============================== ============ ===========================================
Fault             Change                         Failing      First message of the fault's test
                                                 tests
================= ============================== ============ ===========================================
held_reset        ``full_drop_held`` loses its   reset_drop   reset_drop: cycle 1101: status cell 1:
                  reset                                       word 28 is 00000001, expected 00000000
stuck_bit         bit 29 of plane 1's count      wrap         wrap: cycle 556: status cell 8: word 29 is
                  stuck at 0                                  8aaaaa81, expected aaaaaa81
saturate          each count holds at            wrap         wrap: cycle 711: status cell 18: word 28 is
                  ``32'hFFFF_FFFF``                           ffffffff, expected 00000000
early_count       counts take ``full_hole``      during_drops during_drops: cycle 445: status cell 3:
                  without the held flag, one     and wrap     word 29 is 00000005, expected 00000004
                  cycle ahead of word 13
total_held_reset  the event register of word     reset_drop   reset_drop: cycle 1101: status cell 1:
                  13 and the other counters                   word 13 is 00000004, expected 00000000
                  loses its reset
================= ============================== ============ ===========================================

Each message follows ``DROP_COUNTS FAIL:``. The held flag without its reset
passes the reset at offset 0, where the drop never reaches the flag, and
fails at offset 1, where the test stops, so offset 2 was not run with it. The last fault is release 1.1's word 13
counter built the same way, which ``eco1_bench`` also lists as unseen.

We ran sign-off's twelve bench runs (``tb/run_bench.sh`` with the plusargs
of ``design.json``) on copies with ``early_count`` and with ``stuck_bit``.
All 24 runs passed, so the bench misses both. ``held_reset`` survives the
bench according to ``eco1_bench``, and a saturating count differs only at
2^32 - 1, which the bench never reaches. Neither was run on it again.

Not checked
-----------

The tests stand at ``rseq_core`` and drive its reset directly, so the top's
reset synchronizer and ``core_rst_n`` at the pin are not part of them. They
read three signals inside the design and write the counts through the
hierarchy, so they cannot run on a netlist. They ran in Verilator only, not
in the four-state simulator. A stuck-at-1 bit and a fault in another plane's
high bits were not made by hand: a stuck-at-1 bit fails every exact cell,
and the presets show every bit of every count set and clear, but only the
faults in the table were run.
