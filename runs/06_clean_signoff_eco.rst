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
UTC. This record is written while its detailed route is running, and
sections 2 to 6 hold what had finished by then.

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
=============================== ======================== ========================

The 20 ps hold margin at global route put 10,323 endpoints into hold
repair, mostly scan hops between neighbouring flip-flops, and cost 7,518
delay cells and 3 points of utilization. The hold repair ran for 50 minutes
and ended with RSZ-0064 (not every endpoint within the margin).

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
=============================== ====================== ==================== ====================

The phase select no longer appears among the worst paths at placement or
global route. After the global-route hold repair and its legalization, the
15 setup misses all start at ``u_reference/read_buffer`` and end at
``u_reference/first_entry``, the Gram-field path that kept the original
buffer select (384 select inputs).

4 Clock tree
============

Not yet run at the time of this record.

5 Own checks on the final netlist
=================================

Not yet run at the time of this record.

6 Sign-off
==========

Not yet run at the time of this record.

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

* Detailed route, the ECO stage, fill, GDS, views, own checks and sign-off
  of run 6 were still running when this record was written.
* The clock-tree trials stopped at the clock-tree stage and were not routed.
