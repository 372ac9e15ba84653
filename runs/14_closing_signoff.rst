.. ============================================================================
.. 14_closing_signoff.rst  Run 14: clean sign-off run with the 13 ps hold margin
.. ============================================================================

=====================================================
Run 14: Clean Sign-off Run with the 13 ps Hold Margin
=====================================================

1 Run
=====

Run 14 is one ``make signoff NUM_CORES=8 ROUTE_CORES=12`` in a fresh clone
of commit b4a087f with an empty build folder, started at 15:07 UTC on
2026-12-24. The ECO stage ran in its default swap mode. During detailed
routing (16:55 UTC) the clone was fast-forwarded to ca5e04b, which removes
the slack row from ``signoff/pending`` and changes no other file. No stage
of the flow reads that file (each stage hashes the content of its own
inputs), so every database of the run is that of b4a087f, and the target's
sign-off run judged it with the pending list of ca5e04b. Beside the
target's own sign-off run, ``signoff run --record`` and ``signoff run
--release`` ran on the same build, each in its own output folder.

2 Change against run 13
=======================

Run 13 signed off with two hold ends at FF missing by 0.5 ps. The paths
run from a lane's accumulator to the solve unit's held sums, with no cell
between the two flip-flops but an inverter. Global-route parasitics put
them at +10.4 ps, just over the 10 ps repair margin, and extraction at
-0.5 ps. The loss lies in the clock tree, not in the data path, as the two
reports of the same path show (FF, from ``report_checks -format
full_clock_expanded`` on run 13's global-route and routed databases):

=============================== ============== ============== ==========
Point (FF)                      Global route   Extracted      Change
=============================== ============== ============== ==========
Launch clock at ``sum1[26]``    204.2 ps       182.1 ps       -22.1 ps
Data arrival at ``D``           254.6 ps       230.3 ps       -24.3 ps
Capture clock at ``held_sum1``  237.8 ps       223.5 ps       -14.3 ps
Hold slack                      +10.4 ps       -0.5 ps        -10.9 ps
=============================== ============== ============== ==========

The clock nets of the lane branch (the trunk into ``clkbuf_leaf_17_clk``
and the pin buffer's net) extracted about 25% below their global-route
capacitance, the solve unit's branch less, so the launch clock gained on
the capture clock. Across the 14,380 FF hold ends within 25 ps, the loss
from global route to extraction was at most 10.9 ps on data pins (lane sums
into ``u_solve``), 9.1 ps at the 99th percentile of the ends under 15 ps,
and over 11 ps on only four ends, none of them at the repair margin. The
global-route hold margin went from 10 to 13 ps (commit b4a087f).

Two variants were judged at global route on run 13's placement before the
clean run, with the flow scripts changed in a scratch copy (four threads).
Their figures are listed below with run 14's, which ran the margin of 13 ps
on the unchanged clock-tree stage.

=============================== ============== ============== ==============
Variant                         Tree cells     Route cells    Setup, area
=============================== ============== ============== ==============
Run 13, margin 10               1,827          1,261          +13.1, 17,894
Margin 14                       1,827          2,808          +12.8, 18,052
No tree repair, margin 13       0              4,130          +10.3, 18,000
Run 14, margin 13               1,827          2,401          +12.8, 18,010
=============================== ============== ============== ==============

Dropping the hold repair of the clock-tree stage and repairing once at
global route saved 98 delay cells at the same margin, at 2.5 ps of setup
at global route. This record first gave 3,403 cells for that variant and a
saving of 825, which was the repair's own message (RSZ-0032, "Inserted 3403
hold buffers"). Counted later in the variant's database, the delay cells
number 4,130. The message matched the database in the other variants.

3 Flow results
==============

Through the clock tree run 14 reproduced run 13 exactly (the synthesis,
floorplan, placement and clock-tree reports are identical). The figures
below come from the flow's own reports and logs, with estimated parasitics
up to global route and the flow's extraction after detailed route.

=============================== ======================== ========================
Figure                          Run 14                   Run 13
=============================== ======================== ========================
Synthesis                       73,498 cells,            the same
                                15,457.3 um2
Floorplan                       52.94%                   the same
Placement, setup and area       +2.3 ps, 17,069 um2      the same
clk at SS after the tree,       341.7 / 52.1 ps          the same
mean / skew
Clock tree, hold buffers        1,827                    1,827
Global route, hold endpoints    2,587                    1,340
Global route, hold buffers      2,401                    1,261
Global route, after repair      met at SS and FF,        met at SS and FF,
                                +12.8 ps, 18,010 um2     +13.1 ps, 17,894 um2
                                (61%)                    (61%)
Global route, wire length       694,446 um, no overflow  694,446 um, no overflow
Detailed route                  0 violations,            0 violations,
                                2 h 09 min, peak 31.1 GB 1 h 44 min, 30.7 GB
Routed wire length and vias     549,245 um, 847,111      548,140 um, 841,555
Extracted, setup SS             met (+23.0 ps)           met (+20.7 ps)
Extracted, hold FF              met                      -0.5 ps (2 ends)
ECO stage                       passed through           repair stopped on
                                                         DRT-1231, then swap
=============================== ======================== ========================

The ECO stage found nothing to mend and passed the routed database through:

::

   ECO before: 0 corner and side(s) missing timing, 0 slew, load or fanout misses
   ECO none: no setup, hold, slew, load or fanout miss at either corner

Placement ended 50 minutes after the start, global route at 16:41 and the
detailed route at 18:56 UTC. The router took 25 minutes longer than in
run 13 over 1,140 more delay cells, most of it in its second optimization
pass and in the stubborn-tile passes that cleared its last two violations.

4 Sign-off
==========

The target's sign-off run (``signoff run signoff/ddb_channel.toml``, -j 8,
both modes at every corner) ended in SIGNOFF PASS, and ``make signoff``
exited 0 at 20:03 UTC, 4 h 56 min after the start. Its lines, shortened:

::

   PASS  lock, placement, size, structure, design, grid, crossings, equiv,
         macros, parasitics, electrical, corners, slack, lvs, bench, coverage,
         power, ir, routing, rtl, exceptions, clocks, constrained, sdc,
         gatesim, drc, mutants, goals, record
   N/A   frozen, rebuilt, antenna, levels, faults
   figures: bench_pixels_per_kcycle=1000 bench_cycles=9231 synth_cells=73490
            die_area_um2=30949 core_area_um2=29416 cell_area_um2=12283
            wire_length_um=5.4925e+05 power_mw=104.23 period_ns=0.889
            setup_slack_ns=0.022571 hold_slack_ns=0.003624 ...
   SIGNOFF PASS ddb_channel: 29 passed; not applicable: frozen, antenna,
         rebuilt, levels, faults

The record check compared the run with run 13's figures in
``runs/signoff.csv`` and passed. The figures of the run's report are listed
below.

=============================== ======================== ========================
Figure (sign-off run)           Run 14                   Run 13
=============================== ======================== ========================
Setup slack, worst corner       +22.6 ps (SS)            +19.6 ps (SS)
Hold slack, worst corner        +3.6 ps (FF)             -0.5 ps (FF, 2 ends)
Hold slack at SS and TT         +14.9 ps, +7.9 ps        +14.6 ps, +7.7 ps
clk latency and skew at SS      327.8 ps, 55.3 ps        326.8 ps, 54.6 ps
Port skew, clock slew           17.0 ps, 47.0 ps         17.2 ps, 47.4 ps
Placed cells, cell area         80,258, 12,283 um2       79,118, 12,167 um2
Utilization                     61.2%                    60.8%
Wire length, vias               549,246 um, 847,111      548,141 um, 841,555
Power (workload)                104.2 mW                 104.1 mW
IR drop, VDD and VSS            1.70%, 2.50% (17.5 mV)   1.70%, 2.50% (17.5 mV)
Hold delay cells                4,228 (1,827 + 2,401)    3,088 (1,827 + 1,261)
=============================== ======================== ========================

The worst hold end at FF is now a scan hop,
``u_solve/.../partial_carry[8]`` to ``u_thru/south_stage[219]/SI`` at +3.6
ps, the end that lost 15.1 ps from global route to extraction in run 13. The
two lane-sum ends of run 13 met.

The own checks of the ``signoff`` target all passed on the final database:
scan shift through all eight chains (1,698 to 1,705 flip-flops), the
four-state reset run (0 unknown control samples), SLVT share (11.5% of
80,258 cells), the accumulator-loop report (worst +52.0 ps, lane 3 sum1,
table in ``14_accumulator_loops.rst``) and the view check (60 arcs within
8 ps of flat timing, ``img_ready`` setup through the slow views at +0.8 ps
against +22.6 ps flat). The target does not run the floorplan check, which
was run by hand afterwards on the same build with the Makefile's commands
(layout dumps at two threads, then ``scripts/check_floorplan.py``): CHECK
PASS, 116 passed, 0 missed, with the corridor at 51.3% at global placement
and 55.8% after timing repair at placement (noted, not judged).

The final layout (supply nets hidden, from the flow's
``6_final.layout.png``, reduced) is shown below.

.. image:: img/14_final_layout.png
   :width: 100%

5 Not run or open
=================

``signoff run --record`` and ``signoff run --release`` were started beside
the target's sign-off run at 19:22 UTC, each at -j 4 in a clone of ca5e04b
whose build folder is run 14's, because a run with both flags is refused
(SIGNOFF ERROR: CI and releases compare figures with the record). The
record run wrote run 14's 15 figures to ``runs/signoff.csv`` (committed),
the same values as the target's run, and ended in SIGNOFF FAIL with 27
passed: its routing check's openroad was killed by the kernel for memory
with three sign-off runs on the machine (``error rules: openroad exited
with -9``; the kernel log shows an out-of-memory kill of an openroad of
9.8 GB). The target's routing check passed on the same build. The release run
ended at 20:40 UTC in SIGNOFF PASS with the release bars applied (29
passed, 5 not applicable, ``release`` true in its report), after comparing
the build with run 13's recorded figures.

The hold-cell aim (under 3,000), the utilization aim (60%) and the
clk skew (55.3 ps against 50 ps) are still missed, and are listed in the
README.
