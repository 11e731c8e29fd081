Release 1.6 top layout (release16_layout_2)
===========================================

Release 1.6's RTL (``ordering_2``) synthesized the top to 66,124 cells at
the synthesizer's default effort, over sign-off's limit of 64,500, and most
of the 2,695 cells over release 1.5 were not traced to the change's own
logic. Synthesis runs of single modules on release 1.5's and 1.6's RTL put
about 1,200 cells in the new logic (queue engine +184 a plane, arrival
frames +608, arbiter -141). The rest came with the draw: the synthesizer's
own notes give about 2% either way for any change of the text, and its
estimate before repair read -258.7 ps against -132.1 ps on release 1.5, so
it spent more cells on the new engine-to-backlog paths.

We synthesized the top at high effort instead, which the synthesizer
describes as about 2.5% better in period times area for five times the run
time. Runs of the top on the RTL of 88aa45f, each with four threads:

==================================== ======== ============== ====================
Synthesis of the top                 Cells    Estimate       Setup on the routes
==================================== ======== ============== ====================
default effort                       66,124   met by 20 ps   +34.8 ps (final,
                                                             ``release16_layout_1``)
area goal                            65,762   met by 23 ps   not run
high effort                          62,703   met by 1 ps    -24.2 ps, stopped
high effort, area goal               62,225   met by 1 ps    not run
high effort, 97% of the period       62,377   met by 33 ps   +23.1 ps
high effort, 5% derate in estimate   62,387   met by 1 ps    +44.4 ps (kept)
==================================== ======== ============== ====================

The high-effort netlist without margin stopped at the global route gate
(-10 ps), on two paths: ``eg_ready`` to the enable of an egress clock gate,
whose clock arrives 229 ps before the launch reference, and an engine's Q2
source through the frame numbering to a source's backlog register in the
arrival frames::

    Startpoint: eg_ready (input port clocked by CORE_CLK)
    Endpoint: u_core.u_egress.g_output[2].u_gate.u_gate
    -24.2   slack (VIOLATED)
    Startpoint: u_core.g_plane[1].u_engine.q2_source[3]$_SDFF_PP0_
    Endpoint: u_core.u_frames.backlog[550]$_SDFF_PP0_
    -22.8   slack (VIOLATED)

The flow and sign-off time every path with a 5% derate, which the
synthesizer's estimate left out. With the derate in the estimate (``tools/synth.tcl``)
the global routes met the clock by 44.4 ps, and that netlist was laid out.
The partition's synthesis options are unchanged, and its netlist and layout
are byte for byte those of release 1.5.

Layout
------

One ``make rseq_top-final`` with four threads in a build folder under
``/var/cache``, from the content of 895583e (``rtl/``, ``flow/``, ``sdc/``
and ``tools/synth.tcl``), after the partition had been built in the same
folder. The flow's own reports:

============================== ============= ============= ===============
Figure (router's timer)        Release 1.5   Candidate     This layout
                                             (1.6, medium)
============================== ============= ============= ===============
Synthesized cells              63,429        66,124        62,387
Flops (top's own)              15,946        15,979        15,979
Placed cells, final            85,756        87,581        82,296
Cell area, final               12,755.7 um2  12,639.9 um2  12,314.0 um2
SLVT share                     23.5%         20.5%         16.8%
Setup, CORE_CLK at placement   -             -             +44.6 ps
(ideal clocks)
Setup, CORE_CLK (SS)           +26.8 ps      +34.8 ps      +56.6 ps
Hold, CORE_CLK (SS / FF)       +26.1 / +10.1 +24.5 / +10.2 +24.3 / +10.2 ps
                               ps            ps
Hold, SCAN_CLK shift (FF)      +10.1 ps      +10.2 ps      +10.2 ps
Global route overflow          0             0             0
Detailed route violations      0             0             0
ECO stage                      172 added     100 added     109 added,
                                                           20 resized
============================== ============= ============= ===============

Own checks
----------

``make checks`` on this build: scan (104 chains of the top, 18 of the
partition), four-state, Vt, flat timing (72 rows) and Gray buses (128 rows)
passed. The flat rows that bound the release::

    func   slow    CORE_CLK   registers  setup  49345      0        56.6    0.0     pass
    func   fast    CORE_CLK   registers  hold   47072      0        10.2    0.0     pass
    shift  fast    SCAN_CLK   registers  hold   74370      0        9.6     0.0     pass
    shift  slow    SCAN_CLK   registers  hold   74368      0        27.7    0.0     pass

The port rows, which carry no verdict, are all positive, the least +3.4 ps
(hold of the scan clock's ports in shift mode at the fast corner).

The clock check failed 10 rows on its first run::

    slow    CORE_CLK   u_plane0  4931   531.9      162.5        369.4  ...  FAIL
    clocks: 44 rows judged, 10 misses, 0 runs without a result

Each partition copy counted 4,931 sinks of the core clock, its 1,343 core
registers and the 3,588 registers of its four lane domains. The flow now
hangs each partition's ``scan_clk`` pin on the core clock net, so the core
clock reaches the scan input of each lane clock mux, where ``scan_mode``
stops it. The timer finds only the lane clock at the mux output, but its
register query ignores the case analysis. The check now keeps a register
only where the timer finds the clock at its pin (c349ff6), and all 44 rows
pass: core clock skew 57.6 ps at the top, 8.9 ps in a partition and 64.9 ps
across the levels at SS, insertion 546.4 ps. With the partition skew limit
set to 8 ps the same run fails 5 rows, so the check still judges the
filtered sinks.

The picture is ``doc/images/rseq_top_routed.png``.
