ECO stage on the routed partition and top
=========================================

Both levels now pass through an ECO stage between detailed routing and the
final files (``flow/common/eco.tcl``, ``make LEVEL-eco``). It reads the
routed database, extracts it and reads the parasitics into every scene of
both modes, then counts the misses: endpoints under zero setup or hold slack,
and pins over their slew or capacitance limit, scene by scene. Where there
are none, it copies the routed database byte for byte to
``eco/LEVEL.odb``, and the final stage reads that copy. Otherwise it runs
repair rounds on the extracted routes. Each round removes the fill, repairs
slew and capacitance, then setup and hold where those miss (the HB delay
cells freed as in the clock tree stage), legalizes the new and resized cells
with every other cell locked, takes the wires off each net whose pins changed
or moved, closes the incremental global route and routes in detail. Then it
fills, extracts and counts again. Rounds go on while misses remain and the
last round changed a cell, at most three. The stage writes ``before.rpt``
and ``timing.rpt`` beside the database, and the second ends with the counts
before the repair and one line for each round.

All runs below are on copies of the landed layouts in our own build folder
(commit dfb5507 with this stage added), on four threads, one router run at a
time. The machine carried a load of about ten from other work, so the times
are rough.

Landed layouts
--------------

Neither level has a miss. The stage said so and copied the database::

    eco: setup 0, hold 0, slew 0, capacitance 0
    eco: no violations, database unchanged

``make rseq_plane-final rseq_plane-gds rseq_plane-views rseq_top-final
rseq_top-gds``, the build step of ``make signoff``, then ran the ECO and
final stages of both levels, both GDS merges and the partition's three views
in 3.0 to 3.8 minutes. The final DEF, netlist, SPEF and GDS of both levels
and all five view files came out byte for byte equal to those of the last
sign-off run, so the top's synthesis key did not change and the top was not
built again. A second make call ran nothing.

Bad inputs
----------

To see the repair work, a scratch script (kept out of the repository) made a
routed copy of each level with faults put in by hand and routed in detail
again, clean:

* Twelve hold buffers on the worst hold paths at the fast corner were taken
  out and their loads joined to their inputs. At the top these were three
  whole chains of four, ahead of ``RX_LCLK0`` endpoints.
* The buffer that drives the largest timed load (25.1 fF in the partition,
  66.4 fF at the top) became an HB1xp67, whose output allows 23.04 fF.
* Two HB4xp67 delay cells went in ahead of the endpoint of the worst setup
  path (``row_data[227]`` in the partition and
  ``u_core.u_arbiter.age[120]`` at the top).

The stage's log on the top's copy::

    eco: CORE_CLK setup misses at 3 endpoints in slow, worst -72.0 ps
    eco: RX_LCLK0 hold misses at 3 endpoints in slow, worst -114.8 ps
    eco: RX_LCLK0 hold misses at 3 endpoints in fast, worst -80.3 ps
    eco: setup 3, hold 6, slew 16, capacitance 4
    eco: round 1, 3240 cells added, 47 resized, 0 moved, 0 removed, 6502 nets rerouted
    eco: 0 router violations after 1 detailed routes
    eco: setup 0, hold 0, slew 4, capacitance 0
    eco: round 2, 2 cells added, 2 resized, 0 moved, 0 removed, 6 nets rerouted
    eco: 0 router violations after 1 detailed routes
    eco: setup 0, hold 0, slew 0, capacitance 0

Counts are summed over the scenes, so a pin over its slew limit in ``slow``
and ``shift_slow`` counts twice. Slack is the stage's own, with the SDC's
derates, in ps.

=============================== ============ ============ ============ ============
Figure                          partition    partition    top          top
                                landed       bad copy     landed       bad copy
=============================== ============ ============ ============ ============
misses before (setup, hold,     0, 0, 0, 0   1, 14, 48, 4 0, 0, 0, 0   3, 6, 16, 4
slew, capacitance)
worst setup before              107.7        -74.5        91.3         -72.0
worst hold before               7.0          -22.9        7.9          -114.8
rounds                          0            1            0            2
cells added / resized           0 / 0        348 / 106    0 / 0        3,242 / 49
nets rerouted                   0            907          0            6,508
router violations after         0            0            0            0
misses after                    0            0            0            0
worst setup after               107.7        54.2         91.3         48.1
worst hold after                7.0          11.2         7.9          13.6
cells (no taps or fill)         19,868       20,206       68,920       72,152
stage time                      19 to 25 s   26 to 38 s   18 s         55 to 84 s
=============================== ============ ============ ============ ============

On both copies every net with two pins or more had wires afterwards, the
router's check found no violation and ``check_placement`` passed. The stage
counted no moved cell among those that the repair left as they were.

What the runs showed
--------------------

Hold repair pads more than the misses. In the partition's copy 14 endpoints
were under the 10 ps margin, yet it put in 348 buffers, each ahead of a
different pin (293 scan inputs, 53 data inputs and two others). At the top
3,239 buffers went in for 10 endpoints under the margin (6,462 endpoints
there lie under 20 ps). The repair keeps slack in hand at endpoints that
already meet the margin, as it does in the clock tree and global route
stages. A round therefore runs hold repair only when hold misses. With hold
repair in every round, the top's second round had added 745 cells, and now
it adds 2.

On the top's copy the first round left two ``D`` pins in
``u_core.g_plane[1].u_buffer.g_slice[3]`` at 323.3 and 320.9 ps of slew
against 320 ps, at the slow corner. To add hold delay, the hold repair had
turned the BUFx6f that drives each of them into an HB1xp67, and with the
routed load that weak cell's slew came just over the limit. The second round
put a BUFx2 after each. This is why the stage runs in rounds.

With three delay cells in place of two, the partition's setup miss was
-156.2 ps, about 15% of the period. The first round mended the hold, slew
and capacitance misses as before, but the repair set that one endpoint apart
as too far behind the others and changed nothing for it. The second round
changed no cell, so the stage stopped, wrote the database and logged
``eco: 1 violations remain after 2 rounds``. The stage does not fail on
misses that remain, so that ``make signoff`` still reaches the sign-off
command, which reports them.

Stage checks seen to fail
-------------------------

The miss counts were seen to fire on every kind of miss above. The SLVT gate
stopped the stage with a limit of 1.0% set in a scratch copy of the
partition's settings (``eco: SLVT is 2.5388498465802236% of the cells, over
1.0%``), and no ``eco/rseq_plane.odb`` was left behind, because the database
is written under another name until the report is out.

Not checked
-----------

The global-route overflow check and the retry after a pin without an access
point (DRT-1231) never fired, since no run overflowed and the router never
stopped on a pin. The retry's parsing of the router's message is therefore
untried. The sign-off command was not run on the repaired copies, so their
slack rests on the stage's own timing, and flat timing across the levels was
not run on them. The whole ``make signoff`` was not run: only its build step,
whose final files equal the signed-off ones. Whether the ECO's hold repair
should aim at a smaller margin than the earlier stages, to pad fewer scan
hops, is left open.
