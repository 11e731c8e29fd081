rseq_plane, first routes and the shift mode
============================================

The partition went from its placed database through the clock trees, global and detailed
routing, fill, the final files, the GDS and the three timing views with ``make rseq_plane-final
rseq_plane-gds rseq_plane-views``, in about three minutes on four threads. Sign-off's timing
groups then ran on the routed partition (``signoff run signoff/rseq_plane.toml --only
slack,electrical,clocks``).

Shift-mode hold
---------------

The first route repaired the functional mode alone, as the stages through placement time it.
Sign-off passed the functional mode at all three corners and failed hold in the shift mode::

    fail hold/shift/SS: -0.10359 ns (at least 0), g_lane[3].u_buffer.read_gray[1]$_DFFE_PP_/QN to
      g_lane[3].u_buffer.u_read_pointer_sync.first_stage[1]$_DFF_PP0_/D; 20 of 9729 endpoints miss
    fail output_hold/shift/FF: -0.001472 ns (at least 0), g_lane[3].u_buffer.drop_count[2]$_DFF_P_/QN
      to stat_block_drops[26]; 16 of 316 endpoints miss

The Gray pointers into the synchronizers carry ``set_false_path -hold`` in the functional
constraints, but in shift mode both of their domains run on ``SCAN_CLK`` and the hold check is
real. The outputs are timed in shift mode against the mean arrival of ``SCAN_CLK``, which mixes
the core tree with the later lane trees behind their muxes, so the core registers that drive the
row and status outputs launch early.

The back-end stages now time every mode of the level at every corner (``read_modes`` in
``flow/common/read_scenes.tcl``). The shift mode gets the scenes ``shift_slow`` and
``shift_fast``, and the repair sees its paths. The second route passed all three groups on the
same placement. The third ran the same flow on the placement with setup repair that the
detailed placement stage now makes, and passed too.

================================ ============== ============== ==============
Figure                           route 1        route 2        route 3
================================ ============== ============== ==============
modes repaired                   func           func, shift    func, shift
cells (no taps or fill)          18,760         19,325         19,526
cell area (um2)                  3,166.0        3,224.8        3,231.5
utilization with taps            63.8%          65.0%          65.1%
SLVT share                       0.3%           0.3%           0.7%
global-route overflow            0              0              0
router violations                0              0              0
sign-off setup slack (ps)        329.1          196.5          180.6
sign-off hold slack (ps)         -103.6         8.5            7.2
sign-off verdict, three groups   FAIL (slack)   PASS           PASS
================================ ============== ============== ==============

The setup slack fell because the shift-mode output hold put delay cells on the row outputs. The
worst setup path of route 3 is now ``u_cells.row_data[225]`` to the port ``row_data[225]``
against its 527 ps budget (180.6 ps to spare at SS).

Clock trees
-----------

The tree builder copied 24 gates of the clock network on its first try, which would have split
the clock gate and clock mux wrappers. Their cells are now kept (``set_dont_touch``), so every
lane tree starts at its own mux. The stage report gives the trees with the SDC's 5% derates,
which widen the skew. Read on route 3's final database with its extracted parasitics at SS and
the derates set to 1, the rising edge reaches the registers at:

========== ================= ============= ===========
Clock      Insertion (ps)    Skew (ps)     Limit (ps)
========== ================= ============= ===========
CORE_CLK   135.0 to 163.3    28.4          80
RX_LCLK0   201.9 to 221.8    19.9          350, 80
RX_LCLK1   184.0 to 204.2    20.2          350, 80
RX_LCLK2   203.2 to 222.0    18.9          350, 80
RX_LCLK3   213.2 to 231.9    18.7          350, 80
========== ================= ============= ===========

Sign-off's clocks group agreed: the functional port registers lie within 8.8 ps of each clock's
mean arrival, and the worst clock slew at TT is 24.9 ps against 60. Its ``clock_skew_ns`` of
0.112 is ``SCAN_CLK``, which spans the core and the lane trees in shift mode and has no skew
limit.

Hold buffers
------------

Route 2 holds 3,998 hold buffers, a fifth of its cells, in HB delay cells that the stage frees
from the dont-use list for hold repair alone. Traced from each chain of them back to its driver:

======================================================= ========
Driver                                                  Buffers
======================================================= ========
elastic-buffer entries, to the next flop of their chain 1,791
lane data ports ``rx_data0`` to ``rx_data3``            1,183
other registers and ports                               1,024
======================================================= ========

The lane data is held 60 ps at the pin while the lane trees reach their registers 190 to 265 ps
later at SS, which the plan foresaw. The entry registers sit behind eight clock gates per lane,
and the stitcher chains them by location, so most of their scan hops cross from one gate's
branch to another's and meet hold by less than the 10 ps margin. Chains that keep to one gate's
branch should need few of them.

Stage checks
------------

Each check that the back-end stages make was seen to fail once, on a scratch copy of the
settings or inputs, and left no database behind:

=================================== ===========================================================
Bad input                           Message
=================================== ===========================================================
skew limit of 20 ps                 ``cts: CORE_CLK has 50.2 ps of skew at slow, over 20 ps``
SLVT limit of 0.05%                 ``cts: SLVT is 0.08405568689256633% of the cells, over
                                    0.05%``
slack floor of 100 ps               ``global route: CORE_CLK min slack 30.384429 ps in slow,
                                    under 100 ps``
layer adjustment of 0.8 on M2-M5    ``global route: overflow, see .../route/congestion.rpt``
GDS merge without the SLVT cells    ``gds: BUFx3_ASAP7_75t_SL has no layout``
=================================== ===========================================================

The overflow check reads the congestion report, because the router finished that crowded route
without an error. It counts overflow against the capacity that the adjustment leaves as
acceptable while real tracks are free, and only the report shows it.

Layout checks
-------------

Sign-off's layout checks passed on route 3 (``--only routing,antenna,drc,lvs``). The router's
checker found no marker, and the trace found no open or short. The DRC deck ran on 36 of the
54 windows and left out 15,918 markers in 11 rules that stock blocks break as well. The LVS
trace held every cell of the merged GDS to its library layout and reached every pin, with the
ports labelled. ASAP7 has no antenna rules, so the antenna check does not apply.

Not checked
-----------

The stage stops on skew over its limit after the tree is built, because OpenROAD's tree command
takes no skew bound. The buffer that the stage puts on a clock port that drives registers
directly was never needed here, so it is untried. The routed partition got no timing repair
after detailed routing, and its slack rests on the margins held at global route. The views
have not been read back: the top has not been routed on them, and flat timing across the levels
has not run. Power, the grid and IR drop were not run on the routed partition.
