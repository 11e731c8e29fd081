rseq_plane, whole sign-off after the sync header change and the new bench
=========================================================================

The lane now takes the sync header in clause 49's line order (commit
e672154), so the partition was synthesized and laid out again
(``rseq_plane_route_4``, three minutes on four threads) and its views written
anew, one corner a run. The bench gained the capture-mode phase, exact drop
counts and per-lane lock loss and stale markers (commit ce1d6c2). This run,
with ``--record``, judged that layout and bench on eight cores in 13 minutes::

    PASS  slack        39 of 39 items passed, 175 s
    PASS  clocks       22 of 22 items passed, 491 s
    PASS  coverage     3 of 3 items passed, 560 s
    PASS  bench        20 of 20 items passed, 572 s
    PASS  ir           2 of 2 items passed, 720 s
    PASS  gatesim      24 of 24 items passed, 722 s
    PASS  mutants      2 of 2 items passed, 765 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rseq_plane: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Two runs before it on the same layout failed. One without ``--record``
(commit e672154) passed everything else and failed the record, since setup
slack moved from 0.181 to 0.135 ns with the new synthesis. One with
``--record`` started while the bench was being edited and failed its bench,
coverage, mutants and gatesim checks; its figures were not kept.

======================== ================= =================
Figure                   route_3           route_4
======================== ================= =================
synthesized cells        13,758            13,752
placed cells             19,526            20,043
cell area (um2)          3,239.2           3,262.7
setup slack (ns)         0.181             0.135
hold slack (ns)          0.007             0.006
power (mW)               9.738             9.822
IR drop, VDD / VSS       0.21%             0.18% / 0.17%
lines / branches         97.3% / 97.0%     100% / 100%
mutants, all / control   26 of 30          30 of 30 / 20 of 20
======================== ================= =================

The worst setup path is an output budget (``u_cells.row_data[227]`` to the
``row_data[227]`` pin), and the worst hold is 5.6 ps. The full list of check
lines is in ``runs/reports/rseq_plane_signoff.txt``.

``make signoff`` at commit b34539f ran the partition again without
``--record`` on the same layout and bench and gave ``SIGNOFF PASS
rseq_plane: 27 passed``, the record now compared and within 2%.
