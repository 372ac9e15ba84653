.. ============================================================================
.. 20_closing_signoff.rst  Run 20: one clean make signoff of releases 1.1 and 1.2
.. ============================================================================

==========================================================
Run 20: One Clean ``make signoff`` of Releases 1.1 and 1.2
==========================================================

1 Run
=====

Run 20 is one ``make signoff`` (NUM_CORES 8, ROUTE_CORES 12, the defaults)
in a fresh clone of 366f5ac with an empty build folder, from 07:02:48 to
09:58:04 UTC on 2026-12-26 (2 h 55 min), exit status 0. Nothing was started
in that build folder before or between its stages. The one command built
release 1.1 to GDS and its views and signed it off beside its own checks,
then made release 1.2's patched copy and its synthesis, ran the ECO on
release 1.1's final database, wrote release 1.2's fill, GDS and views, and
signed release 1.2 off beside its own checks.

Commit 366f5ac differs from c8692fd, which run 19 judged last, only in the
specification and the README and run records, so the design, bench,
patches, scripts and configurations are those that run 19 used.

============================== ========= =========================================
Step                           Ended     Result
============================== ========= =========================================
Release 1.1 detailed route     08:46:37  0 router violations
Release 1.1 GDS                08:52:26
Release 1.1 sign-off           09:12:56  SIGNOFF PASS ddb_channel, 29 passed;
                                         own checks pass
ECO edits                      09:13:23  24 registers, 48 gates, 1 tie removed
ECO func repair                09:14:16
ECO shift repair               09:15:06
ECO route, first round         09:21:55  440 nets rerouted, 0 violations
ECO route, spacing round       09:27:24  2 nets rerouted, 0 violations
Release 1.2 GDS                09:35:17
Patched copy, its synthesis    09:40:57
Release 1.2 sign-off           09:58:04  SIGNOFF PASS ddb_channel_saturated,
                                         30 passed; ECO OWN CHECKS PASS
============================== ========= =========================================

2 Release 1.1 rebuilt
=====================

::

    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ddb_channel: 29 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults

The own checks passed beside it (``build/flow/logs/own_checks.log``):
floorplan check 116 passed and 0 missed, accumulator loops worst +52.1 ps
(lane 3 sum2), every hold cell classified (3,777), scan shift 8 of 8
chains, reset run 0 unknown control samples, SLVT share 12.8% of 79,878
cells, views within 8 ps of the flat block, pins, outline and 2,236
budgets as released.

The rebuild gives the figures of run 19's rebuild to the last digit, and
the routed database is the same: the final DEF without its DATE line and
the final SPEF without its DATE line have the same MD5 sums in run 19's and
run 20's build folders (compared by hand with ``md5sum``). Against run 17
the COMPONENTS and PINS sections of the final DEF have the same MD5 sums,
so netlist, placement and pins are the same, and only the wires differ
(run 19 record, section 4.1).

================================ =============== ===============
Figure                           Run 17          Run 20
================================ =============== ===============
Cells placed (fillers excluded)  79,878          79,878
Cell area                        12,242.9 um2    12,242.9 um2
Hold delay cells                 3,777           3,777
Setup at SS / TT / FF            +26.6 / +137.9  +25.3 / +142.1
                                 / +202.5 ps     / +202.4 ps
Hold at SS / TT / FF, both modes +14.4 / +7.3    +15.3 / +8.0
                                 / +2.1 ps       / +2.8 ps
clk skew at SS                   46.9 ps         46.2 ps
Wire length                      546,112 um      546,092 um
Power                            105.0 mW        105.0 mW
================================ =============== ===============

3 Release 1.2
=============

The ECO's stage reports (``build/eco/layout/reports``) are those of run 19
line for line but for their timings: 78 cells added (24 scan flip-flops,
48 gates, 6 repair cells), 1 tie cell removed, 0 resized, 0 moved, 160
changed nets and 280 released for pin access rerouted with 80,668 held in
306 s of detailed routing, 0 router violations, 0 guides lost, no other
net rewired; one spacing round of 2 nets. The ECO's final DEF and SPEF
without their DATE lines have the same MD5 sums as run 19's.

::

    PASS  frozen       6 of 6 items passed, 192 s
            note: placement: frozen.except allows 1 changes
    PASS  equiv        6 of 6 items passed, 190 s
    PASS  slack        36 of 36 items passed, 162 s
    PASS  rtl          7 of 7 items passed, 892 s
    PASS  drc          3 of 3 items passed, 962 s
    PASS  mutants      2 of 2 items passed, 1008 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ddb_channel_saturated: 30 passed; not applicable: antenna,
      rebuilt, levels, faults
    ECO OWN CHECKS PASS

The own checks on the ECO's database (``make eco-own-checks``, run by
``make signoff``): floorplan check 116 passed, accumulator loops worst
+46.5 ps (lane 3 sum2), hold cells classified (3,781), scan shift 8 of 8
chains at 1703, 1701, 1700, 1698, 1713, 1706, 1709 and 1699 flip-flops,
reset run 0 unknown control samples, SLVT share 12.8% of 79,955 cells,
views within 8 ps of the flat block, pins as released, the 24 new
registers within 10 ps of their references (worst 0.5 ps), and the
accumulator table below.

==== ================ ================ ===========
Lane Release 1.1 (ps) Release 1.2 (ps) Change (ps)
==== ================ ================ ===========
0    +131.1 (sum1)    +127.9 (sum1)    -3.2
1    +176.9 (sum2)    +177.1 (sum2)    +0.2
2    +199.3 (sum2)    +198.7 (sum2)    -0.6
3    +52.1 (sum2)     +46.5 (sum2)     -5.6
==== ================ ================ ===========

Every figure of release 1.2 in the run 19 record (section 5) is the same
in run 20: setup +19.8 / +140.5 / +197.9 ps at SS / TT / FF, hold +15.3 /
+8.0 / +2.8 ps in both modes, clk skew 46.2 ps, utilization 61.13%, 105.0
mW, IR drop 2.49%, 3,781 hold cells. The picture below is run 20's marked
picture (``build/eco/layout/reports/6_final.eco_cells.png``), which is the
same file as run 19's.

.. image:: img/20_eco_cells.png
   :width: 100%

4 Record and release runs
=========================

After ``make signoff`` ended, on the same build:

- ``signoff run signoff/ddb_channel_saturated.toml --record`` (7 threads):
  SIGNOFF PASS, 29 passed, record not applicable; it wrote the 15 figures
  to ``runs/signoff.csv`` with the values already there, so the file did
  not change.
- ``signoff run signoff/ddb_channel.toml --release`` (7 threads, side by
  side with the record run): SIGNOFF PASS, 29 passed, record 17 of 17.
- ``signoff run signoff/ddb_channel_saturated.toml --release`` (8 threads,
  after the record run): SIGNOFF PASS, 30 passed, record 17 of 17
  (section 5).

Both release runs ran in a second clean clone of 366f5ac whose build folder
is run 20's.

5 Release run of release 1.2
============================

::

    PASS  frozen       6 of 6 items passed, 246 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... setup_slack_ns=0.019764 hold_slack_ns=0.002757 ...
    SIGNOFF PASS ddb_channel_saturated: 30 passed; not applicable: antenna,
      rebuilt, levels, faults

With this and the release run of ``ddb_channel`` (section 4), one clean
``make signoff`` of 366f5ac has given SIGNOFF PASS for both configurations,
every own check has passed on both databases, and both release runs
passed on its build.

6 Not run or open
=================

- The mutant draws of sign-off are those of run 19 (the same draw, with
  no mutant in the new logic); the 21 hand-built mutants of the new logic (run
  19 record, section 6) were not built again.
- The repair ECO of release 1.1 still does not use the shift-mode repair
  step (``eco/saturated_repair.tcl``); release 1.1's flow scripts are
  frozen.
- ``bash .ci/run`` with an empty HOME from a clean clone of 366f5ac passed
  (CI PASS) in 975 s under ``nice``, beside the release runs of section 4.
