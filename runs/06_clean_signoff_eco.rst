.. ============================================================================
.. 06_clean_signoff_eco.rst  Run 6: one make signoff with the swap ECO
.. ============================================================================

===============================================
Run 6: One Make Signoff with the Swap ECO Stage
===============================================

1 Run
=====

Run 6 rebuilt every result from a fresh clone of commit 6139955 with an empty
build folder. One invocation of ``make signoff NUM_CORES=8 ROUTE_CORES=12``
ran synthesis, floorplan, grid, scan, placement, clock tree, global route,
detailed route, the ECO stage, fill, GDS, views and picture, then the own
checks and ``signoff run`` in both modes at every corner. It started at 16:19
UTC and ended at 22:00 UTC with the sign-off run's verdict.

Against run 5 (c7c2727), commits af6a099 and 6139955 changed the following,
each for a finding of run 5:

=================================== ============================================
Change                              Reason (run 5)
=================================== ============================================
Four phase and four buffer-select   11 setup ends at ``fields_issue`` (-26.4 ps)
copies a lane (specification 5.10)  behind one phase copy a lane and
                                    ``read_buffer``
Bridge state kept binary            the rtl check could not pair the one-hot
                                    state
Repeaters on nets over 80 um at     every slew miss was a 92 to 127 um net on
placement and global route          an INVx1 or a scan flop's QN
Global-route repair margins of 10   19.5 ps of setup and 19 ps of hold lost
ps (setup) and 20 ps (hold)         from global route to extraction
ECO by LVT/SLVT swaps only          the rerouting ECO ran at a full route's pace
=================================== ============================================

The swap ECO changes only threshold-voltage flavours between masters of one
footprint, so no cell moves and no wire changes. On run 5's routed database
it took setup at SS from -26.4 ps to 0.0 with 53 swaps in 6 minutes. Hold
misses there were scan hops with no cell between the flip-flops and port
buffers already in LVT, which swaps cannot mend.

2 Figures
=========

The figures below come from the stage reports of run 6, with run 5's for
comparison.

=============================== ======================== ========================
Figure                          Run 6                    Run 5
=============================== ======================== ========================
Synthesis                       73,478 cells,            72,670 cells,
                                15,456.6 um2             15,404.3 um2
Placement, design area          16,953 um2 (58%)         16,857 um2 (58%)
Clock tree, hold buffers        6,356                    6,672
Global route, repeaters         159 in 109 nets          84 in 45 nets
Global route, hold buffers      7,518 (20 ps margin)     434 (5 ps margin)
Global route, design area       19,206 um2 (65%)         18,184 um2 (62%)
Global route, wire length       680,364 um, no overflow  654,570 um, no overflow
Route, iteration 0 violations   23,203                   22,074
Route, iteration 1 violations   3,264                    2,652
Detailed route                  0 violations, 2 h 25 min 0 violations, 1 h 47 min
                                at 12 threads, 32.1 GB   at 12 threads, 31.2 GB
Routed wire length and vias     533,007 um, 880,154      506,238 um, 803,245
ECO stage                       35 swaps, no reroute     passed through
Final cells and design area     92,320, 19,206 um2 (65%) 85,746, 18,184 um2 (62%)
Outline                         215.460 x 143.640 um     215.055 x 143.370 um
=============================== ======================== ========================

The 20 ps hold margin at global route put 10,323 endpoints into hold
repair, mostly scan hops between neighbouring flip-flops, and cost 7,518
delay cells and 3 points of utilization. The hold repair ran for 50 minutes
and ended with RSZ-0064 (not every endpoint within the margin). The
floorplan sizes the die from the synthesized area, so the 52 um2 of the RTL
changes added one row (section 5.10 of the specification).

The ECO stage read the routed database with its extraction at both corners
and found one corner and side missing timing (setup at SS, -8.8 ps on 10
ends) and 207 slew or load misses. Its first round made 33 cells SLVT for
setup and 2 drivers SLVT for slew. The second round found nothing to swap.
No cell moved and no wire changed, in 4 minutes.

3 Timing by stage
=================

Worst slack, total negative slack and failing endpoints from the flow's own
reports (estimated parasitics up to global route, extracted after routing):

=============================== ====================== ==================== ====================
Stage                           Setup SS               Hold SS              Hold FF
=============================== ====================== ==================== ====================
Placement, after repair         +0.0                   n/a                  n/a
Clock tree, after repair        0.0 (+6.4 worst)       0.0                  0.0
Global route, before repair     -148.9 (119 ends)      0.0                  -6.9 (22)
Global route, after repair      -15.6 (15), TNS -112.9 0.0                  0.0
Detailed route, extracted       -8.8 (10), TNS -26.9   0.0                  0.0
After the swap ECO              0.0                    0.0                  0.0
Sign-off, worst over corners    +10.6 (SS)             +2.1                 met
=============================== ====================== ==================== ====================

The phase select no longer appears among the worst paths at placement or
global route. After the global-route hold repair and its legalization, the
15 setup misses all start at ``u_reference/read_buffer`` and end at
``u_reference/first_entry``, the Gram-field path that kept the original
buffer select (384 select inputs). The router's result was 6.8 ps better on
that path, and the ECO's SLVT swaps took it to positive slack. After
routing, hold was met at both corners: the 20 ps margin covered what
extraction took away, at the price of the delay cells above.

4 Clock tree
============

From the final stage's report on the extracted layout (``6_final.log``):

====== ====== ====== ============ ========== ============ ==========
Clock  Corner Sinks  Minimum (ps) Mean (ps)  Maximum (ps) Skew (ps)
====== ====== ====== ============ ========== ============ ==========
clk    SS     13,505 371.0        415.0      490.9        120.0
clk    FF     13,505 212.4        237.9      278.3        65.9
hclk   SS     95     76.0         77.5       83.0         6.9
hclk   FF     95     42.8         44.5       46.4         3.6
====== ====== ====== ============ ========== ============ ==========

The clk tree is 8 ps longer and 30 ps more skewed than run 5's. The port
registers' arrivals lie within 31.0 ps of their clock's mean (1,136
registers, 4 beyond 30 ps). The sign-off clocks check passed.

5 Own checks on the final netlist
=================================

``make own-checks``, run by the ``signoff`` target on ``6_final.v`` and
``6_final.odb``:

* Scan shift: ``SCAN_SHIFT 8 passed, 0 failed``.
* Four-state reset run: ``RESET_XCHECK pass: 0 unknown control samples``.
* SLVT share: ``SLVT_SHARE pass: 11.7% of 92320 cells (limit 25%)``.
* Accumulator loops at SS with OCV on the extracted layout: worst +58.8 ps
  (lane 0 sum1); lane 0 +58.8 / +179.4, lane 1 +190.5 / +151.3, lane 2
  +98.2 / +126.2, lane 3 +107.7 / +162.2 ps (sum1 / sum2).

6 Sign-off
==========

The ``signoff`` target's run (``signoff run signoff/ddb_channel.toml``, -j 8,
both modes at every corner, 40 minutes beside a second sign-off run with
``--record``) ended in SIGNOFF FAIL with 25 checks passed. Its lines,
shortened:

::

    PASS  lock, placement, size, design, grid, structure, equiv, parasitics,
          corners, lvs, crossings, macros, coverage, power, bench, ir, routing,
          exceptions, constrained, clocks, sdc, gatesim, drc (66 of 330
          windows), mutants, goals
    FAIL  slack        36 of 37 items passed
                       fail pending/*: nothing fails under the pending row ddb_channel:slack: remove the row
    OPEN  electrical   fail slew/func/SS: 187 pins over; worst u_solve/u_gram12_normalize/_949_/A 0.9074 ns (at most 0.32)
                       fail slew/func/TT: 131 pins over; slew/func/FF: 131 pins over (the same in shift)
    OPEN  rtl          fail registers: 109 of 13627 registers' next states differ from the RTL
                       fail macros: 66 of 600 macro inputs differ from the RTL
    OPEN  record       fail cell_area_um2, excepted_endpoints, exceptions, hold_slack_ns,
                       setup_slack_ns, wire_length_um against run 4's recorded run
    SIGNOFF FAIL ddb_channel (not signed off): 25 passed; failed: slack;
          open: rtl, electrical, record

Setup and hold are met in both modes at every corner: setup +10.6 ps and
hold +2.1 ps, the worst over the corners. The slack check fails only because
its pending row had become stale, and the row is removed. IR drop is 1.73%
(12.1 mV) on VDD and 2.56% (17.9 mV) on VSS.

131 of the 187 slew misses at SS hang on one tie net. The TIELOx1 that drives
the output port ``record_data[22]`` also drives 133 loads in ``u_solve`` and
``u_records`` (0.907 ns at SS). It did so in run 5 too, with 126 pins; why
the flow leaves that net joined is not yet analysed. The other misses are 50
loads of one AND2x2 in ``u_image_buffer`` with 64 loads (up to 0.344 ns). The
long-net misses of run 5 are gone. The rtl check now lists 109 registers
against 180, and 57 RTL registers and 37 netlist registers without a
partner. The bridge state is no longer among them.

A second run, ``signoff run signoff/ddb_channel.toml --record -j 6`` on run
6's results in the same checkout (21:20 to 22:13 UTC), wrote its 15 figures
to ``runs/signoff.csv``. Its verdict matched the target's run, except that
``record`` failed on its own pending row, which is removed with this record.

7 Clock-tree trials on run 5's placement
========================================

These trials ran beside run 6 on a copy of run 5's placed database, with
the clock-tree stage of 6139955 edited in a scratch copy of the repository.
Figures are register arrivals at the clock-tree stage with estimated
parasitics, from the project's arrival report. The baseline reproduced run
5's stage (clk 436.3 ps mean, 83.9 ps skew at SS). Nothing of it is
committed.

=============================== ============== =============== ============
Trial                           clk mean/skew  Setup SS after  Hold buffers
                                SS (ps)        repair (ps)
=============================== ============== =============== ============
Baseline (flow of 6139955)      436.3 / 83.9   +0.6            6,672
BUFx12 at the clk pin, no       387.3 / 81.0   -3.3 (4 ends)   6,402
dummy loads
As above, delay buffers         377.7 / 65.2   -3.8 (4 ends)   6,261
trimmed (5 ps rule)
As above, setup margin 5 ps     377.7 / 65.2   +3.1            6,261
``-macro_clustering_size 8``    363.3 / 122.0  0.0             7,185
=============================== ============== =============== ============

The causes found are these. The SDC drives ``clk`` from a BUFx2 like every
input, and the tree's root buffer stands 112 um from the pin, which costs
about 47 ps. 12,624 of the 13,465 registers sit behind 159 clock gates. Four
gates (``u_reference/u_gate_first``, ``u_gate_second``, ``u_gate_output``
and ``u_solve/u_hold_gate``) clock 427 to 499 registers spread over most of
the die and take 175 to 183 ps below the gate, against 75 to 85 ps for
compact gates. The balancer pads the other branches towards them with delay
buffers and overshoots, which is most of the skew. ``-balance_levels`` is
obsolete in this OpenROAD (CTS-0132) and does nothing. Reaching about 300 ps
and 30 ps needs regional copies of the widest gates, which was not tried.
The delay-buffer trim of the trials read arrivals through procedures
internal to the sign-off tool, so it cannot go into the flow as written.

8 Not run
=========

* The swap ECO's effect on slew is small (2 drivers); the remaining slew
  misses need the tie net split and one more buffer, which only a
  rerouting ECO or a new run can add.
* The clock-tree trials stopped at the clock-tree stage and were not routed.
