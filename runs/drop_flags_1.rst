Buffer-full flags in status word 0: bench and directed tests (drop_flags_1)
============================================================================

ECO 2 puts plane p's buffer-full flag in bit 16 + p of status word 0. In
every status cell the flag must be 1 exactly when word 28 + p has moved since
the previous status cell, or since core reset (Abeokuta-RSEQ interface,
Status cell). The bench change in ``eco/eco2/tb.patch`` checks that in every
status cell of every run. The bench takes no status cell close to a
drop, though, and its runs drop cells on all four planes at once, so the
timing at the capturing edge and the planes' order need the directed tests
in ``tests/cases/drop_flags``. Everything below was run on cores 8 to 11 with
four threads, on the copy that ``make eco2-source`` patches under
``build/eco2/src``, with other work on the machine.

Timing at the capture
---------------------

A hole of cycle n is held at edge n + 1 and counted at edge n + 2, and the
flag is set at that same edge. A status cell captured at the end of cycle S
reads the words during S. The capturing edge S + 1 clears the flag, and a
drop that the count takes at that edge sets it again.

============= =================== ========================= ====================
Drop in cycle Counted at edge     Cell captured at S        Next status cell
============= =================== ========================= ====================
S - 2         S                   flag 1, count moved       flag 0
S - 1         S + 1, the capture  flag 0, count unchanged   flag 1 (set wins)
S             S + 2               flag 0, count unchanged   flag 1
============= =================== ========================= ====================

Only the drop of S - 1 meets the clear at one edge, so only it tells a flag
whose set wins from one whose clear wins.

How the tests work
------------------

The tests drive ``rseq_core`` at its row inputs as ``tests/cases/drop_counts``
does. Sources 0 and 2 are enabled but never due, so every plane fills after
64 cells and every later cell is a full-buffer drop. The test reads
``full_hole``, ``stage3_status``, ``free_count`` and the configuration's
pending status request inside the core.

Each status cell is checked for word 0 bits 31:20 at zero and bits 7:0 at
127, for words 28 to 31 against a cycle model of the counts, for their sum
against word 13, for flags equal to the counts' movement since the previous
cell (or zero after a core reset), and for flags equal to the value that the
test gives for that cell. A plan places status captures, drops and a core
reset at chosen cycles relative to a capture S. The test first measures the
latencies (6 cycles from a status request's last row to its capture, 2 from
a dropped cell's last row to its drop, 4 from the rise of ``eg_ready`` to a
held capture), and after each plan it fails unless every drop and capture
came in its planned cycle.

A status request and a plane 0 cell share plane 0's rows, so a plane 0 drop
at S - 1 or S - 2 of a capture that its own request sets would need two
cells on the same rows. For those cases the test stops the egress, fills it
with five status cells and sends one more request, which waits for room. Its
capture then comes 4 cycles after ``eg_ready`` rises, whatever plane 0
carries.

============== ===============================================================
Test           What it does
============== ===============================================================
capture_edge   Each plane alone drops one cell at S - 2, S - 1 and S of a
               held capture, 12 plans. The cell at S must show 1 << p only for
               S - 2, and the status cell 12 cycles later only for S - 1 and S
back_to_back   Requests in consecutive plane 0 cells, captured at S and S + 4.
               Plane 1 drops at S - 2 and S + 2, plane 2 at S - 1, plane 3 at
               S + 3 and plane 0 at S + 4. The three cells show 0010, 0110
               and 1001 (planes 3 to 0), then two cells without drops 0000
reset_between  A status cell, then drops on plane 1 at R - 30, plane 2 at
               R - 2, plane 3 at R - 1 and plane 0 at R, where R is the
               first cycle of core reset. The first cell after the reset must
               read 0000 with counts of zero. After a new fill, plane 2 drops
               at S - 1 and the next cell shows 0100
all_planes     Every plane drops in one cycle, at S - 2, S - 1 and S of a held
               capture, and the cells show 1111 where one plane would show 1
============== ===============================================================

Results on the patched RTL
--------------------------

``make CPUS=8-11 THREADS=4 drop-flags`` printed::

    DROP_FLAGS capture_edge PASS
    DROP_FLAGS back_to_back PASS
    DROP_FLAGS reset_between PASS
    DROP_FLAGS all_planes PASS
    DROP_FLAGS PASS

============== ======= ============ =========
Test           Cycles  Status cells Run time
============== ======= ============ =========
capture_edge   1,324   92           0.011 s
back_to_back   556     13           0.006 s
reset_between  1,109   20           0.010 s
all_planes     703     29           0.007 s
============== ======= ============ =========

The target took 30 to 45 seconds in three runs, nearly all of it the
simulator's build. A plan's log line reads, for example,
``capture_edge: plane 0 drops at S - 1: captures at 0 12, drops on planes 0
to 3 at -1, none, none, none``.

Hand-made faults
----------------

``make CPUS=8-11 THREADS=4 drop-flags-faults`` copies the patched ``rtl/``
to ``build/drop_flags/fault_NAME``, changes ``rseq_status.sv`` there and runs
the four tests. Its two runs took 3 minutes 10 seconds and 5 minutes 29
seconds for six faults, and each fault was caught by its own test with the
same message both times. Each message follows ``DROP_FLAGS FAIL:``, and the
flags and movements are printed for planes 3 to 0.

=============== ============================= ============= ==========================================
Fault           Change                        Failing tests First message of the fault's own test
=============== ============================= ============= ==========================================
clear_wins      a capture clears the flag     all four      capture_edge: cycle 625: status cell 21:
                even when a drop sets it                    flags 0000, while the counts of planes 3
                                                            to 0 moved 0001
never_cleared   a capture does not clear the  all four      capture_edge: cycle 491: status cell 3:
                flag                                        flags 1111, while the counts of planes 3
                                                            to 0 moved 0000
reset_kept      the flag loses its reset      reset_between reset_between: cycle 681: status cell 9:
                                                            flags 0110, while the counts of planes 3
                                                            to 0 moved 0000
swap_planes_1_2 word 0 takes plane 2's flag   capture_edge, capture_edge: cycle 751: status cell 34:
                as bit 17 and plane 1's as    back_to_back, flags 0100, while the counts of planes 3
                bit 18                        reset_between to 0 moved 0010
swap_planes_0_3 the same with planes 0 and 3  capture_edge  capture_edge: cycle 544: status cell 13:
                                                            flags 1000, while the counts of planes 3
                                                            to 0 moved 0001
held_reset      ``full_drop_held`` loses its  reset_between reset_between: cycle 681: status cell 9:
                reset                                       word 31 is 1, expected 0
=============== ============================= ============= ==========================================

In ``capture_edge`` each plane drops alone, so any flag that shows in
another plane's bit is caught, and every pair of planes is told apart, not
only the two pairs made by hand. ``all_planes`` cannot tell planes apart and
passes both swaps. ``held_reset`` is the drop-count fault of the same name.
The flag is set from the held register, so after the reset the flag and the
count move together and the flag's own rule still holds. Only the count's
check against zero catches it.

Bench
-----

``make CPUS=8-11 THREADS=4 eco2-ci`` gave ``PASS bench 32 of 32 items
passed`` and ``SIGNOFF PARTIAL``, in 1.0 minutes and again in 1.6 after the
last text change. The runs whose status cells saw drops show them all set
once and then clear::

    errors:       status cell 40 checked (3326 cells emitted, 46, 46, 46 and 47 dropped by full planes, flags 1111)
    backpressure: status cell 48 checked (3818 cells emitted, 10, 19, 27 and 10 dropped by full planes, flags 1111)

Every other status cell of the twelve runs shows 0000.
``make CPUS=8-11 THREADS=4 function-rseq_top_eco2`` passed lock, design,
bench, coverage and mutants in 9 minutes 35 seconds (SIGNOFF PARTIAL, since
only those were asked for).

============== ================================================================
Check          Result
============== ================================================================
bench          32 of 32 items
coverage       lines 99.175 % (721 of 727), branches 97.578 % (282 of 289)
mutants, all   28 of 30 caught, 1 other proved equivalent
mutants,       20 of 20 caught, 1 other proved equivalent
control
============== ================================================================

The two survivors are those of earlier releases (``rseq_ram_64x28.sv`` line
17 and ``rseq_arbiter.sv`` line 116). One drawn mutant fell on the flags,
``full_drop_flag[2]`` stuck at 1, and ``stale_marker`` caught it.

On release 1.3's ``rtl/`` with the patched bench and model
(``build/eco2/unpatched.json`` and a copy of the ECO's sign-off
configuration with that design, output in
``build/signoff-function/rseq_top_eco2-unpatched``), the bench fails two runs
of twelve, where the flags read zero::

    FAIL  bench        30 of 32 items passed, 57 s
    test=errors,seed=7: 5920.9 ns cycle 5617: buffer-full flag of plane 0 is 0, while word 28 went from 0 to 46
    test=backpressure,seed=10: 6655.5 ns cycle 6314: buffer-full flag of plane 0 is 0, while word 28 went from 0 to 10

The same twelve runs were made on each faulty copy above, with a scratch
script kept out of the repository that writes a design file for the copy.

=============== ================================================================
Fault           Bench result
=============== ================================================================
clear_wins      all 12 runs pass: missed
never_cleared   errors and backpressure fail, ``buffer-full flag of plane 0 is
                1, while word 28 went from 10 to 10`` in backpressure
reset_kept      core_reset fails, ``buffer-full flag of plane 0 is 1, while
                word 28 went from 0 to 0``. The scan clock item also fails,
                since core_reset is the one run that toggles ``scan_clk``
swap_planes_1_2 all 12 runs pass: missed
swap_planes_0_3 all 12 runs pass: missed
held_reset      all 12 runs pass: missed
=============== ================================================================

Not checked
-----------

The bench misses a clear that wins, any swap of planes and the held
register's reset. Its planes fill only while ``eg_ready`` is low, so no
status cell is taken just after a drop, and every run that drops cells does
so on all four planes between two status cells. Only ``make drop-flags``
sees these faults, and CI runs it on every landing.

The directed tests stand at ``rseq_core`` and drive its reset directly, so
the top's reset synchronizer and ``core_rst_n`` at the pin are not part of
them. They read signals inside the core, so they cannot run on the ECO's
netlist, and they ran in Verilator only. Two captures can never be closer
than four cycles, since a status request takes a whole plane 0 cell. Plane
0's drops at S - 1 and S - 2 are tested only against a held capture. No
fault was made that sets a bit of 31:20, though every cell checks them.
