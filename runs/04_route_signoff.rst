.. ============================================================================
.. 04_route_signoff.rst  Run 4: first pass to GDS and the whole sign-off run
.. ============================================================================

===================================================
Run 4: First Pass to GDS and the Whole Sign-off Run
===================================================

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

The stages ran in the build folder in steps, not as one ``make signoff``
from a clean checkout: ``make grt``, then ``make signoff`` (stopped in the
ECO's reroute), then ``make -j4 signoff ECO_SKIP=1``, which stopped at the
GDS because KLayout took no format from the name ``6_final.gds.new``. After
that fix (commit d6d84d0) ``make gds`` wrote the GDS, the views had been
written by the stopped make, and the own checks and the sign-off run were
started by hand with the commands of the ``signoff`` target's recipe.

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

5 Own checks on the final netlist
=================================

``make own-checks`` on ``6_final.v`` and ``6_final.odb``:

* Scan shift: 8 of 8 chains pass (``SCAN_SHIFT 8 passed, 0 failed``).
* Four-state reset run: ``RESET_XCHECK pass: 0 unknown control samples``;
  the bridge fault of run 3 is gone.
* SLVT share: ``SLVT_SHARE pass: 13.4% of 81996 cells (limit 25%)``.
* Accumulator loops at SS with OCV on the extracted layout: worst +105.5 ps
  (lane 2 sum1); lane 0 +194.7 / +132.8, lane 1 +195.0 / +145.3, lane 2
  +105.5 / +115.9, lane 3 +108.1 / +164.5 ps (sum1 / sum2).

6 Sign-off
==========

The first whole run (``signoff run signoff/ddb_channel.toml``, -j 8, 33
minutes, both modes at every corner) ended in SIGNOFF FAIL. Fourteen of its
failures were pending rows of checks that now pass, which were removed. Its
lines, shortened:

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed
    FAIL  antenna      (pending row of a passing check) the kit has no antenna rules
    FAIL  placement    4 of 5 items passed (pending row of a passing check)
    PASS  size         2 of 2 items passed
    PASS  design       14 of 14 items passed
    FAIL  grid         7 of 8 items passed (pending row of a passing check)
    OPEN  structure    fail unread_input: htrans[0]
    FAIL  crossings    7 of 8 items passed (pending row of a passing check)
    FAIL  equiv        6 of 7 items passed (pending row of a passing check)
    OPEN  electrical   fail slew/func/SS: 105 pins over; worst u_thru/thru_out[154] D 0.4727 ns (at most 0.32)
                       fail slew/func/TT: 47 pins over; slew/func/FF: 55 pins over (the same in shift)
    FAIL  parasitics   3 of 4 items passed (pending row of a passing check)
    OPEN  slack        fail setup/func/SS: -0.020688 ns, phase_copy[2][0] to u_reference/fields_issue[110]; 9 of 27840 endpoints
                       fail hold/func/SS: -0.016051 ns, scan_in[7] to u_solve/u_amplitude/larger_product[20]/SI; 8 endpoints
                       fail hold/func/TT: -0.009085 ns; 6 endpoints. hold/func/FF: -0.008513 ns; 26 endpoints
                       fail output_setup/shift/SS: -1.5687 ns, rst_n to img_ready; 3 of 437 endpoints
    FAIL  corners      11 of 12 items passed (pending row of a passing check)
    FAIL  lvs          7 of 8 items passed (pending row of a passing check)
    PASS  bench        16 of 16 items passed
    FAIL  macros       7 of 8 items passed (pending row of a passing check)
    PASS  coverage     3 of 3 items passed
    FAIL  power        4 of 5 items passed (pending row of a passing check)
    FAIL  routing      5 of 6 items passed (pending row of a passing check)
    OPEN  ir           fail drop/VDD: 3.7773 % (at most 3), 26.4 mV at (212.409, 38.61)
                       fail drop/VSS: 5.8094 % (at most 3), 40.7 mV at (107.676, 5.94)
    FAIL  gatesim      24 of 25 items passed (pending row of a passing check)
    OPEN  rtl          fail registers: 180 of 13624 registers' next states differ from the RTL
                       fail macros: 48 of 600 macro inputs differ from the RTL
    FAIL  drc          3 of 4 items passed (pending row of a passing check); the deck ran on 66 of 330 windows
    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    FAIL  clocks       16 of 17 items passed (pending row of a passing check)
    PASS  sdc          23 of 23 items passed
    PASS  mutants      2 of 2 items passed (29 of 30, 19 of 20)
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed
    N/A   faults       no [[fault]] is listed for this run
    OPEN  record       runs/signoff.csv has no row for ddb_channel
    figures: synth_cells=72662 die_area_um2=30832 core_area_um2=29299 cell_area_um2=12457
             wire_length_um=5.0626e+05 power_mw=104.11 period_ns=0.889 setup_slack_ns=-1.5687
             hold_slack_ns=-0.016051 timed_endpoints=56551 exceptions=16
    SIGNOFF FAIL ddb_channel (not signed off)

``setup_slack_ns`` is the shift-mode output miss from ``rst_n`` to
``img_ready``; the func-mode setup slack is -20.7 ps.

The IR drop was analysed with one source point a bump. The recorded run
below feeds each bump at five points along its 16 um pad.

7 Recorded run
==============

The second whole run (``signoff run signoff/ddb_channel.toml --record``, -j
10, 31 minutes) ran after the pending rows of passing checks were removed,
``htrans[0]`` was listed as an allowed unread input and each bump was fed at
five points along its 16 um pad. It wrote ``runs/signoff.csv``. Its lines,
shortened:

::

    PASS  lock, placement, design, size, grid, structure, crossings, bench,
          parasitics, coverage, corners, macros, equiv, lvs, power, gatesim,
          routing, exceptions, constrained, clocks, sdc, drc, mutants, goals
    OPEN  electrical   7 of 13 items passed (the slew misses above)
    OPEN  slack        26 of 36 items passed (the misses above)
    FAIL  ir           2 of 3 items passed: nothing fails under the pending row ddb_channel:ir
    OPEN  rtl          4 of 6 items passed (the differences above)
    N/A   frozen, antenna, rebuilt, levels, faults
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL ddb_channel (not signed off): 24 passed; failed: ir;
          open: rtl, slack, electrical

The ``ir`` failure is its pending row, which this run made stale and which
was then removed: with each bump fed along its pad the static drop is 1.77%
(12.4 mV) on VDD and 2.55% (17.9 mV) on VSS, within the 3% limit. With one
source point a bump the first run read 3.78% and 5.81%. The drop depends on
how the chip's bumps land on the M9 straps; the integration notes give both
figures.
