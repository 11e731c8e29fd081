Ordering tests on the drain and numbering changes together (ordering_4c)
========================================================================

``make ordering THREADS=4`` and ``make ordering-misses THREADS=4`` on the
merge of the drain change (``ordering_4a``) and the numbering change
(``ordering_4b``), the RTL of 6264b19. Each change had passed its own tests
alone. Together, the twelve tests of the CI list pass, among them
``realign_stalled``, ``stall_room_short_frames`` and ``outage_seeds``, and
the same list passed in CI's lanes on a clean clone of d518fa5. The two
drain tests of long stalls, which pass on the drain change alone, fail on
the merge and stand as listed misses:

=================================== ============== ============== =============
Draw (one source, line rate)        e3d1153        Drain change   Both changes
                                                   alone
=================================== ============== ============== =============
``stall_drain_long``, 12 draws      8 fail, 123 to all pass       5 fail
(bound 1,700 cycles)                1,571 cells
FRAME_CELLS 16, 9,233 cycles low    452 cells      none           1 cell, last
                                                                  1,703 cycles
FRAME_CELLS 16, 12,000 cycles low   lost           none           105, last
                                                                  2,274
FRAME_CELLS 18, 10,800 cycles low   lost           none           11, last 1,974
FRAME_CELLS 32, 10,200 cycles low   lost           none           94, last 1,881
FRAME_CELLS 36, 12,000 cycles low   lost           none           89, last 1,944
``stall_drain_longer``, 10 draws    8 fail         all pass       5 fail
(bound L / 8 + 200)
FRAME_CELLS 16, 16,000 cycles low   lost           none           143, last
                                                                  2,747
FRAME_CELLS 16, 24,000 cycles low   2,204 cells    none           157, last
                                                                  3,705
FRAME_CELLS 36, 24,000 cycles low   lost           none           121, last
                                                                  3,648
FRAME_CELLS 64, 12,000 cycles low   lost           none           53, last 1,764
FRAME_CELLS 64, 30,000 cycles low   lost           none           4, last 3,970
``outage_drain``, FRAME_CELLS 36    75 cells       15, last 1,763 15, last 1,763
``outage_drain``, 14 sources        512 cells      509, last      509, last
                                                   3,315          3,315
=================================== ============== ============== =============

"lost" marks a draw that failed on e3d1153 whose count ``ordering_4a`` does
not give. Every lost cell is a full-plane drop (status word 13 equals word 7),
and no cell left out of order or with another k in these draws.

The cause was not traced. The numbering change stores cells that join an
anchored queue at backlogs over 59 frames, where e3d1153 kept them as
holes, so after these stalls a plane holds cells among its holes, and the
arbiter takes an early head two frames on with a single skip. Either may
slow the drain; neither was measured. On the merge, ``make model`` passed
(messages 11,840,325 states, pipeline 2,607,952), and ``make
ordering-release15`` passed once the three drain tests were listed as newer
tests (12, 12 and 9 of their variants fail on release 1.5). Not run on the
merge: ``make ordering-drain-before`` (run on the drain change alone).
