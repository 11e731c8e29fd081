Bench: lane skew and ppm, and the two surviving mutants of the top
==================================================================

The requirements ask for a testbench run with random lane skew of up to
three blocks and +/-100 ppm on every lane, showing no lost or reordered cell
for any source. The bench's run ``skew_ppm`` does this (``tb/README.rst``,
Runs outside sign-off). It sends all 32 sources at line rate for 28,000 core
cycles. One plane, chosen by the seed, gets a lane at exactly +100 ppm that
leads and a lane at exactly -100 ppm that lags by three blocks at the pins,
and every other lane has its own rate within the range and up to three
blocks of skew. All runs below are of commit dfb5507 with uncommitted bench
changes.

Where it runs
-------------

``skew_ppm`` is not in the bench list of ``design.json``, which sign-off
runs in CI. The list already holds twelve runs, the most sign-off takes: a
thirteenth fails its design check (``fail bench/runs: 13 runs (at most
12)``). The run also simulates 31 us, against 3 to 18 us for the others.
It takes 10 s on the RTL alone, where the whole list takes 23.5 s of its
40 s, and about six minutes on the netlists, which sign-off's gate-level
check would repeat from four starts on two netlists. So it runs from
``tb/bench.mk``: ``make bench-own`` (RTL and final netlists, the last step
of ``make signoff``) and ``make -j 3 bench-seeds`` (100 seeds, outside CI).

Seed 1, RTL and final netlist
-----------------------------

``make bench-own THREADS=1`` ran seed 1 on the RTL and on the final netlists
of both levels (``build/rseq_top/final/rseq_top.v`` with the partition's
``rseq_plane.v``, kit cell models, zero delay, random start values), in 16
minutes. Both passed with the same figures, since the bench's traffic
depends only on the seed::

    plane 2: lane 11 at +100 ppm leads, lane 10 at -100 ppm lags by up to three blocks
    plane  rows   skew low  skew high (periods of the slowest lane, at the pins)
        2  24006    2.0003     3.0000
    slips of lane 11 against lane 10: 5 blocks in 23752 lane periods
    throughput 0.8481 cells per cycle over 28000 cycles
    cells sent 24002, lost 0, out of order 0, other mismatches 0
    cells emitted 24002, cycles 29627
    BENCH PASS

Every one of the 32 sources sent between 672 and 816 cells and received all
of them in order. The final status cell matched exactly, so no elastic
buffer dropped a block and no plane lost alignment. The buffer fill is read
on the RTL only, by a checker bound into each buffer
(``tb/rseq_buffer_fill.sv``), because the netlist has no buffer module:

========================================== ========== ==========
Lanes (seed 1, RTL)                        Fill low   Fill high
========================================== ========== ==========
lane 11, +100 ppm, leading by three blocks 4          6
the other 15 lanes                         2 to 3     4 to 5
========================================== ========== ==========

The fill is the write pointer less the read pointer as the write side sees
it, of 8 entries, at every lane edge. The specification expects at most 7
at three blocks with no wire delay (Plane partition, Worst-case fill), and
the RTL shows 6.

100 seeds
---------

``make -j 3 bench-seeds THREADS=1`` ran seeds 1 to 100 on the RTL in four
minutes. The first sweep passed 18 of 100. Every failure was the bench's own
bound on the skew, which allowed 3.000001 periods where a plane showed
3.0001: the bench takes a block's pin time as its lane's edge plus that
lane's own period, so lanes 200 ppm apart show up to 0.0002 periods more
than their edges. The bound is now 3.001 periods, and the sweep passes 100
of 100:

=================================== ======================= =============
Figure over 100 seeds               Range                   Limit
=================================== ======================= =============
seeds that pass                     100 of 100
cells lost, out of order            0, 0                    0
slips, +100 against -100 ppm lane   4 to 6 (35, 54, 11)     3 at least
throughput                          0.8480 to 0.8482        0.845
skew high, plane of the two lanes   3.0000 to 3.0001        2.99 to 3.001
skew high, other planes             0.70 to 2.49            3.001
fill high, leading +100 ppm lane    6 in every seed         8
fill high, other lanes              4 to 5                  8
fill low, every lane                1 at least
=================================== ======================= =============

The lanes slip 4.75 blocks in the window, and counting whole edges of each
lane adds up to one more or one less at either end, so some seeds count 6.

Surviving mutants at the top
----------------------------

Sign-off's mutant check at the top left two survivors
(``signoff_rseq_top_1``):

* 22: ``rtl/common/rseq_ram_64x28.sv:17``, ``rst_n`` stuck at 1 in the seed
  table's chip enable.
* 23: ``rtl/top/rseq_arbiter.sv:116``, bit 8 stuck at 0 of the value that
  the loop over ``granted_any`` has built before source 1's term.

Mutant 22 enables the seed table in the first cycle of a core reset, where
a step is in progress. The top's specification (Memories) requires every
macro to be disabled then, but the table is written in full after every
reset, so no port shows it. A checker bound into every memory model
(``tb/rseq_macro_check.sv``) fails an assertion when a macro is enabled at a
core edge while ``core_rst_n`` is low outside scan mode. Sign-off's bench may
not hold it: with it in ``design.json`` the design check fails
(``fail bench/inside: 5 places where the bench reaches inside the design``).
So the checker runs only in ``make bench-own``. To give it something to see,
``core_reset`` now ends with a core reset timed at the frame ends of every
source (frames of 16 cells, all sources in rounds, the reset once eight last
cells have left), while the seed table still steps the others. We built
the bench by hand with the checker on sign-off's mutated netlist of the top
(its ``mutants/mutated.v``, which ``+signoff_mutant`` selects from). With
mutant 22 it fails seeds 1 to 10 of ``core_reset`` from a start of zeros, at
that reset (``Assertion failed in
rseq_tb.dut.u_core.u_seed.u_seed_table.u_macro.u_reset_check``), and with no
mutant they pass. From sign-off's start of ones, ``core_reset`` and
``frame_ends`` failed already at the first core edge. Sign-off's own count
does not change.

Mutant 23 cannot change an output. The value before source 1's term is
source 0's position when ``granted_any[0]`` is set, and 0 otherwise, and the
mutated term is used only when ``granted_any[1]`` is set. Both are set at
once only if two sources were granted in one cycle, but ``granted_any`` is
the registered AND of the round robin's one-hot grant, and the arbiter's
``one_grant`` assertion held in every run. The mutant is equivalent on every
reachable state, and sign-off's proof, which starts from zeros without that
invariant, left it undecided. No run was missing: ``frame_ends`` already took
source 0 past k = 2048. It now also takes the other 31 sources past k = 260,
so that bit 8 of k is set for every source, and mutant 23 still survives it.

=========================== ==================== ====================
Mutants                     Before (43e32e3)     After
=========================== ==================== ====================
top, all modules            28 of 30             28 of 30
top, control logic          20 of 20             20 of 20
partition, all modules      30 of 30             30 of 30
partition, control logic    20 of 20             20 of 20
=========================== ==================== ====================

Sign-off's function checks
--------------------------

``signoff run ... -j 3 --only lock,design,bench,coverage,mutants`` ran at
both levels with its own ``--out`` (``build/signoff-mutants/``), and
``--only gatesim`` at the top (``build/signoff-gatesim/``), on the final
netlists of the last layouts::

    rseq_top:   PASS  design       14 of 14 items passed, 6 s
                PASS  bench        32 of 32 items passed, 146 s
                PASS  coverage     3 of 3 items passed, 201 s
                PASS  mutants      2 of 2 items passed, 891 s
                PASS  gatesim      24 of 24 items passed, 1086 s
    rseq_plane: PASS  design       14 of 14 items passed, 7 s
                PASS  bench        20 of 20 items passed, 158 s
                PASS  coverage     3 of 3 items passed, 161 s
                PASS  mutants      2 of 2 items passed, 252 s

Every run of the list passes on the RTL and on both netlists from all four
starts. The longer ``frame_ends`` (18 us, was 6 us) and ``core_reset`` (11
us, was 9 us) bring the list to 23.5 s on the RTL, and each takes about 115 s
and 65 s on the final netlist. Coverage is unchanged: 99.2% of lines and
97.5% of branches at the top, 100% and 100% in the partition. The lock check
failed at both levels, because the project's ``signoff/*.limits.toml``
differ from the locked copies (planned cells, IR drop shares, the memories'
power and the die area goals), which this work does not touch.

Not checked
-----------

The buffer fill was not read on the netlists. The netlist runs were seed 1
of ``skew_ppm`` and seed 3 of ``core_reset`` only, with zero-delay cell
models. The skew figures come from the bench's own send times, not from the
design. The macro checker watches the reset pin, so it does not check the
two core edges after the release, while the synchronized reset still holds.
Sign-off's gate-level check ran at the top only, not at the partition. No
whole ``make signoff`` was run.
