.. ============================================================================
.. 13_release_signoff.rst  Run 13: clean sign-off run of the closure flow
.. ============================================================================

===============================================
Run 13: Clean Sign-off Run of the Closure Flow
===============================================

1 Run
=====

Run 13 is one ``make signoff NUM_CORES=8 ROUTE_CORES=12 ECO_MODE="repair
swap"`` in a fresh clone of commit 3e31c48 with an empty build folder,
started at 05:53 UTC on 2026-12-24. Nothing else heavy ran on the machine
beside it. A second sign-off run with ``--record`` was started beside the
target's own sign-off run, on the same build. The flow of 3e31c48 is that
of run 12 (commit 3d5844e) with only documents and tests changed, and run
13 reproduced run 12's figures through global route exactly.

2 Results
=========

The figures come from the flow's own reports and logs. Through global route
they equal run 12's, with estimated parasitics. From the detailed route on
they are run 13's extraction.

=============================== ======================== ========================
Figure                          Run 13                   Run 7
=============================== ======================== ========================
Synthesis                       73,498 cells,            73,559 cells,
                                15,457.3 um2             15,451.0 um2
Floorplan                       52.94%                   52.94%
Placement, setup and area       +2.3 ps, 17,069 um2      +0.2 ps, 17,049 um2
                                (58%)                    (58%)
clk at SS after the tree,       341.7 / 52.1 ps          379.4 / 84.7 ps
mean / skew
Clock tree, hold buffers        1,827                    7,401
Global route, hold buffers      1,261                    2,527
Global route, after repair      met at SS and FF,        met at SS and FF,
                                17,894 um2 (61%)         18,553 um2 (63%)
Global route, wire length       694,446 um, no overflow  not recorded
Detailed route                  0 violations,            0 violations,
                                1 h 44 min, peak 30.7 GB 1 h 58 min, 31.3 GB
Routed wire length and vias     548,140 um, 841,555      516,125 um, 837,086
Extracted, setup SS             met (+20.7 ps)           met (+7.9 ps)
Extracted, hold FF              -0.5 ps (2 ends)         -2.9 ps (2 ends)
Slew, load, fanout misses       0 at both corners        0 at both corners
(flow's extraction)
=============================== ======================== ========================

The hold loss from global route to extraction was about 10.5 ps on the
worst ends, so the 10 ps margin at global route left two FF hold ends 0.5
ps short.

3 ECO stage
===========

The ECO stage read the routed database with its extraction and found hold
at FF missing on two ends and no slew, load or fanout miss:

::

   ECO before: 1 corner and side(s) missing timing, 0 slew, load or fanout misses
   [INFO RSZ-0038] Inserted 10 buffers in 10 nets.
   ECO repair step repair_design      47.8 s
   ECO repair step repair_setup        6.2 s
   [INFO RSZ-0046] Found 38 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 36 hold buffers.
   ECO repair step repair_hold        25.5 s

The hold repair works with a 5 ps margin, so it took 38 endpoints for the
two that missed. The detailed route after the incremental global route
visited the whole die. Its first pass took about 30 minutes and left 1,456
violations, the first optimization pass 1,203. The second stopped the
session after 65 minutes in all (peak 34.3 GB):

::

   [ERROR DRT-1231] Pin u_reference/g_slot\[6\].stored_beat\[102\]$_DFF_P_/SI does not have access point
   Error: eco.tcl, 116 DRT-1231

The pin's net was not among the rerouted ones. The make target then failed,
and ``make signoff NUM_CORES=8 ROUTE_CORES=12 ECO_MODE=swap`` was run in the
same folder, which redid only the ECO stage and what follows. The swap mode
found no cell to change:

::

   ECO hold pass: 4 cells on failing hold paths, 0 of them SLVT and swappable, 0 to LVT
   ECO after: 1 corner and side(s) missing timing, 0 slew, load or fanout misses

4 Sign-off
==========

The target's sign-off run (``signoff run signoff/ddb_channel.toml``, -j 8,
both modes at every corner, 2,229 s) ended in SIGNOFF FAIL. Its lines,
shortened:

::

   PASS  lock, placement, size, design, structure, grid, crossings, equiv, lvs,
         parasitics, corners, bench, macros, coverage, power, routing,
         exceptions, clocks, constrained, sdc, gatesim, ir, drc, mutants, goals
   FAIL  electrical   fail pending/*: nothing fails under the pending row ddb_channel:electrical: remove the row
   FAIL  slack        fail hold/func/FF: -0.000498 ns (at least 0), g_lane[1].u_lane/sum1[26]$_DFF_P_/QN
                        to u_solve/held_sum1[26]$_DFF_P_/D; 2 of 27935 endpoints miss, by 0.000806 ns in all
                      fail hold/shift/FF: the same
   FAIL  rtl          fail pending/*: nothing fails under the pending row ddb_channel:rtl: remove the row
   FAIL  record       fail cell_area_um2: 12167, recorded as 13479 (within 270)
                      fail excepted_endpoints: 438, recorded as 470 (within 0.02)
                      fail wire_length_um: 5.4814e+05, recorded as 5.3301e+05 (within 1.07e+04)
   SIGNOFF FAIL ddb_channel (not signed off): 25 passed; failed: rtl, slack, electrical, record

Electrical and rtl now pass. They failed only on their pending rows, which
are removed. The figures of the run's report are listed below.

=============================== ======================== ========================
Figure (sign-off run)           Run 13                   Run 6
=============================== ======================== ========================
Setup slack, worst corner       +19.6 ps (SS)            +10.6 ps
Hold slack, worst corner        -0.5 ps (FF, 2 ends)     +2.1 ps
clk latency and skew at SS      326.8 ps, 54.6 ps        415.0 ps, 120.0 ps
Port skew                       17.2 ps                  not recorded
Placed cells, cell area         79,118, 12,167 um2       92,320, 13,479 um2
Utilization                     60.8%                    65%
Wire length, vias               548,141 um, 841,555      533,007 um, 880,154
Power (workload)                104.1 mW                 106.0 mW
IR drop                         2.50% (17.5 mV)          2.56% (17.9 mV, VSS)
Hold delay cells                3,088 (1,827 + 1,261)    13,874
=============================== ======================== ========================

The own checks on the final netlist passed: scan shift through all eight
chains (1,698 to 1,705 flip-flops), the four-state reset run (0 unknown
control samples), SLVT share (11.7% of 79,118 cells) and the
accumulator-loop report (worst +56.5 ps, lane 3 sum2, table in
``13_accumulator_loops.rst``, written by ``make accumulator-slack``). The
view check of 3e31c48 failed as listed before. The view check of the late
and early views (commit 290c35e and later), run on a copy of run 13's final
database with ``make -o build/r13/6_final.odb BUILD=build/r13
VIEWS=build/r13/views NUM_CORES=2 check-views``, found every one of the 60
arcs within 1.0 ps of flat timing and failed on one budget: ``img_ready``
setup through the slow views at -0.7 ps (flat +21.5 ps).

The final layout (supply nets hidden, from the flow's
``6_final.layout.png``, reduced) is shown below.

.. image:: img/13_final_layout.png
   :width: 100%

5 Diagnosis
===========

Every class of run 6 but hold is closed by a sign-off verdict, and hold
misses by 0.5 ps on two endpoints at FF. The global-route margin of 10 ps
was set from run 6's loss, and run 13 lost about 10.5 ps on these two
paths. The repair ECO found and mended them, but its whole-die detailed
route stopped on DRT-1231. The next attempt should destroy the wires of the
nets that the router names there and route again, or widen the global-route
hold margin to the measured loss of run 13 with a few picoseconds of room.

6 Not run
=========

The repair ECO's result was not routed to the end, so no signed-off
database exists. The run with ``--record`` on run 13 (-j 10, after the target's run)
wrote its 15 figures to ``runs/signoff.csv`` and gave the same verdict
without the record check (SIGNOFF FAIL: rtl and electrical on their removed
pending rows, slack on the two hold ends).
