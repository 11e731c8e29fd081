Sign-off run of the release 1.6 candidate layout (signoff_record_8)
===================================================================

One ``make signoff SIGNOFF_FLAGS=--record THREADS=4 SIGNOFF_THREADS=10`` on
the build of ``release16_layout_2`` (the content of 895583e with the clock
check of c349ff6), on a machine that also ran CI, a layout and simulations.
The rows it wrote to ``runs/signoff.csv`` were not kept, since the top
failed.

The partition passed with its release 1.3 figures, which equal its rows::

    SIGNOFF PASS rseq_plane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The top failed::

    SIGNOFF FAIL rseq_top (not signed off): 22 passed; failed: equiv, rtl, clocks, sdc, constrained, exceptions, levels
    FAIL  equiv        5 of 6 items passed, 1084 s
            fail macros: 4 of 6153 macro inputs differ from the synthesised netlist: u_plane3/scan_clk, u_plane2/scan_clk, u_plane1/scan_clk, u_plane0/scan_clk
    FAIL  rtl          4 of 6 items passed, 1269 s
            error registers: 116 of 15979 registers' next states are undecided, with differences elsewhere: u_core.g_plane[1].u_engine.q2_op[1], u_core.stage2_header[11], ...
    ERROR sdc          0 of 1 items passed, 13672 s
            error run: openroad had not finished after 180 minutes (patience = 3 triples every time-out)
    FAIL  levels       0 of 1 items passed, 0 s
            fail rseq_plane: build/signoff/rseq_plane/report.json says PASS, but changed since: rtl/top/rseq_top.sv
    figures: ... synth_cells=62358 ... cell_area_um2=12332 wire_length_um=1.378e+06 power_mw=160.11 ... setup_slack_ns=0.060666 hold_slack_ns=0.005087

Causes, as far as they were read:

* ``equiv`` and ``rtl``: the flow hangs each partition's ``scan_clk`` pin on
  its ``core_clk`` pin's net after the tree, while the RTL fed the pin from
  the ``scan_clk`` port. In the functional mode the pins then carry another
  signal than the RTL's, which the proof sees. The RTL now feeds the pins
  from the core clock mux (cabc91b), and the clock tree holds them off and
  hangs them on afterwards (93d13e0). No layout has run with that yet.
* ``rtl`` also left 116 registers undecided "with differences elsewhere".
  Whether they follow from the four pins or from the high-effort netlist
  was not found.
* ``sdc``, ``exceptions``, ``clocks`` and ``constrained`` share one timing
  audit of the functional mode at SS, which had not ended after 180
  minutes. On release 1.5 the same checks ended after about 150 minutes on
  a quieter machine (``signoff_record_7``). The time-out is a failed check.
* ``levels``: ``rtl/top/rseq_top.sv`` changed in the checkout during the
  run, so the partition's report no longer matched it. That was our doing.

The other checks passed, among them size (62,358 cells, limit 64,500),
slack (42 of 42, setup +60.7 ps, hold +5.1 ps), power (160.11 mW), IR, DRC,
LVS, gatesim, bench, coverage and mutants.
