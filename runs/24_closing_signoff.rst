.. ============================================================================
.. 24_closing_signoff.rst  Run 24: releases 1.1 and 1.2 from one make signoff
.. ============================================================================

=================================================================
Run 24: Releases 1.1 and 1.2 From One Uninterrupted make signoff
=================================================================

1 Run
=====

Run 24 is one ``make signoff`` (NUM_CORES 8, ROUTE_CORES 12, the defaults)
in a fresh clone of 4870f76 with an empty build folder, from 08:19:43 UTC on
2026-12-27. The clone lay beside the project, so both sign-off runs of the
make compared the lock (``PASS lock``). Nothing else was started in that
build folder while the make ran, and the make was not stopped or
restarted. It signed off release 1.1 at 11:47:53 (3 h 28 min) and release
1.2 at 13:33:16 (5 h 14 min in all), exit status 0. Commit 4870f76 holds
the scripts of run 23's second make (86bf3d0); the commits after 86bf3d0
change only documents, run records, ``signoff/pending`` and
``runs/signoff.csv``.

============================== ========= =========================================
Step                           Ended     Result
============================== ========= =========================================
Synthesis                      08:21:54  73,498 cells
Floorplan, power grid, scan    08:23:02  53.15% at the floorplan
Placement                      08:43:18
Clock tree                     08:47:58  clk 345.8 ps mean, 34.3 ps skew at SS
                                         (estimated)
Global route                   09:18:19  0 overflow, 3,549 hold cells and 13
                                         in the shift session
Detailed route                 11:05:17  0 violations after the 19th
                                         iteration
ECO stage                      11:09:17  nothing to mend
Fill, GDS, views               11:19:13
Release 1.1 sign-off           11:47:53  SIGNOFF PASS ddb_channel, 29 passed;
                                         own checks pass
ECO edit                       11:48:27  24 registers, 73 gates, 1 tie removed
ECO functional repair          11:55:13  9 cells
ECO shift repair               11:59:23  4 cells
ECO route                      12:14:04  496 nets rerouted, 0 violations; FF
                                         hold -2.2 ps on 3 held ends
Repair after the route         12:40:32  43 cells, 264 nets rerouted, no miss
Spacing round                  12:53:16  2 nets rerouted; both modes met
Release 1.2 fill, GDS, views   13:09:07
Patched copy's synthesis       13:09:06
Release 1.2 sign-off           13:33:16  SIGNOFF PASS ddb_channel_saturated,
                                         30 passed; ECO OWN CHECKS PASS
============================== ========= =========================================

2 Release 1.1
=============

Run 24 repeated run 22's release 1.1 to the last digit: its logs from
synthesis to the global route equal runs 22's and 23's but for run times,
and its detailed route took the same course as run 22's (23,695 violations
after the first iteration, 0 after the 19th), where run 23's had taken
another from the first iteration on (24,051). The routed figures, the
accumulator table and the layout picture equal run 22's. Detailed routing
took 1 h 47 min at a peak of 30.5 GB, against 1 h 31 min in run 22 and
1 h 23 min in run 23. What makes run 23's route differ was not found.

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        36 of 36 items passed, 354 s
    PASS  clocks       16 of 16 items passed, 1521 s
    PASS  drc          3 of 3 items passed, 1613 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ddb_channel: 29 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults

The goals check read ``die_area_um2 30832 (at most 30832)``. The own
checks passed beside it: floorplan check, accumulator loops worst +66.1 ps
(lane 3 sum2, ``runs/24_accumulator_loops.rst``), every hold cell
classified (3,561), scan shift 8 of 8 chains (1,695 to 1,705 flip-flops),
reset run 0 unknown control samples, SLVT share 12.8% of 79,612 cells,
views within 8 ps of the flat block, and ``CHECK_PINS pass: outline, 1139
pin shapes and 2236 budgets as released``.

================================ =============== =============== ===============
Figure                           Run 22          Run 23          Run 24
================================ =============== =============== ===============
Setup at SS / TT / FF            +18.3 / +137.1  +21.0 / +138.9  +18.3 / +137.1
                                 / +201.5 ps     / +204.0 ps     / +201.5 ps
Hold at SS / TT / FF, both modes +17.0 / +11.5   +15.7 / +10.9   +17.0 / +11.5
                                 / +1.1 ps       / +0.4 ps       / +1.1 ps
clk mean and skew at SS          329.5, 45.8 ps  329.7, 45.4 ps  329.5, 45.8 ps
Port registers from the mean     15.5 ps         15.7 ps         15.5 ps
Clock slew                       50.0 ps         49.8 ps         50.0 ps
Accumulator loops, worst         +66.1 ps        +65.6 ps        +66.1 ps
Wire length                      553,616 um      553,683 um      553,616 um
Power                            105.0 mW        105.0 mW        105.0 mW
IR drop, VDD / VSS               1.79 / 2.49%    1.79 / 2.49%    1.79 / 2.49%
================================ =============== =============== ===============

The worst setup end at SS is ``img_valid`` to
``u_image_buffer/beat_index[5]``, and the worst hold end at FF is
``g_lane[0].u_lane/horizontal_reference[40]`` to ``vertical_reference[40]``
in both modes, at +1.1 ps.

.. image:: img/24_final_layout.png
   :width: 100%

3 Release 1.2
=============

The ECO ran with the scripts of run 23's second make on a release 1.1
that equals run 22's, on which those scripts had been tried before run 23
(run 23 record, section 3), and it took the course of that trial. The
edit added 24 registers and 73 gates and removed the tie cell, as in run
23. The functional repair put delay cells ahead of five new ends in its
first round and one in its second, the worst of them
``u_solve/held_saturated[1]`` at -16.4 ps on settled wires, and the shift
repair put three ahead of new ends. After the route three held ends missed
hold at FF by up to 2.2 ps (run 23: nine, by up to 7.7 ps), and the flow's
repair ECO mended them:

::

    measure                        before      after
    slow_setup_worst_ps              13.8       13.2
    fast_hold_worst_ps               -2.2        1.0
    ECO repair: 43 cells added, 0 resized, 0 swapped, 0 removed, 264 nets rerouted,
      0 other nets rewired, 0 routing violations

Its log reports 23 buffers on nets over the 80 um wire limit
(``RSZ-0038``) and 15 hold buffers (``RSZ-0032``), against 43 added cells
in its report; the other five were not itemized. Its spacing check marked
one pair of a rerouted and a held net, which the next round rerouted, and
both modes then met timing (new ends' worst hold +13.1 ps at FF).

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       6 of 6 items passed, 248 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ddb_channel_saturated: 30 passed; not applicable: antenna,
      rebuilt, levels, faults

The goals check read 153 cells added (at most 250), 0 resized, 0 moved and
725 nets rerouted (at most 1,500). The record check compared run 23's rows.
The own checks of the ECO passed beside it: accumulator loops worst +67.0
ps (lane 3), 3,593 hold cells classified, scan shift 8 of 8 chains (1,696
to 1,709 flip-flops), reset run 0 unknown control samples, SLVT share 12.7%
of 79,764 cells, views within 8 ps of the flat block, the pin check as
released, and 24 new registers within 0.5 ps of their references' clock
arrival.

================================ =============== =============== ===============
Figure                           Release 1.1     Release 1.2     Release 1.2,
                                                                 run 23
================================ =============== =============== ===============
Setup at SS / TT / FF            +18.3 / +137.1  +13.2 / +135.6  +16.4 / +138.0
                                 / +201.5 ps     / +201.0 ps     / +203.7 ps
Hold at SS / TT / FF, both modes +17.0 / +11.5   +15.9 / +12.1   +15.5 / +11.7
                                 / +1.1 ps       / +1.0 ps       / +0.2 ps
clk mean and skew at SS          329.5, 45.8 ps  329.5, 45.7 ps  330.1, 45.5 ps
Clock slew                       50.0 ps         56.7 ps         58.4 ps
Cells placed                     79,612          79,764          79,765
Utilization after routing        61.2%           61.3%           61.3%
Wire length                      553,616 um      554,631 um      554,679 um
Power                            105.0 mW        105.1 mW        105.1 mW
IR drop, VDD / VSS               1.79 / 2.49%    1.79 / 2.48%    1.79 / 2.49%
================================ =============== =============== ===============

The worst setup end at SS is ``u_reference/marker[10]`` to
``u_solve/gram22[23]``, as in run 23. The worst clock slew is at
``u_solve/pixel_control[7]``, on the leaf net that took
``pixel_control[21]``, 3.3 ps under the 60 ps limit. The picture marks the
110 cells of the ECO's first route; the 43 of the repair after it are not
marked. Sign-off's mutant draw was the same as in run 23, and none of its
mutants lies in the new logic.

.. image:: img/24_eco_cells.png
   :width: 100%

4 Record and release runs
=========================

Each run below used run 24's build folder from a clean clone beside the
project, so the lock check ran.

``signoff run signoff/ddb_channel.toml --record`` (six jobs) ran from a
clone of 4870f76 from 11:52:23 to 12:25:43 UTC, beside the ECO:

::

    SIGNOFF PASS ddb_channel: 28 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults, record

It rewrote release 1.1's rows of ``runs/signoff.csv`` (setup 0.0183 ns,
hold 0.001052 ns, power 105.018 mW, wire 553,616 um), committed as
7a147d1. ``signoff run signoff/ddb_channel.toml --release`` (four jobs)
then ran from a clone of 7a147d1 from 12:29:16 to 13:10:27 UTC:

::

    SIGNOFF PASS ddb_channel: 29 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults

``signoff run signoff/ddb_channel_saturated.toml --record`` (four jobs) ran
from the clone of 4870f76 from 13:10:49 to 13:55:03 UTC, beside the make's
own sign-off of release 1.2:

::

    SIGNOFF PASS ddb_channel_saturated: 29 passed; not applicable: antenna,
      rebuilt, levels, faults, record

It rewrote release 1.2's rows, which were run 23's, with run 24's (setup
0.013217 ns, hold 0.001016 ns, power 105.086 mW, wire 554,631 um),
committed as 0204440. That commit also gives the row
``region_density_placed`` of ``signoff/pending`` the pass-through column's
figure beside the corridor's. ``signoff run --release`` of both
configurations (seven jobs each, side by side) then ran from a clean clone
of 0204440 from 13:55:45 to 14:26:41 UTC:

::

    SIGNOFF PASS ddb_channel: 29 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults
    SIGNOFF PASS ddb_channel_saturated: 30 passed; not applicable: antenna,
      rebuilt, levels, faults

``bash .ci/run`` was not run by hand on this session's commits, which
change only documents, run records, ``runs/signoff.csv`` and the text of
one row of ``signoff/pending``.

5 Not checked
=============

The cause of run 23's different detailed route was not found. All three
runs routed on 12 threads from equal global routes. During run 24's
detailed route nothing else ran on the machine; during run 23's, the ECO
trials on run 22's build ran beside it (run 23 record, section 3). Whether
the load changed the route was not tried. The 43 cells of the repair
after the route are not marked in the picture, and five of them were not
itemized by kind. The post-route repair times the functional mode only;
shift mode was timed after it by the ECO's check and by sign-off, not
repaired.
