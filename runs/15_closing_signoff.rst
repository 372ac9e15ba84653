.. ============================================================================
.. 15_closing_signoff.rst  Run 15: hold and clock tree at their causes
.. ============================================================================

===============================================
Run 15: Hold and Clock Tree at Their Causes
===============================================

1 Run
=====

Run 15 is one ``make signoff NUM_CORES=8 ROUTE_CORES=12`` in a fresh clone
with an empty build folder, started at 01:19 UTC on 2026-12-25 from commit
e890f8b. At 01:51 UTC, while placement ran, the clone was fast-forwarded to
8a9f720. Between the two commits the files of synthesis, floorplan, power
grid, scan and placement are unchanged, and the clock-tree and later stages
had not started, so every stage ran on the files of 8a9f720. The running
make kept the Makefile of e890f8b, whose flow rules and stage stamps are
those of 8a9f720 (the two differ only in the CI targets). Run 15 is
therefore run 14's placement (the placement reports are identical) under a
new clock-tree and global-route stage.

2 Hold delay cells of run 14 by cause
=====================================

``make hold-cells`` sorts every hold delay cell of a build by the path it
mends. It follows each cell's fan-out and fan-in through logic to the
registers, ports and SRAM pins at either end, and compares the clock leaf
and the clock gate of the registers (``scripts/hold_netlist.tcl`` writes the
netlist and clock branches of a database, ``scripts/hold_cells.py`` sorts
them). A cell present after the clock-tree stage counts to that stage.
Run 14's 4,228 cells (all HB4xp67 in LVT) sort as follows.

======================== ============ ============ ========
Class                    Clock tree   Global route Total
======================== ============ ============ ========
Input port               682          316          998
SRAM input               267          163          430
Scan hop, same leaf      0            4            4
Scan hop, same gate      10           142          152
Scan hop, other gate     318          139          457
Lane sum into u_solve    31           80           111
Register, other gate     519          1,543        2,062
Register, same gate      0            14           14
All                      1,827        2,401        4,228
======================== ============ ============ ========

Half of the cells mend paths between registers behind different clock
gates, and a quarter mend input ports. The largest groups of the first
class run along pipelines whose stages each have a gate of their own
(``u_reference`` Gram first, second and output stages, the ``u_solve``
carry stages, the Gram outputs into ``u_solve`` ``g_hold``), where the
capturing branch arrived later than the launching one. The input ports have
a hold budget of 0 ps from the mean arrival and their capture registers sat
up to 17 ps after it (``u_reference/input_beat`` behind ``u_gate_input``), so
each bit of ``ref_data`` took two cells and each bit of ``thru_in`` and
``img_data`` about one. An SRAM input needs about 50 ps of hold at every
corner by its own view, whatever the skew.

3 Clock skew of run 14 by branch
================================

The arrival at every sink of run 14's extracted layout (the sign-off's own
clock-arrival procedures on ``6_final.spef``) was grouped by clock gate and
by leaf net. At SS the branch means span -22.6 to +26.6 ps about the mean.
With every branch at its mean the skew would still be 46.4 ps, and with
every leaf at its mean 35.7 ps. Most of that rest is one scan lockup latch,
clocked 26.4 ps after the other ten sinks of its leaf. Its active edge is
the falling one, which reached a trial's latch 21 ps after the rising edge
reached the flip-flops of the same leaf (SS), and the latch stood at the
capturing flop, away from its leaf. Without the latch the sinks of a leaf
spread by 15 ps. From global route to extraction the branch offsets moved
by -11.1 to +12.3 ps (5th to 95th percentile) at SS. The tree stage's plan
predicted 22.4 ps between branch means on placement estimates, where the
stage reported 45.4 ps over all sinks.

4 Changes and trials
====================

The changes of run 15 against run 14, each from the analysis above:

* The clock-tree stage pads the leaves under each gate up to the latest
  leaf of that gate, then the branches, with pads in two flavours (BUFx2 in
  LVT and SLVT, 24.0 and 19.6 ps at SS), and its plan may reach a 350 ps
  mean (run 14's extracted mean came out 13.9 ps below the stage's
  estimate).
* Scan lockup latches stand beside the launching flop and are clocked one
  buffer above its leaf, and the balance leaves them out.
* Hold is repaired once, after global route, to 13 ps. Run 14's FF ends
  lost at most 14.8 ps from global route to extraction, 9.7 ps at the
  99.9th percentile, and those within 4 ps of the margin at most 10.3 ps.
* Shift hold is timed and repaired in a session of its own after global
  route, with each clock gate's SE pin held at 0
  (``runs/14_shift_hold.rst``), and reported on the final database.
* ``make signoff`` runs the floorplan check, the pin check against the
  release 1.0 table and the hold-cell report with the other own checks.

The trials below ran the clock-tree and global-route stages on run 14's
placement, beside each other and beside other jobs, at six or seven
threads. Their figures are the flow's, at SS on estimated parasitics.

=============================== ================================================
Trial                           Result
=============================== ================================================
Leaves and two pad flavours     Skew 46.2 ps after the tree (run 14: 45.4 ps).
(first form)                    A lockup latch 22 ps after its leaf was counted
                                in its gate, so the leaf padding raised the
                                gate's other leaves to it.
Branch balance again at global  Skew at global route 44.6 ps before and 40.0
route, pads only                (first trial) or 45.2 ps after (second). The
                                late branches set the maximum and no pad moves
                                them forward. The repair after it stopped with
                                EST-0104 (inconsistent parasitics state), with
                                incremental routing and with a full reroute
                                after the edits alike. Dropped.
Input-capture branches 12 ps    Port registers 27.5 ps from the mean after the
early                           tree, against the 30 ps window. Dropped before
                                global route.
Mean limit 350 ps in place of   Same target (344 ps) and skew (44.4 ps): the
345 ps                          limit did not bind.
=============================== ================================================

5 Flow results
==============

Run 15 repeated run 14 through placement. The figures below come from the
flow's own reports and logs, with estimated parasitics.

=============================== ======================== ========================
Figure                          Run 15                   Run 14
=============================== ======================== ========================
clk at SS after the tree,       348.9 / 44.4 ps          341.7 / 45.4 ps
mean / skew (balance report)
clk at FF after the tree        210.0 / 30.9 ps          205.9 / 28.9 ps
Clock pad buffers               339 (255 SLVT, 84 LVT)   288 (LVT)
SRAM clocks at FF after the     206.4 to 233.6 ps        193.8 to 219.9 ps
tree
Clock tree, hold cells          0                        1,827
Global route, hold endpoints    4,353 (13 ps)            2,587 (13 ps)
Global route, hold cells        4,493, and 20 in the     2,401
                                shift session
Global route, after repair      met at SS and FF,        met at SS and FF,
                                +11.1 ps, 18,042 um2     +12.8 ps, 18,010 um2
                                (61%)                    (61%)
Global route, wire length       690,394 um, no overflow  694,446 um, no overflow
Shift hold after global route   +10.9 ps, repaired to    not timed in the flow
(FF, all 13,605 scan inputs)    +13.0 ps
=============================== ======================== ========================

The repair's own message gave 3,348 hold buffers at global route, and the
database holds 4,493 delay cells, so the cells are counted in the database
throughout this record. The same message had given 3,403 for the trial of
run 14's section 2, whose database holds 4,130.

Run 15's hold cells by class, against run 14's:

======================== ============ ============
Class                    Run 15       Run 14
======================== ============ ============
Input port               1,089        998
SRAM input               688          430
Scan hop, same leaf      4            4
Scan hop, same gate      163          152
Scan hop, other gate     351          457
Lane sum into u_solve    152          111
Register, other gate     2,060        2,062
Register, same gate      6            14
All                      4,513        4,228
======================== ============ ============

One repair after global route did not save cells. The register paths
between gates need as many as before, since the tree's skew did not fall.
The SRAMs hang on the register tree above a leaf, and the tree stage's
higher target (344 ps against 337 ps) removed fewer delay buffers above
them, so they were clocked 14 ps later at FF than in run 14 while the
registers' mean moved 4 ps. Their inputs took 258 more cells. The input
ports took 91 more for the same reason. The scan hops between gates took
106 fewer.

6 Detailed route and sign-off
=============================

Detailed routing started at 03:24 UTC and ended with 0 violations after
its optimization passes and 27 stubborn-tile passes, in 2 h 04 min of its
own time at a peak of 31.0 GB, with 548,421 um of wire and 847,592 vias
(run 14: 2 h 09 min, 31.1 GB, 549,245 um, 847,111 vias). On the flow's
extraction setup is met at SS with +9.5 ps (run 14: +23.0 ps) and hold is
met at SS and FF. Utilization stands at 61% (18,044 um2 with the SRAMs).

The ECO stage found nothing to mend and passed the routed database
through (``ECO none: no setup, hold, slew, load or fanout miss at either
corner``). On the final database the flow's own figures are:

=============================== ======================== ========================
Figure (flow, extracted)        Run 15                   Run 14
=============================== ======================== ========================
Setup, SS                       +9.5 ps                  +23.0 ps
Hold, SS and FF                 met                      met
clk at SS, mean / skew          334.6 / 58.0 ps          327.8 / 55.3 ps
clk at FF, mean / skew          203.0 / 41.1 ps          199.1 / 39.6 ps
hclk at SS, mean / skew         79.7 / 33.0 ps           80.0 / 14.4 ps
Port registers, worst offset    22.2 ps                  17.0 ps
Shift hold, FF, worst           +1.0 ps                  not timed in the flow
=============================== ======================== ========================

The clk skew is 2.7 ps worse than run 14's and over the 50 ps ceiling. The
``hclk`` figure is the lockup latch, now clocked one buffer above its leaf,
about 30 ps ahead of the other ``hclk`` sinks. 
The target's sign-off run (``signoff run signoff/ddb_channel.toml``, -j 8,
both modes at every corner) ended in SIGNOFF PASS, and ``make signoff``
exited 0 at 06:26 UTC, 5 h 07 min after the start, at a peak of 31.8 GB.

::

   SIGNOFF PASS ddb_channel: 29 passed; not applicable: frozen, antenna,
         rebuilt, levels, faults

=============================== ======================== ========================
Figure (sign-off run)           Run 15                   Run 14
=============================== ======================== ========================
Setup slack, worst corner       +5.5 ps (SS)             +22.6 ps (SS)
Hold slack, worst corner        +1.0 ps (FF)             +3.6 ps (FF)
Hold slack at SS and TT         +18.9 ps, +7.8 ps        +14.9 ps, +7.9 ps
clk latency and skew at SS      334.6 ps, 58.0 ps        327.8 ps, 55.3 ps
Port skew                       22.2 ps                  17.0 ps
Placed cells, cell area         80,612, 12,317 um2       80,258, 12,283 um2
Utilization                     61.3%                    61.2%
Wire length, vias               548,421 um, 847,592      549,246 um, 847,111
Power (workload)                104.2 mW                 104.2 mW
IR drop, worst rail             2.49% (17.5 mV)          2.50% (17.5 mV)
Hold delay cells                4,513 (global route)     4,228
=============================== ======================== ========================

The worst hold end at FF is the same scan hop as in run 14,
``u_solve/u_numerator1/.../partial_carry[8]`` to
``u_thru/south_stage[219]/SI``, at +1.0 ps against +3.6 ps. It is the end
that lost 14.8 ps from global route to extraction in run 14, the largest
loss of any FF end and more than the 13 ps margin, so it keeps less than
run 14's margin. Every own check of the target passed: floorplan check
(116 passed), accumulator loops (worst +62.5 ps, lane 3 sum2), hold-cell
report, scan shift (8 of 8 chains), reset run (0 unknown control samples),
SLVT share (11.7% of 80,612 cells), view check and pin check (outline, 1,139
pin shapes and 2,236 budgets as released). Through the slow views
``img_ready`` meets its budget by 9.0 ps (flat +31.6 ps), 8.2 ps more than
in run 14. ``signoff run --record`` and ``--release`` were not run on this
build: it misses the release's aims and is not released.

The final layout (supply nets hidden, from the flow's
``6_final.layout.png``, reduced) is shown below.

.. image:: img/15_final_layout.png
   :width: 100%

7 Trials for the next attempt
=============================

Three changes were judged on run 14's placement after run 15's global route,
at three threads beside its detailed route. They are on the main branch
after 8a9f720 and have not run to a routed layout.

* Each SRAM hangs two buffers higher in the tree than the net above its
  nearest ungated leaf. Run 15's SRAMs were clocked up to 22 ps after the
  mean register at FF, and their setup slack was +238.8 ps at SS in run 13.
* Branches that mostly capture inputs aim early, 8 ps in the first trial and
  5 ps in the second. Their registers came to 29.6 ps from the mean with 8
  ps, too near the 30 ps window, and 15.4 ps with 5 ps.
* Branches still later than the target by over 6 ps after the pads take
  SLVT clock cells from their entry down (same footprint, nothing moves),
  and a last pass pads what that overshoots.

=============================== ============== ============== ==============
Figure (flow, estimated)        Run 15         Trial 4        Trial 5
=============================== ============== ============== ==============
SRAMs two buffers higher        no             yes            yes
Input-capture branches early    no             8 ps           5 ps
Late branches in SLVT           no             no             yes (70
                                                              branches, 754
                                                              cells)
clk at SS after the tree,       348.9 / 44.4   348.6 / 55.1   342.6 / 31.9
mean / skew (ps)
clk at FF after the tree        210.0 / 30.9   209.9 / 34.4   208.2 / 23.5
Port registers, worst offset    14.6 ps        29.6 ps        15.4 ps
SRAM clocks at FF               206 to 234 ps  185 to 228 ps  173 to 215 ps
Hold endpoints at global route  4,353          4,231          3,661
Hold delay cells                4,513          3,811          3,656
Setup at global route           +11.1 ps       +5.6 ps        +7.4 ps
Utilization at global route     61%            61%            61%
=============================== ============== ============== ==============

Trial 4's hold cells by class were 691 on input ports (run 15: 1,089), 361
on SRAM inputs (688), 358 on scan hops between gates (351), 134 on lane
sums (152) and 2,076 on registers behind other gates (2,060). Trial 5's
were 796, 288, 381, 126 and 1,897. The input and SRAM classes fell at their
cause. The register class fell by only 163 although the skew after the
tree fell from 44.4 to 31.9 ps, so most of those paths need a delay cell
whatever the skew: with the 8 ps hold uncertainty of the SDC and the 13 ps
repair margin, a register-to-register path at FF must take about 21 ps
more than the flip-flop's hold time. The margin covers what global route
misjudges, and a better estimate there, not the tree, is what would let it
fall. Neither trial has been routed.
