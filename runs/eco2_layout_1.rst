ECO 2 layout on release 1.3's spare cells (eco2_layout_1)
=========================================================

ECO 2 gives status word 0 each plane's buffer-full flag in bits 19:16
(``eco/eco2/README.rst``). It was made in the metal layers alone on release
1.3's routed top, with ``eco/spare_patch.tcl`` and the gates of
``eco/eco2/change.tcl``, at four threads. The start database is release
1.3's final top, rebuilt at the ECO's commit: its DEF, netlist, SPEF and spare
list equal those of the release run at cd4173d byte for byte.

Where the logic goes
--------------------

The counts' registered drops (``full_drop_held[3:0]``) sit at x = 388 to
393 um, at the east end of the core. Word 0 enters slice 0 of the egress at
x = 41 um, where one AO221 a bit drives the four ring entries and the output
register's mux. So each flag needs one signal across about 350 um, and every
spare is a single-strength cell.

The cut is at each AO221's output. The old net keeps its five loads, and the
change drives it with ``plane data | (capture & flag)``, an AOI22 and an INV
beside the egress. The flag's next state is an AOI22 and a NOR2 beside the
flag register. ``capture`` and its inverse come from the buffer tree of
``stage3_status``, and the reset from the core reset's tree, each from the net
nearest to its gate.

Trials
------

Each trial ran the patch stage and the final stage on the start database in
a scratch folder, about two minutes each.

=============================== ============================================ ==========================
Trial                           Result                                       Change for the next
=============================== ============================================ ==========================
1: groups pulled by every net   the flag clusters landed mid-die, pulled by  only pin anchors and cuts
   that a cluster joins         the loads of the capture and reset trees     place a cluster
2: flag register at the egress, the flop went onto a leaf behind the         leaves behind a clock
   4 inverters from the count   egress's clock gate                          gate are refused
3: as 2, ungated leaves         setup -24.6 ps on the chain (held[3] to the  flag register half way,
                                flag register, 4 x INVx1 with 18 to 26 fF    two chains of 3 inverters
                                each, 116 to 241 ps a stage), 4 slew misses
                                up to 394 ps against 320
4: kept                         setup and slew met, DRC clean                -
=============================== ============================================ ==========================

Trial 3's chain shows the limit. An INVx1 takes about 8 ps a fF, so 350 um
of wire costs about 700 ps in any number of stages, and only splitting the
way between two registers gives each part its own cycle. The kept layout
puts each flag register about half way, with three inverters from the count
to it and three from it to the egress.

Kept run
--------

``make eco2-gds`` at four threads, ``build/rseq_top_eco2/route/patch.rpt``::

    spares used: 48 in 20 groups
    nets routed again: 95
    global route edges over the adjusted capacity, with free tracks: 0
    clock leaves:
      spare_g014_flop_0 on clknet_leaf_152_trunk22822 (572.2 ps, register 572.7 ps, 11.9 um)
      spare_g009_flop_0 on clknet_leaf_158_trunk22822 (570.8 ps, register 572.7 ps, 20.2 um)
      spare_g003_flop_0 on clknet_leaf_163_trunk22822 (572.4 ps, register 572.7 ps, 4.6 um)
      spare_g024_flop_0 on clknet_leaf_142_trunk22822 (579.7 ps, register 572.7 ps, 5.3 um)

The detailed router ended with no violation. The final stage's report on
the router's extraction, against release 1.3's:

=================================== ============= =============
Figure                              Release 1.3   ECO 2
=================================== ============= =============
CORE_CLK setup, slow                +52.3 ps      +52.2 ps
CORE_CLK hold, fast                 +10.2 ps      +10.1 ps
CORE_CLK latest sink, slow          556.8 ps      556.9 ps
worst setup through a spare, slow   -             +142.6 ps
worst hold through a spare, fast    -             +43.9 ps
cells, area                         57,843,       57,843,
                                    8,835.0 um2   8,835.0 um2
=================================== ============= =============

The worst setup path through the change runs from ``stage3_status`` through
the capture tree and plane 3's mux to the AOI22 and INV of bit 19 and the
output register. ``doc/images/rseq_top_eco2_spares.png`` marks the 48
spares on the top (``make eco2-picture``).

Checks on the kept layout
-------------------------

``make eco2-equivalence`` proved the final netlist equal to the patched RTL
(``EQUIVALENT (exit 0)``, about a minute) on a copy whose four flag flops
carry the names of the RTL's ``full_drop_flag`` registers. Under their own
names the checker gave no answer in 1,188 s, and in 2,389 s with the reset
named (``tools/README.rst``).

``make checks-eco2`` ran the project's own checks on the ECO's top with the
used spares listed (``SPARES_USED``), and every one passed: scan (104
chains), four-state on the patched RTL, Vt (3.7% SLVT), clocks (44 rows),
flat timing (72 rows) and Gray buses (128 rows). Without the list the scan,
clock and flat checks failed, as they must on clocked spares::

    scan: spare spare_g003_flop_0/D is not tied low
    scan: spare spare_g003_flop_0/QN drives eco2_flag_n2
    Error: clock_insertion.tcl, 89 clocks: spare flops on a clock (CORE_CLK 4)
    Error: flat_timing.tcl, 55 flat: 8 timed paths end at spare cells, whose inputs are tied

=================================== ============= =============
Figure (own checks)                 Release 1.3   ECO 2
=================================== ============= =============
CORE_CLK sinks, all levels          18,583        18,587
CORE_CLK skew, top and all, SS      62.4 ps       62.4 ps
CORE_CLK insertion, SS              556.8 ps      557.0 ps
flat setup / hold, func, registers  +102.6 /      +102.6 /
                                    +9.6 ps       +9.6 ps
flat hold, shift, registers, FF     +1.0 ps       +0.9 ps
flat hold, shift, registers, SS     +25.6 ps      +25.4 ps
=================================== ============= =============

Release 1.3's column is ``signoff_release_6``. ``make bench-own-eco2`` ran
the skew and ppm run and sign-off's twelve runs on the patched copy with
the bench's bound checkers, and the skew and ppm and ``core_reset`` runs on
the ECO's final netlists, all passing (0.8481 cells a cycle, no cell lost or
out of order). Neither of those netlist runs drops a cell, so their flags
stay 0000. The ``backpressure`` run (seed 10) on the final netlists, run by
hand once and since added to the target's netlist runs, passed with the
flags set where the planes dropped cells and cleared by the next cell::

    6655.5 ns: status cell 48 checked (3818 cells emitted, 10, 19, 27 and 10 dropped by full planes, flags 1111)
    7247.8 ns: status cell ee checked (3818 cells emitted, 10, 19, 27 and 10 dropped by full planes, flags 0000)
    BENCH PASS
