ECO 1 bench: each plane's full-buffer drops in status words 28 to 31
=====================================================================

ECO 1 gives each plane its own count of cells dropped because its buffer was
full, in status word 28 + p, so that the four words sum to word 13. The RTL
change is ``eco/eco1/rtl.patch``. The model and bench changes are
``eco/eco1/model.patch`` and ``eco/eco1/tb.patch``, which ``make
eco1-source`` applies with it to the copy under ``build/eco1/src``. All runs
below are of that copy with the bench of commit d95d8b0 (later commits change
only text), on four threads, with other work on the machine.

Which runs check the words
--------------------------

Every run already ends with an exact status cell, after its traffic has
drained. ``core_reset``, ``errors``, ``config``, ``frame_ends`` and
``stale_marker`` take more in mid-run. So no run needed a request added for
the new words. The patched bench checks words 28 to 31 in each of these cells.
In every cell their sum must equal word 13. In an exact cell each word must
equal the model's count for its plane. In a mid-traffic cell each word must
lie between the drops that the bench has settled on that plane and that
figure plus every cell the plane may still hold.

Before the ECO, only ``errors`` filled the planes. Two runs now fill them as
well. ``backpressure`` ends with ``eg_ready`` low for 500 cycles, and plane 3
takes no traffic in the last 150 of them, so the sources run ahead on planes
0 to 2 and the four counts differ. ``core_reset`` asserts its functional core
reset after 400 cycles of ``eg_ready`` low, while every plane drops cells, and
then checks an exact status cell (tag 49) once the traffic after the reset has
drained. The sign-off list keeps its twelve runs.

============== ========================= ===================================
Run            Drops settled by plane    Words 28 to 31 in the last status
                                         cell that counted them
============== ========================= ===================================
errors         43, 42, 42, 43            46, 46, 46, 47
backpressure   6, 15, 24, 6              10, 19, 27, 10
core_reset     not settled (reset)       0, 0, 0, 0 after the reset
============== ========================= ===================================

The settled figures leave out the five arrivals past each plane's 64th cell,
which may be stored or become holes. Those found to be holes add to the words.

Unpatched RTL
-------------

The frozen ``rtl/`` with the patched model and bench, built as sign-off
builds its bench, fails two runs, where words 28 to 31 read zero::

    test=errors,seed=7: 5920.9 ns cycle 5617: status words 28 to 31 sum to 0, word 13 is 185
    test=backpressure,seed=10: 6655.5 ns cycle 6314: status words 28 to 31 sum to 0, word 13 is 66

The other ten runs pass, because none of their status cells shows a
full-buffer drop.

Patched RTL
-----------

``make function-rseq_top_eco1`` passed lock, design, bench, coverage and
mutants (SIGNOFF PARTIAL, since only those were asked for), in
``build/signoff-function/rseq_top_eco1``.

============== ===========================================================
Check          Result
============== ===========================================================
bench          32 of 32 items, every one of the twelve runs BENCH PASS
coverage       lines 99.169 % (716 of 722), branches 97.561 % (280 of 287)
mutants, all   28 of 30 caught, 1 other proved equivalent
mutants,       20 of 20 caught, 1 other proved equivalent
control
============== ===========================================================

``make eco1-ci`` passed lock, design and bench again after the last text
change of the bench patch (b6fa1fa).

The two survivors are those of release 1.1: the seed table's enable while
in reset (``rseq_ram_64x28.sv`` line 17) and bit 8 of the arbiter's position
(``rseq_arbiter.sv`` line 116). Neither draw placed a mutant in the new
counters or words. The one mutant in ``rseq_status.sv`` (word 13's event of
plane 2 stuck at 0) was caught by ``backpressure``.

Run times on the RTL, as the simulator reported them in sign-off's bench
check. Before is the release bench on the same RTL (``make eco1-ci`` with the
model and bench patches still empty).

============== ======== ========
Run            Before   After
============== ======== ========
workload       0.99 s   1.09 s
one_source     0.94 s   0.87 s
core_reset     1.67 s   1.74 s
lane_reset     0.69 s   0.66 s
resets         1.86 s   2.03 s
lock_loss      0.98 s   1.01 s
errors         failed   1.03 s
config         0.81 s   0.95 s
frame_ends     2.48 s   2.46 s
backpressure   0.95 s   1.13 s
stale_marker   0.16 s   0.16 s
one_plane      0.64 s   0.66 s
total                   13.8 s
============== ======== ========

The release bench fails ``errors`` on the patched RTL, because it holds words
28 to 31 at zero (``status word 28 is 0000002e, expected 00000000..00000000``).

The patched copy also passed all twelve runs in the four-state simulator,
with the same figures, and in about 1 to 2 s each. In the simulator's
two-state build, with both bound checkers of ``tb/bench.mk`` and random start
values, it passed the twelve runs and ``skew_ppm`` with seed 1. On the frozen
RTL the four-state simulator fails ``errors`` and ``backpressure`` with the
messages above and exit code 1. Seeds 101 to 130 of ``errors``,
``backpressure`` and ``core_reset`` passed on the patched RTL, 90 runs.

Bad inputs
----------

A scratch script, kept out of the repository, changed
``rseq_status.sv`` of the patched copy by hand and ran the twelve runs on
each change.

======================================== ============================ =============================
Change                                   Failing runs                 First message
======================================== ============================ =============================
Word 28 + p shows plane p xor 1          errors, backpressure         status word 30 is 0000002f,
                                                                      expected 0000002a..0000002e
Word 28 + p shows plane p xor 2          errors, backpressure         status word 29 is 0000002f,
                                                                      expected 0000002a..0000002e
Counter p counts plane p xor 1's events  errors, backpressure         status word 30 is 0000002f,
                                                                      expected 0000002a..0000002e
Counters not cleared by the core reset   core_reset                   status words 28 to 31 sum to
                                                                      85, word 13 is 0
Plane 2's event stuck at 0               errors, backpressure         status words 28 to 31 sum to
                                                                      139, word 13 is 185
Bit 4 of every word stuck at 0           backpressure                 status words 28 to 31 sum to
                                                                      34, word 13 is 66
Event register not cleared by the core   none
reset
======================================== ============================ =============================

The three changes that move a count to another plane keep the sum, so only
the check of each word against the model finds them. ``errors`` alone
would miss a swap among planes 0 to 2, whose counts are equal there, and
``backpressure`` alone one of planes 0 and 3.

Not checked
-----------

The event register that feeds the four counters keeps a drop of the cycle
before a core reset when it loses its reset, and the counter then takes it
after the reset. Only a drop in that one cycle shows it, and ``core_reset``
with seed 3 has none there, so that change survives every run. Word 13's
counter in release 1.1 is built the same way.

No status cell is taken in a cycle in which a plane drops a cell, because the
planes fill only while ``eg_ready`` is low and no status cell can leave then.
The counts reach 47 at most, so bits 6 to 31 of each counter never rise and
the wrap at 2^32 is not reached. The netlist runs of sign-off (gatesim) were
not run.
