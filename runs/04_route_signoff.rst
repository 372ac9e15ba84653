.. ============================================================================
.. 04_route_signoff.rst  Run 4: first pass to GDS and the whole sign-off run
.. ============================================================================

==================================================
Run 4: First Pass to GDS and the Whole Sign-off Run
==================================================

1 Run
=====

The flow ran from synthesis to GDS on the frozen RTL of commit 3b33bbc, with
the flow scripts of commits 9158752 to 4b92aba: ``make grt`` (8 threads),
then the route, ECO, finish, GDS and view stages (router at 12 threads).
Against run 3 it had the bridge's reset fix, one phase copy per lane, the HB
delay cells freed for hold repair at a 5 ps margin, and a level-balanced
clock tree.

The ECO stage found fixes for every miss (5 threshold-voltage swaps for
setup, 36 hold buffers, 139 nets to reroute), but its detailed route after
the incremental global route ran at the pace of a full route (first
iteration at 10% after 2 min 01 s, against 1 min 08 s in the first route)
and was stopped, since a second two-hour route did not fit the session. The
run then passed the routed database through the ECO stage unchanged
(``make ... ECO_SKIP=1``), so the final database carries the misses of the
routed one.

2 Figures
=========

=============================== ===========================================
Figure                          Value
=============================== ===========================================
Cells at synthesis              72,670; 9,786 um2 of standard cells
Utilization at floorplan        52.97%
Cells after global route        85,746 (taps included), 10,314 repair
                                buffers of which 7,106 hold buffers
Design area, final              18,184 um2 (62%), fillers excluded
Global route                    no overflow; M2 49.6%, M3 38.3%, under 25%
                                above; 654,570 um
Detailed route                  18 iterations, 0 violations, 2 h 03 min at
                                12 threads, 30.5 GB peak; 506,262 um,
                                803,376 vias
Signal layers                   M2 to M7 (M1 for pin access only)
=============================== ===========================================

3 Clock tree
============

From the final stage's report on the extracted layout (``6_final.log``):

====== ====== ====== ============ ========== ============ ==========
Clock  Corner Sinks  Minimum (ps) Mean (ps)  Maximum (ps) Skew (ps)
====== ====== ====== ============ ========== ============ ==========
clk    SS     13,465 359.0        405.7      448.5        89.6
clk    FF     13,465 205.5        231.9      255.6        50.1
hclk   SS     97     80.9         85.0       90.8         9.9
hclk   FF     97     44.9         49.0       52.0         7.0
====== ====== ====== ============ ========== ============ ==========

The port registers' arrivals lie within 33.8 ps of their clock's mean
(1,138 registers; 3 beyond 30 ps). The ``clk`` tree is still about 100 ps
longer and three times more skewed than the plan's 300 ps and 30 ps. Level
balancing took the skew before repair from 87.6 to 79.1 ps on the run-3
placement; the remaining spread comes from the 159 clock gates.

4 Timing
========

Worst slack and total negative slack at each stage, from the flow's own
reports (estimated parasitics up to global route, extracted after routing):

=============================== ====================== ==================== ==================== ====================
Stage                           Setup SS               Hold SS              Setup FF             Hold FF
=============================== ====================== ==================== ==================== ====================
Placement (ideal clocks)        +0.1                   n/a                  n/a                  n/a
Clock tree, after repair        0.0                    0.0                  0.0                  0.0
Global route, before repair     -163.9 (458 ends)      0.0                  0.0                  -3.2 (13)
Global route, after repair      -6.9 (1)               0.0                  0.0                  0.0
Detailed route, extracted       -20.7 (9), TNS -85.3   -13.3 (5), -22.7     0.0                  -8.1 (24), -57.4
Final (same database)           -20.7 (9), TNS -85.3   -13.3 (5), -22.7     0.0                  -8.1 (24), -57.4
=============================== ====================== ==================== ==================== ====================

The setup misses all end at the reference unit's slice-field registers
``u_reference/fields_issue``, from the per-lane phase copies and from
``u_reference/read_buffer`` (12 to 15 stages): the slice-field selection
still misses by up to 20.7 ps on real wires. The phase copies moved the
start point but not the distance between the staging registers and the
field registers.

5 Sign-off
==========

See section 6, written once the whole sign-off run had ended.
