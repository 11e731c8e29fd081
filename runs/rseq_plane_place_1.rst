rseq_plane, first placement and early sign-off
===============================================

This was the first run of the partition's RTL through the flow to detailed placement, followed
by sign-off's early checks on the stitched DEF. At that point the clock gate, clock mux and
synchronizer wrappers instantiated RVT cells, which the flow does not read, so the run used a
copy of those three wrappers with the LVT cells in their place. The RTL has since moved to LVT
cells, and ``rseq_plane_place_2`` ran on it as committed.

Placement closed every clock with room to spare, so nothing there needed a fix. The early
checks failed on the constraints in three ways:

* The crossing exceptions named instances as ``g_lane\[0\].u_buffer...``. The router presents
  the flat names without escapes, but sign-off's timer keeps the backslashes, so every pattern
  matched nothing there (``STA-0349 instance 'g_lane\[0\].u_buffer.write_gray*' not found``).
  We now match the lane by ``g_lane*0*`` and leave the brackets out.
* The scan ports had no delays in the functional mode (``18 inputs have no
  set_input_delay: scan_in[0]``). Each scan port is now timed on the clock of its chain's
  domain with the same half-cycle budget as the rows, so no false path is needed on
  ``scan_out``.
* The case analysis lines had only a two-word label above them, and sign-off wants a reason of
  three words or more. Each mode now states what it holds.

Sign-off also asks for the partition's port budgets under ``[[timing.port]]`` in its own
configuration (``no [[timing.port]] gives input_ns``). The run used a scratch configuration
with those entries. The committed configuration still lacks them.

=============== ==================== ====================
Early check     Before               After
=============== ==================== ====================
constrained     17 of 19 items       19 of 19 items
exceptions      1 of 3 items         3 of 3 items
sdc             17 of 26 items       26 of 26 items
=============== ==================== ====================

The placed result, at the slow corner with ideal clocks:

========== =========== =========== ============
Clock      WNS (ps)    TNS (ps)    hold (ps)
========== =========== =========== ============
CORE_CLK   293.5       0.0         11.8
RX_LCLK0   438.8       0.0         5.8
RX_LCLK1   363.5       0.0         18.1
RX_LCLK2   461.7       0.0         25.7
RX_LCLK3   460.7       0.0         30.6
========== =========== =========== ============

The design had 14,081 cells and 4,667 flops at 58.0% utilization. Hold is read with ideal
clocks, and the shift mode was judged only by the early checks.
