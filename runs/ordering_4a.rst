Release 1.6 resequencer: the drain of a lone source after a long stall (ordering_4a)
====================================================================================

A lone source at line rate lost cells more than 1,700 cycles after
``eg_ready`` rose when the stall had been long and the frames short, and
after a lane reset at ``FRAME_CELLS`` 20. The RTL of 296a67c mends the drain's
rate. The figures come from the ordering bench as ``make ordering`` builds it
(Verilator, four threads) unless a row names another build.

Cause
-----

After a stall every plane of the source holds thousands of head holes, and
they go in hole runs of the second round robin. A run never went into the
next frame, and the source waited in the run's G+1 and G+2, so it passed at
most one frame in three cycles. A bench-only monitor in the arbiter (not
committed) counted 880 positions in 200 cycles at ``FRAME_CELLS`` 16 after
a stall of 12,000 cycles on e3d1153, 4.4 a cycle: 67 runs, of which 12 did
not cross their frame end, because a plane of the run had a completion record
kept out of Q1 or its step came late. The source's backlog of 636 frames then
took about 2,200 cycles to pass. With ``FRAME_CELLS`` 24 to 36 the runs were
also cut by the hole levels, which count at most 15 holes a queue and took
the holes of three runs in flight off them.

Fix
---

* A run that crossed its frame end, took part of the next frame's start
  plane and did not take its last head hole lets its source ask for the next
  run in its G+2 (an onward run), unless a record kept out of that plane's Q1
  is still waiting there.
* A crossing run asks the seed engine for its step in its G+1 instead of its
  G+2, so the step is written in the onward run's G+1, which counts it as
  known and crosses the next frame end too. The seed engine takes two cycles
  a step, so a lone source now passes a frame every two cycles.
* An SKH writes its queue's new hole level from Q2, a cycle ahead of its Q3
  update (assertion ``skip_level_early``). The run's fifth stage and its
  registers go (56 flops), a lone hole skip counts against the level only
  while in Q2, and the first round robin may take a run's plane a cycle
  sooner.

New assertions: ``run_step_once`` (a crossing run never finds its step still
asked for, unless the step is written in that cycle) and ``onward_single``.
A form that also let a run's stage 1 take a plane whose blocked record would
go into Q1 in the next cycle passed the same tests, cut ``outage_drain``'s
one-source variant from 15 to 3 lost cells and changed nothing else. It was
left out, since it loosens the bound on a record's wait in Q1 for what the
tests showed was one variant.

After stalls longer than 12,000 cycles the drain grows with the stall at
short frames, by about 0.12 cycles per cycle of stall. The interface gives
L / 8 + 200 cycles after a stall of L cycles, and ``stall_drain_longer``
checks it.

Results
-------

Cells that arrived after the bound and never left, with the last loss in
cycles after the rise or the realignment (the last loss within the bound
where none came after it):

================================================ ============= =============
Case (bound 1,700 cycles unless given)           e3d1153       296a67c
================================================ ============= =============
stall_drain_long, FC 20, 4,085 cycles low        0 (835)       0 (520)
stall_drain_long, FC 16, 3,432                   0 (828)       0 (546)
stall_drain_long, FC 16, 9,233                   452 (2,231)   0 (1,236)
stall_drain_long, FC 16, 12,000                  1,016 (2,896) 0 (1,566)
stall_drain_long, FC 18, 10,800                  1,571 (3,592) 0 (1,249)
stall_drain_long, FC 20, 8,608                   0 (1,592)     0 (937)
stall_drain_long, FC 22, 11,668                  721 (2,915)   0 (1,090)
stall_drain_long, FC 24, 12,000                  272 (2,024)   0 (1,048)
stall_drain_long, FC 26, 9,500                   205 (1,946)   0 (799)
stall_drain_long, FC 28, 8,600                   0 (1,209)     0 (691)
stall_drain_long, FC 32, 10,200                  123 (2,145)   0 (1,344)
stall_drain_long, FC 36, 12,000                  163 (2,193)   0 (1,383)
stall_drain_longer, FC 16, 16,000 (bound 2,200)  1,900 (4,435) 0 (2,040)
stall_drain_longer, FC 16, 24,000 (3,200)        2,204 (5,798) 0 (2,993)
stall_drain_longer, FC 20, 20,000 (2,700)        1,284 (4,211) 0 (1,996)
stall_drain_longer, FC 24, 30,000 (3,950)        456 (4,484)   0 (2,424)
stall_drain_longer, FC 36, 24,000 (3,200)        952 (4,638)   0 (2,809)
stall_drain_longer, FC 64, 12,000 (1,700)        182 (2,222)   0 (1,491)
stall_drain_longer, FC 64, 30,000 (3,950)        243 (4,785)   0 (3,395)
stall_drain_longer, FC 256, 12,000 (1,700)       28 (1,731)    0 (1,505)
stall_drain_longer, FC 256, 30,000 (3,950)       0 (3,588)     0 (3,003)
stall_drain_longer, FC 1,024, 30,000 (3,950)     0 (3,357)     0 (2,829)
outage_seeds, FC 20, twelve draws                11 in 1 draw  0 (1,119 at
                                                 (1,843)       most)
outage_drain, 1 source, FC 20                    0 (1,463)     0 (761)
outage_drain, 1 source, FC 28                    0 (1,246)     0 (788)
outage_drain, 1 source, FC 36                    75 (2,484)    15 (1,763)
outage_drain, 14 sources, FC 256                 512 (3,263)   509 (3,315)
================================================ ============= =============

The e3d1153 column comes from the same bench built on the RTL of e3d1153
(``make ordering-drain-before``, which passes in 9 min 41 s, and ``make
ordering-misses`` on e3d1153 for ``outage_drain``). The 296a67c column comes from ``make ordering
THREADS=4``, which passes its twelve tests in 11 min 48 s (37 s of them
simulation, 21 s for the three new tests), and from ``make ordering-misses``
for ``outage_drain``. ``make latency``, ``make crc-errors``, ``make
drop-counts`` and ``make drop-flags`` pass, and sign-off's lock, design and
bench checks pass on the RTL (``--only lock,design,bench``, 32 of 32 bench
items, 0.8480 and 0.8482 cells a cycle with all sources and one).

================================================ ============= =============
Budget                                           e3d1153       296a67c
================================================ ============= =============
Top flops, scan / synchronizer (16,000 / 2)      15,970 / 2    15,914 / 2
Synthesized top cells (64,500)                   63,414        63,831
Synthesized top area, um2                        46,954.3      46,972.8
Synthesis worst slack estimate, ps               -159.8        -214.2
Cell latency (``make latency``)                  7             7
================================================ ============= =============

The synthesis figures come from ``make rseq_top-synth THREADS=4`` on each
RTL in this worktree. The worst slack is the synthesizer's estimate by ideal
clocks before any repair. Its twelve listed paths close on 296a67c, the
worst by 0.5 ps, so the worse figure lies on paths that it does not list. Two
other draws of nearly the same RTL gave 63,278 and 63,931 cells and
-204.1 and -148.5 ps, so both figures move by some hundreds of cells and
tens of picoseconds between draws.

What was not run
----------------

* No layout of 296a67c, so its timing at 948.66 MHz is unknown beyond the
  synthesizer's estimate. The onward request adds a term that reads
  registered flags alone, and the step request a term at the end of the
  run's stage 1.
* Sign-off's coverage and mutant checks, and ``make ordering-release15``.
* ``outage_drain`` stays a listed miss. With one source at ``FRAME_CELLS``
  36 the holes and cells alternate after the realignment, and each position
  still takes a grant of the first round robin. With 14 sources at
  ``FRAME_CELLS`` 256 the realigned plane's cells leave with another k, and
  the sources then wait out time-outs on that plane within the frame, which
  no drain rate mends.
* At the pipeline model's size the second round robin never grants, so the
  model states the onward run but does not reach it.
