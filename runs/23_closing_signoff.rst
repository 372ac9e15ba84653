.. ============================================================================
.. 23_closing_signoff.rst  Run 23: releases 1.1 and 1.2 in the frozen outline
.. ============================================================================

==========================================================
Run 23: Releases 1.1 and 1.2 Inside the Frozen Outline
==========================================================

1 Run
=====

Run 23 is ``make signoff`` (NUM_CORES 8, ROUTE_CORES 12, the defaults) in a
fresh clone of 643396f with an empty build folder, from 02:00:37 UTC on
2026-12-27. Commit 643396f adds the first of the ECO fixes below to the
scripts of run 22, and release 1.1's stages read none of the ECO's files.
Release 1.1 was signed off at 05:04:34 (3 h 04 min). Meanwhile, at
04:45:05, the clone was fast-forwarded to 86bf3d0, which changes only files
in ``eco/``, so the ECO's edit (05:05:00) ran with the scripts of 86bf3d0.
The make had read ``eco/eco.mk`` of 643396f at its start, whose route
recipe has no repair after the route, so it was stopped by hand at 05:09:45
in the functional repair. ``make signoff`` then ran again in the same clone
and build folder from 05:10:09. Release 1.1 was up to date and was not run
again, and the ECO ran from its functional repair on.

The clone lies outside the project's folder, so the sign-off runs of the
make had no lock to compare, and the lock check read N/A. The
record and release runs of section 5 ran from clones beside the project and
passed the lock check.

============================== ========= =========================================
Step                           Ended     Result
============================== ========= =========================================
Synthesis                      02:03:16  73,498 cells
Floorplan, power grid, scan    02:04:39  53.20% at the floorplan
Placement                      02:29:01
Clock tree                     02:34:17  clk 345.8 ps mean, 34.3 ps skew at SS
                                         (estimated)
Global route                   03:04:41  0 overflow, 3,549 hold cells and 13
                                         in the shift session
Detailed route                 04:30:37  0 violations after 18 iterations
ECO stage                      04:34:07  nothing to mend
Fill, GDS, views               04:41:34
Release 1.1 sign-off           05:04:34  SIGNOFF PASS ddb_channel, 28 passed;
                                         own checks pass
ECO edit                       05:05:00  24 registers, 73 gates, 1 tie removed
ECO functional repair          05:17:23  second make; 9 cells
ECO shift repair               05:21:41  4 cells
ECO route                      05:33:51  498 nets rerouted, 0 violations; FF
                                         hold -7.7 ps on 9 held ends
Repair after the route         05:57:33  44 cells, 286 nets rerouted, no miss
Spacing round                  06:09:56  2 nets rerouted; both modes met
Release 1.2 fill, GDS, views   06:26:12
Patched copy's synthesis       06:30:42
Release 1.2 sign-off           06:56:26  SIGNOFF PASS ddb_channel_saturated,
                                         29 passed; ECO OWN CHECKS PASS
============================== ========= =========================================

2 Release 1.1
=============

Up to the global route, run 23 gave run 22's figures to the last digit.
Detailed routing took 1 h 23 min at a peak of 30.8 GB and ended with 0
violations after 18 iterations, and its wiring differs from run 22's, so
the routed figures differ a little.

::

    PASS  slack        36 of 36 items passed, 308 s
    PASS  clocks       16 of 16 items passed, 1219 s
    SIGNOFF PASS ddb_channel: 28 passed; not applicable: lock, frozen,
      antenna, rebuilt, levels, faults

The goals check read ``die_area_um2 30832 (at most 30832)``. The own
checks passed beside it: floorplan check, accumulator loops worst +65.6 ps
(lane 3 sum2, ``runs/23_accumulator_loops.rst``), every hold cell
classified (3,561), scan shift 8 of 8 chains, reset run 0 unknown control
samples, SLVT share 12.8% of 79,612 cells, views within 8 ps of the flat
block, and ``CHECK_PINS pass: outline, 1139 pin shapes and 2236 budgets as
released``.

The table sets the routed figures against run 22.

================================ =============== ===============
Figure                           Run 22          Run 23
================================ =============== ===============
Setup at SS / TT / FF            +18.3 / +137.1  +21.0 / +138.9
                                 / +201.5 ps     / +204.0 ps
Hold at SS / TT / FF, both modes +17.0 / +11.5   +15.7 / +10.9
                                 / +1.1 ps       / +0.4 ps
clk mean and skew at SS          329.5, 45.8 ps  329.7, 45.4 ps
Port registers from the mean     15.5 ps         15.7 ps
Clock slew                       50.0 ps         49.8 ps
Accumulator loops, worst         +66.1 ps        +65.6 ps
Wire length                      553,616 um      553,683 um
Power                            105.0 mW        105.0 mW
IR drop, VDD / VSS               1.79 / 2.49%    1.79 / 2.49%
================================ =============== ===============

The worst setup end at SS is again ``img_valid`` to
``u_image_buffer/beat_index[5]``, and the worst hold end at FF is again
``g_lane[0].u_lane/horizontal_reference[40]`` to ``vertical_reference[40]``
in both modes, now at +0.4 ps.

.. image:: img/23_final_layout.png
   :width: 100%

3 ECO fixes
===========

Run 22's ECO stopped in its hold repair with ``RSZ-3009 insert_buffer
failed on drvr_pin u_solve/carry_stage[14].control[13]$_DFF_P_/QN``. Each
fix below was tried on run 22's build (``make
build/eco/layout/6_4_eco.odb``) before it went into the run.

============================================ ============================================
Cause                                        Fix
============================================ ============================================
The stitch put a new register's scan input   The repair holds every net of release 1.1
on a QN net that also drives held logic, and that kept its driver, and each new scan
hold repair could not place a buffer ahead   input takes the chain through a BUFx2 of
of held loads only (RSZ-3009).               its own (643396f).
On global-route estimates the clock tree's   The repair reads release 1.1's extraction
wires were missing. A new path from lane 2   over the estimate for every net that kept
into ``u_solve`` read +11.6 ps of hold at    its pins (``eco/held_spef.py`` leaves the
FF before routing and -14.1 ps after it.     changed nets out).
Hold repair spent its passes on held ends    Held ends outside the fan-out of the new
within the margin (RSZ-0064) and left a new  cells are false paths for hold during the
end at +4.3 ps.                              repair only.
The resizer's estimate of a net it changes   Ends of the ECO still short of the margin
ran up to 11 ps from the settled global      on settled wires get a delay cell ahead of
route's.                                     the pin, judged again each round.
The reroute of the ``pixel_control`` leaf    The routed, extracted database passes
clock net, which gained a new register,      through the flow's repair ECO
delayed three held ends' clock by up to      (``ECO_MODE=repair``) and its spacing
11.6 ps at FF (-2.2 ps of hold).             rounds before both modes are timed.
============================================ ============================================

On the trial the new ends' worst hold at FF after the route was +13.0 ps,
and the repair after the route added 43 cells, rerouted 264 nets and left
no miss in either mode (FF hold +1.0 ps). The fixes from the second row on
are in 86bf3d0.

4 Release 1.2
=============

The edit added 24 registers and 73 gates, the 24 scan-input buffers
among them, and removed the tie cell. The functional repair put delay
cells ahead of five new ends in its first round and one in its second,
the worst of them ``u_solve/held_saturated[1]`` at -16.7 ps on settled
wires. The route left the new ends at +13.1 ps of hold at FF or more, but
nine held ends missed hold at FF by up to 7.7 ps, on the registers of leaf
clock nets that the ECO had rerouted. The flow's repair ECO mended them:

::

    measure                        before      after
    slow_setup_worst_ps              17.8       16.4
    fast_hold_worst_ps               -7.7        0.2
    ECO repair: 44 cells added, 0 resized, 0 swapped, 0 removed, 286 nets rerouted,
      0 other nets rewired, 0 routing violations

Its log reports 23 buffers that ``repair_design`` put on nets over the
80 um wire limit and 10 hold buffers (``RSZ-0032``), against 44 added cells
in its report; the rest were not itemized. Its spacing check marked one
pair of a rerouted and a held net, which the next round rerouted, and both
modes then met timing (new ends' worst hold +13.1 ps at FF).

::

    PASS  frozen       6 of 6 items passed, 333 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ddb_channel_saturated: 29 passed; not applicable: lock,
      antenna, rebuilt, levels, faults

The goals check read 154 cells added (at most 250), 0 resized, 0 moved and
742 nets rerouted (at most 1,500). The own checks of the ECO passed beside
it: accumulator loops worst +67.4 ps (lane 3 sum2), 3,594 hold cells
classified, scan shift 8 of 8 chains (1,696 to 1,709 flip-flops), reset run
0 unknown control samples, SLVT share 12.7% of 79,765 cells, views within
8 ps of the flat block, the pin check as released, and 24 new registers
within 0.7 ps of their references' clock arrival.

================================ =============== ===============
Figure                           Release 1.1     Release 1.2
================================ =============== ===============
Setup at SS / TT / FF            +21.0 / +138.9  +16.4 / +138.0
                                 / +204.0 ps     / +203.7 ps
Hold at SS / TT / FF, both modes +15.7 / +10.9   +15.5 / +11.7
                                 / +0.4 ps       / +0.2 ps
clk mean and skew at SS          329.7, 45.4 ps  330.1, 45.5 ps
Clock slew                       49.8 ps         58.4 ps
Cells placed                     79,612          79,765
Utilization after routing        61.2%           61.3%
Wire length                      553,683 um      554,679 um
Power                            105.0 mW        105.1 mW
IR drop, VDD / VSS               1.79 / 2.49%    1.79 / 2.49%
================================ =============== ===============

The worst setup end at SS moved to ``u_reference/marker[10]`` to
``u_solve/gram22[23]``. The worst clock slew is at
``u_solve/pixel_control[5]``, on the leaf net that took
``pixel_control[21]``, 1.6 ps under the 60 ps limit. The picture marks the
110 cells of the ECO's first route; the 44 of the repair after it are not
marked. No mutant of the sign-off's draw lies in the new logic.

.. image:: img/23_eco_cells.png
   :width: 100%

5 Record and release runs
=========================

Each run below used run 23's build folder from a clean clone beside the
project, so the lock check ran.

``signoff run signoff/ddb_channel.toml --record`` (six jobs) ran from a
clone of 86bf3d0 from 05:11:38 to 05:43:16 UTC, beside the ECO:

::

    SIGNOFF PASS ddb_channel: 28 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults, record

It rewrote release 1.1's rows of ``runs/signoff.csv`` (setup 0.021022 ns,
hold 0.000372 ns, power 105.02 mW, wire 553,683 um), committed as fb5e851.
``signoff run signoff/ddb_channel.toml --release`` (four jobs) then ran from
a clone of fb5e851 from 05:51:52 to 06:39:14 UTC:

::

    SIGNOFF PASS ddb_channel: 29 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults

``signoff run signoff/ddb_channel_saturated.toml --record`` (four jobs) ran
from the clone of 86bf3d0 from 06:32:40 to 07:15:50 UTC, beside the make's own
sign-off of release 1.2:

::

    SIGNOFF PASS ddb_channel_saturated: 29 passed; not applicable: antenna,
      rebuilt, levels, faults, record

It rewrote release 1.2's rows, which were run 20's (die 30,832.4 um2, setup
0.016412 ns, hold 0.0002 ns, power 105.089 mW, wire 554,679 um).
``signoff run --release`` of both configurations (seven jobs each, side by
side) then ran from a clone of 1709c01, which holds both releases' rows,
from 07:22 to 07:49:57 UTC:

::

    SIGNOFF PASS ddb_channel: 29 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults
    SIGNOFF PASS ddb_channel_saturated: 30 passed; not applicable: antenna,
      rebuilt, levels, faults

``bash .ci/run`` with an empty HOME passed from a clean clone of 86bf3d0 in
1,704 s under ``nice``, beside the ECO and the first record run.

6 Not checked
=============

Releases 1.1 and 1.2 come from one build folder but not from one
uninterrupted ``make signoff`` of one commit, as section 1 describes. The
second make read the ECO's recipe of 86bf3d0, and release 1.1's stamps
matched it, so nothing of release 1.1 ran twice. The first release
run of release 1.1 used fb5e851, whose ``signoff/pending`` still held the
release 1.2 row; the release runs of 1709c01 do not. The 44 cells of the repair after the
route are not marked in the picture, and 11 of them were not itemized by
kind. The post-route repair times the functional mode only; shift mode was
timed after it by the ECO's check and by sign-off, not repaired.
