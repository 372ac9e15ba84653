.. ============================================================================
.. runs.rst  Table of flow runs
.. ============================================================================

================
GLANDON-DDB Runs
================

1 Runs
======

Every flow run that decided something is listed below, newest last. Slack is
setup slack at SS 0.63 V 100 C with 5% OCV and 27 ps uncertainty, from the
flow's own report of the stage reached. Placement-stage figures use ideal
clocks and placement parasitics, so hold is not yet judged there. Area is
``report_design_area`` (standard cells and SRAMs) at the stage reached.
From run 4 on, slack and hold are the sign-off run's worst over its corners
(hold at SS up to run 6, the worst corner from run 13 on), and DRC is the router's count after detailed routing. Runs 7 to 12
have no sign-off verdict, so their figures are the flow's own (run 7: its
extraction after detailed route, hold at FF).

== ============ ======= =============== ========= ========= ====== ======== === ===============
#  Date         Commit  Stage reached   WNS (ps)  TNS (ps)  Hold   Overflow DRC Area (um2)
== ============ ======= =============== ========= ========= ====== ======== === ===============
1  2026-12-22   d0d5269 placement       -83.6     -307.5    n/a    n/a      n/a not kept
2  2026-12-22   cfd5d71 placement       +0.4      0         n/a    n/a      n/a 16,879 (58%)
3  2026-12-22   cfd5d71 global route    -27.3     -181.2    0      0        n/a 18,775 (64%)
4  2026-12-23   3b33bbc GDS, sign-off   -20.7     -85.3     -16.1  0        0   18,184 (62%)
5  2026-12-23   c7c2727 GDS, sign-off   -26.4     -124.7    -13.9  0        0   18,184 (62%)
6  2026-12-23   6139955 GDS, sign-off   +10.6     0         +2.1   0        0   19,206 (65%)
7  2026-12-24   f362234 detailed route  +7.9      0         -2.9   0        0   18,553 (63%)
8  2026-12-24   8c6632c global route    0.0       0         0      0        n/a 18,505 (63%)
9  2026-12-24   1f66ad1 placement       +1.4      0         n/a    n/a      n/a 16,955 (58%)
11 2026-12-24   3965728 clock tree      +6.5      0         0      n/a      n/a 18,245 (62%)
12 2026-12-24   3d5844e global route    0.0       0         0      0        n/a 17,894 (61%)
13 2026-12-24   3e31c48 GDS, sign-off   +19.6     0         -0.5   0        0   17,785 (61%)
14 2026-12-24   b4a087f GDS, sign-off   +22.6     0         +3.6   0        0   17,901 (61%)
15 2026-12-25   8a9f720 GDS, sign-off   +5.5      0         +1.0   0        0   17,935 (61%)
16 2026-12-25   8a3ed91 GDS, sign-off   +23.8     0         +1.4   0        0   17,848 (61%)
17 2026-12-25   c482da0 GDS, sign-off   +26.6     0         +2.1   0        0   17,970 (61%)
18 2026-12-26   8508be9 GDS, sign-off   +24.1     0         +0.7   0        0   17,964 (61%)
19 2026-12-26   ee9c2ca GDS, sign-off   +25.3     0         +2.8   0        0   17,970 (61%)
20 2026-12-26   366f5ac GDS, sign-off   +25.3     0         +2.8   0        0   17,970 (61%)
21 2026-12-26   42d15e5 clock tree      0.0       0         n/a    n/a      n/a 17,541 (60%)
22 2026-12-26   891c54b GDS, sign-off   +18.3     0         +1.1   0        0   17,937 (61%)
23 2026-12-27   643396f GDS, sign-off   +21.0     0         +0.4   0        0   17,937 (61%)
24 2026-12-27   4870f76 GDS, sign-off   +18.3     0         +1.1   0        0   17,937 (61%)
== ============ ======= =============== ========= ========= ====== ======== === ===============

Release 1.2 is an ECO on a release 1.1 build, so its runs are listed apart.
Run 19a is the development of the ECO on run 17's build, and run 19 the ECO
on run 19's own rebuild of release 1.1 above. Run 20 is one ``make signoff`` that
rebuilt release 1.1 (above) and built the ECO on it. The figures are those of
their sign-off runs, and area is the ECO's final ``report_design_area``.
Run 22's ECO stopped in its functional repair, so its hold figure is the
ECO's estimate before repair at FF. Run 23 built release 1.1 from 643396f
and, in a second ``make signoff`` in the same build folder, the ECO with
the scripts of 86bf3d0.

=== ============ ======= =============== ========= ========= ====== ======== === ===============
#   Date         Commit  Stage reached   WNS (ps)  TNS (ps)  Hold   Overflow DRC Area (um2)
=== ============ ======= =============== ========= ========= ====== ======== === ===============
19a 2026-12-26   d24f5e8 ECO, sign-off   +24.9     0         +2.1   n/a      0   17,983 (61%)
19  2026-12-26   8334ec4 ECO, sign-off   +19.8     0         +2.8   n/a      0   17,983 (61%)
20  2026-12-26   366f5ac ECO, sign-off   +19.8     0         +2.8   n/a      0   17,983 (61%)
22  2026-12-27   23ec3fb ECO repair      n/a       n/a       -13.9  n/a      n/a not kept
23  2026-12-27   86bf3d0 ECO, sign-off   +16.4     0         +0.2   n/a      0   17,958 (61%)
24  2026-12-27   4870f76 ECO, sign-off   +13.2     0         +1.0   n/a      0   17,958 (61%)
=== ============ ======= =============== ========= ========= ====== ======== === ===============

2 Records
=========

* Run 1: ``01_placement.rst``
* Run 2: ``02_placement.rst``
* Run 3: ``03_clock_tree_global_route.rst``
* Run 4: ``04_route_signoff.rst``
* Run 5: ``05_clean_signoff.rst``
* Run 6: ``06_clean_signoff_eco.rst``
* Run 7: ``07_ties_clock_pin_route.rst``
* Run 8: ``08_regional_gates.rst``
* Run 9: ``09_rtl_check.rst``
* CI time by part, before and after stopping at global placement:
  ``10_ci_time.rst``
* Run 11: ``11_clock_balance.rst``
* Run 12: ``12_closure_flow_grt.rst``
* Run 13: ``13_release_signoff.rst``, with ``13_accumulator_loops.rst``
* Run 14: ``14_closing_signoff.rst``, with ``14_accumulator_loops.rst``
  and ``14_shift_hold.rst`` (shift hold behind the clock gates, on run 14's
  database),
  and ``14_eco_repair_fixture.rst`` (the repair ECO at full size on a test
  fixture made from run 14)
* Run 15: ``15_closing_signoff.rst`` (hold delay cells and clock skew by
  cause, the first attempt at release 1.1, and the trials for the second)
* Run 16: ``16_closing_signoff.rst`` (the second attempt at release 1.1,
  with trials of the global-route estimate, the hold margin and power
  recovery)
* Run 17: ``17_closing_signoff.rst``, with ``17_accumulator_loops.rst``
  (release 1.1: the third attempt, signed off with three aims listed as
  missed, and the repair ECO on a run 17 fixture)
* Repair ECO completed on the run 17 fixture after the fix of its held
  wiring: ``17_eco_repair_fixture.rst``
* Run 18: ``18_margin_trial.rst`` (a trial: functional hold margin of
  9 ps at global route with the repair ECO in the flow; commit 8508be9 is
  that record's diff on cfd802e and is not in this history)
* Runs 19a and 19: ``19_saturation_eco.rst`` (release 1.2, the
  saturation flag ECO, and run 19's rebuild of release 1.1)
* Run 20: ``20_closing_signoff.rst`` (one clean ``make signoff`` of
  releases 1.1 and 1.2, the same databases as run 19)
* Run 21: ``21_outline_tree.rst`` (the frozen outline restored; stopped
  at global route for the clock skew after the tree, and its fix)
* Run 22: ``22_closing_signoff.rst``, with ``22_accumulator_loops.rst``
  (release 1.1 inside the frozen outline, and the release 1.2 ECO stopped
  in its repair)
* Run 23: ``23_closing_signoff.rst``, with ``23_accumulator_loops.rst``
  (releases 1.1 and 1.2 signed off inside the frozen outline, and the ECO's
  repair fixes)
* Run 24: ``24_closing_signoff.rst``, with ``24_accumulator_loops.rst``
  (releases 1.1 and 1.2 from one uninterrupted ``make signoff``)
