.. ============================================================================
.. 05_clean_signoff.rst  Run 5: make signoff from a clean checkout
.. ============================================================================

==========================================
Run 5: Make Signoff from a Clean Checkout
==========================================

1 Run
=====

Run 5 rebuilt every result from a fresh clone of commit c7c2727 with an empty
build folder. ``make signoff NUM_CORES=8 ROUTE_CORES=12`` ran synthesis,
floorplan, grid, scan, placement, clock tree, global route and detailed route
in one invocation, from 08:33 to 11:34 UTC. Its ECO stage then ran for 69
minutes and was stopped in its reroute (section 3). ``make signoff
NUM_CORES=8 ROUTE_CORES=12 ECO_SKIP=1`` in the same checkout went on from the
routed database. It passed the routed database through the ECO stage
unchanged, then wrote the final database, GDS, views and picture, and ran
the own checks and ``signoff run`` in both modes at every corner.

The RTL is the frozen RTL of 3b33bbc. Against run 4, commit c7c2727 holds
``rst_n`` released in the shift constraints and adds slew and load repair to
the ECO stage. The flow produced the same netlist: the synthesized netlist
is identical to run 4's, and the routed database has the same cell count
and area.

2 Figures
=========

=============================== ===========================================
Figure                          Value
=============================== ===========================================
Cells at synthesis              72,670 (netlist identical to run 4)
Cells after global route        85,746 (taps included), 10,314 repair
                                buffers of which 7,106 hold buffers
Design area, final              18,184 um2 (62%), fillers excluded
Global route                    no overflow; 654,570 um
Detailed route                  20 iterations, 0 violations, 1 h 47 min
                                at 12 threads (pin access 5 min 20 s
                                before it), 31.2 GB peak; 506,238 um,
                                803,245 vias
=============================== ===========================================

3 ECO stage
===========

The ECO stage read the routed database with its extraction at both corners.
It counted 3 corner and side combinations missing timing and 121 pins over
their slew or load limit, and made these repairs:

=============================== =====================================
Step                            Result
=============================== =====================================
repair_design                   38 slew misses; 45 buffers, 11 cells
                                resized
repair_timing -setup            -26.4 to +0.6 ps at SS (extracted, new
                                nets estimated); 8 Vt swaps, 3 clones,
                                2 pin swaps
repair_timing -hold             -13.4 to +2.0 ps; 59 hold buffers
Legalized and rerouted          126 cells changed, 249 nets rerouted
=============================== =====================================

Its detailed route did not work as an incremental route. Pin access took
4 min 4 s. Iteration 0 swept the whole die in 30 min 13 s and left 2,551
violations, and iteration 1 was at 90% with 1,455 after 27 min 27 s. That
is the pace of a full route (1 h 47 min), so the stage was stopped at 12:43.
The repair figures above were never routed or extracted, so they are
estimates.

4 Timing
========

Worst slack, total negative slack and failing endpoints from the flow's own
reports (estimated parasitics up to global route, extracted after routing):

=============================== ====================== ==================== ==================== ====================
Stage                           Setup SS               Hold SS              Setup FF             Hold FF
=============================== ====================== ==================== ==================== ====================
Clock tree, after repair        0.0                    0.0                  0.0                  0.0
Global route, before repair     -163.9 (458 ends)      0.0                  0.0                  -3.2 (13)
Global route, after repair      -6.9 (1)               0.0                  0.0                  0.0
Detailed route, extracted       -26.4 (11), TNS -124.7 -13.4 (5), -22.9     0.0                  -8.2 (22), -54.9
Final (same database)           -26.4 (11), TNS -124.7 -13.4 (5), -22.9     0.0                  -8.2 (22), -54.9
=============================== ====================== ==================== ==================== ====================

Every stage up to global route gave the same figures as run 4. After
detailed routing the setup miss is 5.7 ps worse than run 4's on the same
netlist, since the router's result differs slightly between runs. The
setup misses end at ``u_reference/fields_issue``, as in run 4.

5 Clock tree
============

From the final stage's report on the extracted layout (``6_final.log``):

====== ====== ====== ============ ========== ============ ==========
Clock  Corner Sinks  Minimum (ps) Mean (ps)  Maximum (ps) Skew (ps)
====== ====== ====== ============ ========== ============ ==========
clk    SS     13,465 359.7        406.6      449.7        90.0
clk    FF     13,465 206.3        232.8      256.8        50.5
hclk   SS     97     80.9         85.0       90.9         9.9
hclk   FF     97     44.9         49.0       52.0         7.0
====== ====== ====== ============ ========== ============ ==========

The port registers' arrivals lie within 34.2 ps of their clock's mean
(1,138 registers, 3 beyond 30 ps).

6 Own checks on the final netlist
=================================

``make own-checks``, run by the ``signoff`` target on ``6_final.v`` and
``6_final.odb``:

* Scan shift: ``SCAN_SHIFT 8 passed, 0 failed`` (chains of 1,694 to 1,696
  flip-flops, two lockup latches).
* Four-state reset run: ``RESET_XCHECK pass: 0 unknown control samples``.
* SLVT share: ``SLVT_SHARE pass: 13.4% of 81996 cells (limit 25%)``.
* Accumulator loops at SS with OCV on the extracted layout: worst +105.5 ps
  (lane 2 sum1); lane 0 +194.9 / +132.8, lane 1 +195.0 / +145.3, lane 2
  +105.5 / +115.9, lane 3 +108.1 / +164.3 ps (sum1 / sum2).

7 Sign-off
==========

The ``signoff`` target's run (``signoff run signoff/ddb_channel.toml``, -j 8,
31 minutes, both modes at every corner) ended in SIGNOFF FAIL with 25 checks
passed. Its lines, shortened:

::

    PASS  lock, placement, size, structure, grid, design, equiv, parasitics,
          corners, crossings, lvs, macros, coverage, power, bench, ir, routing,
          gatesim, exceptions, constrained, clocks, sdc, drc (66 of 330
          windows), mutants, goals
    OPEN  electrical   fail slew/func/SS: 93 pins over; worst u_thru/thru_out[154] D 0.4729 ns (at most 0.32)
                       fail slew/func/TT: 47 pins over; slew/func/FF: 55 pins over (the same in shift)
    OPEN  slack        fail setup/func/SS: -0.026351 ns, phase_copy[0][0] to u_reference/fields_issue[14]; 11 of 27840 endpoints
                       fail hold/func/SS: -0.013926 ns, scan_in[7] to u_solve/u_amplitude/larger_product[20]/SI; 5 endpoints
                       fail hold/func/TT: -0.009926 ns; 7 endpoints. hold/func/FF: -0.007866 ns; 20 endpoints (the same in shift)
    OPEN  rtl          fail registers: 180 of 13624 registers' next states differ from the RTL
                       fail macros: 48 of 600 macro inputs differ from the RTL
    FAIL  record       fail excepted_endpoints: 470, recorded as 482
                       fail exceptions: 17, recorded as 16
                       fail setup_slack_ns: -0.026351, recorded as -1.5687
    SIGNOFF FAIL ddb_channel (not signed off): 25 passed; failed: record;
          open: rtl, slack, electrical

Shift mode no longer misses: the output miss from ``rst_n`` of run 4 is
gone. IR drop is 1.77% (12.4 mV) on VDD and 2.55% (17.9 mV) on VSS. The
``record`` check compares with ``runs/signoff.csv``, which holds run 4's
recorded run; the changed shift constraints add one exception and remove
the 1.57 ns miss. No new recorded run was made in this session.

8 Trials on run 4's databases
=============================

These ran beside run 5 on run 4's databases, in scratch folders, with the
scripts of c7c2727 or copies of them.

**ECO stage on run 4's routed database.** At 6 threads, while run 5
placed its cells, the ECO of c7c2727 buffered 40 nets for slew, brought
setup from -20.7 to +1.5 ps and hold from -13.3 to +2.1 ps on its
estimates (66 hold buffers), and rerouted 264 nets. Its reroute was at 40%
of iteration 0 after 24 min 22 s, with 982 violations and 27 GB in use. It
was stopped there so that run 5's router had the memory.

**Gain buffering at placement.** This trial repeated the placement stage's
repair from run 4's global placement with ``repair_design -pre_placement
-buffer_gain 4`` ahead of the stock ``repair_design``. At placement, with
ideal clocks, the phase select reached ``u_reference/fields_issue`` after
544 ps, against 753 ps in run 4. In run 4 that select runs through a
chain of nine BUFx16f and BUFx24 slew buffers, each driving 29 to 41
loads. The trial cost 3,341 cells and 4.6% more area (17,641 against 16,857
um2), and 27% more HPWL (508,635 against 400,246 um), since the buffers were
not placed globally. Gain buffering ahead of global placement has not been
tried.

**Slew at global route and after extraction.** On run 4's routed database,
80 input pins exceed 320 ps at SS on the extracted routes. At global route
their slews were 210 to 307 ps (median 272 ps). Over the 13,618 pins above
150 ps at global route, the extracted slew was 0.97 times the global-route
figure at the median and 1.05 times at the 90th percentile. The misses are
long nets in the reference unit (47 pins) and the pass-through (32), which
extract at up to twice their estimate.
A global slew margin that catches all 80 pins would put 6,886 other pins
into repair, so the ECO's repair_design on extracted routes is kept.

9 Not run
=========

* The ECO's reroute was not completed, so no routed or extracted figure
  exists for its repairs.
* ``signoff run --record`` was not repeated for run 5.
* The gain-buffering trial stopped at placement. It was not taken through
  the clock tree or routing.
