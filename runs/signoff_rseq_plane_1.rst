rseq_plane, first whole sign-off run
====================================

The first whole sign-off run of the partition read the routed layout of
``rseq_plane_route_3`` at commit 6b971e2, with the crossings not yet listed.
It took 25 minutes on four cores. Of 33 checks, 23 passed, 6 had nothing to
judge and 4 failed::

    PASS  slack        39 of 39 items passed, 290 s
    PASS  drc          3 of 3 items passed, 1194 s
    PASS  lvs          7 of 7 items passed, 78 s
    FAIL  crossings    1 of 2 items passed, 219 s
    FAIL  gatesim      10 of 20 items passed, 1170 s
    FAIL  mutants      1 of 2 items passed, 1494 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL rseq_plane (not signed off): 23 passed; failed: mutants, gatesim, crossings, record

Crossings failed only because no crossing was listed. The sign-off's drafts
matched the design's own structure (Gray pointers, drop count and lock flag
through two-flop synchronizers, buffer words qualified by the write pointer,
resets through their synchronizers), and the configuration now lists them.

Gate-level simulation failed on the synthesized partition from one of the
three random starts, in every run, on an assertion of the top's arbiter::

    %Error: rseq_arbiter.sv:388: Assertion failed in rseq_tb.dut.u_core.u_arbiter.one_grant: more than one grant in a cycle

The assertion is disabled only while the synchronized reset is low. When a
random start leaves the reset synchronizer released and ``core_rst_n`` is
low from time zero, no falling edge clears the synchronizer before the first
clock edge, and the assertion judges the arbiter's random state. The
assertion, not the arbiter, is at fault.

Seven of 30 mutants drawn over all modules survived (at least 26 must be
caught). The survivors point at tests the bench lacks: an elastic buffer
that overflows, an AM that carries another lane's number, a lane that sees
exactly 15 or 16 bad sync headers in 64, the scan clock mux and the reset
bypass in scan mode, and the deskew's hold-off counter.

========================= ============
Figure                    Value
========================= ============
synthesized cells          13,758
setup slack (ns)           0.181
hold slack (ns)            0.007
power (mW, workload)       9.773
IR drop                    pass
die area (um2)             5,311.5
========================= ============
