The project's own checks on bad inputs
======================================

Each check was run once on a broken input, to see it fail. The inputs were
copies of the routed partition's files or of the RTL with one change, or a
tightened limit on the command line, and the copies stayed in the build
folder. Every run below ended with a non-zero exit from make.

================= ============================================= ==========================
Check             Broken input                                  Outcome
================= ============================================= ==========================
check-scan        The test enable of lane 0's entry 0 clock     chains 0 to 2 fail, 122 to
                  gate tied to 0 in a copy of the netlist       144 of 257 bits wrong
check-scan        One scan flop's scan input tied to its own    trace stops: chain 3 meets
                  output                                        the flop twice, 85 flops
                                                                on no chain
check-xstate      The reset of ``row_valid`` taken out of a     unknown ``row_valid`` in
                  copy of ``rseq_plane_cells.sv``               all four planes from the
                                                                first checked edge, no cell
                                                                out
check-vt          SLVT limit of 0.5%                            0.7% FAIL
check-clocks      Skew limit within a level of 20 ps            CORE_CLK at the slow corner
                                                                FAIL (21.5 ps)
check-flat        The top's final files, which did not exist    4 runs without a result
check-gray        Spread limit of 10 ps                         7 of 32 pointer rows (16
                                                                buses, two corners) FAIL
================= ============================================= ==========================

Some lines of the reports::

    0      295    yes      257       122    FAIL
    scan: chain 3 from scan_out[3] ends at g_lane\[1\].u_buffer.g_entry\[3\].stored\[7\]$_DFF_P_ a second time after 210 flops
    scan: 4684 of 4769 scan flops lie on a chain
    xstate: a partition's row_valid, row_first, row_last or stat_aligned unknown at 4.743 ns (xxxx 0000 0000 0000)
    rseq_top  21          0      21       FAIL
    flat: no result in build/checks/bad/run/flat/func.slow.tsv
      flat: no netlist build/rseq_top/final/rseq_top.v
    slow    3     read pointer   338,333,363,345  362.7     29.4       700/10     FAIL

The four-state run stops after 20 unknown outputs, so the broken RTL ended at
21 core edges. The placed partition, before its clock tree, failed the clock
check on every clock (the core clock's latest arrival was 1,400.5 ps at the
slow corner) and flat timing on hold at the fast corner (-0.7 ps on RX_LCLK0),
which the routed partition meets.
