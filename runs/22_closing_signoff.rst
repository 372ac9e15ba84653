.. ============================================================================
.. 22_closing_signoff.rst  Run 22: release 1.1 inside the frozen outline
.. ============================================================================

==================================================
Run 22: Release 1.1 Inside the Frozen Outline
==================================================

1 Run
=====

Run 22 is one ``make signoff`` (NUM_CORES 8, ROUTE_CORES 12, the defaults)
in a fresh clone of 891c54b with an empty build folder, from 21:10:23 UTC on
2026-12-26. It signed off release 1.1 at 00:27:33 UTC on 2026-12-27 (3 h
17 min) and stopped at 00:29:13 in the ECO of release 1.2 (exit status 2).
Nothing else was started in that build folder before or between its
stages. The
floorplan takes the outline frozen with the RTL, 215.055 x 143.370 um
(commit 42d15e5), and the tree stage has the clock-balance fix of commit
f04d3b1 (run 21 record). Commit 891c54b adds only documents to f04d3b1.

============================== ========= =========================================
Step                           Ended     Result
============================== ========= =========================================
Synthesis                      21:12:42  73,498 cells
Floorplan, power grid, scan    21:14:13  53.15% at the floorplan
Placement                      21:36:49
Clock tree                     21:43:05  clk 345.8 ps mean, 34.3 ps skew at SS
                                         (estimated)
Global route                   22:16:03  0 overflow, 3,549 hold cells and 13
                                         in the shift session
Detailed route                 23:51:41  0 violations after 19 iterations
ECO stage                      23:54:14  nothing to mend
Fill, GDS, views               00:03:01
Release 1.1 sign-off           00:27:33  SIGNOFF PASS ddb_channel, 29 passed;
                                         own checks pass
ECO edit                       00:28:15  24 registers, 48 gates, 1 tie removed
ECO functional repair          00:29:13  RSZ-3006, stopped
============================== ========= =========================================

2 Release 1.1
=============

Detailed routing took 1 h 31 min at a peak of 31.6 GB. Two metal spacing
markers at the ``hclk`` pin on the east edge, between its wire and the
pins of ``hrdata[0]`` and ``hwdata[15]`` on the neighbouring tracks, stayed
from the 6th to the 18th iteration and were cleared in the 19th (stubborn
tiles), so the route ended with 0 violations and an empty marker report.

::

    PASS  slack        36 of 36 items passed, 233 s
    PASS  clocks       16 of 16 items passed, 1082 s
    PASS  routing      5 of 5 items passed, 1212 s
    PASS  ir           2 of 2 items passed, 1265 s
    PASS  drc          3 of 3 items passed, 1350 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ddb_channel: 29 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults

The goals check read ``die_area_um2 30832 (at most 30832)``. The own
checks passed beside it (``build/flow/logs/own_checks.log``): floorplan
check 116 passed and 0 missed, accumulator loops worst +66.1 ps (lane 3
sum2, ``runs/22_accumulator_loops.rst``), every hold cell classified
(3,561), scan shift 8 of 8 chains, reset run 0 unknown control samples,
SLVT share 12.8% of 79,612 cells, views within 8 ps of the flat block, and
``CHECK_PINS pass: outline, 1139 pin shapes and 2236 budgets as released``
against ``constraints/ddb_channel.pins.txt``, which ``make pin-table`` had
written from the power grid database of the same floorplan.

The figures are set against run 17, the previous build of release 1.1 at
215.460 x 143.640 um, below.

================================ =============== ===============
Figure                           Run 17          Run 22
================================ =============== ===============
Die                              215.460 x       215.055 x
                                 143.640 um      143.370 um
Cells placed (fillers excluded)  79,878          79,612
Cell area                        12,242.9 um2    12,209.6 um2
Utilization after routing        61.1%           61.2%
Hold delay cells                 3,777           3,561
Setup at SS / TT / FF            +26.6 / +137.9  +18.3 / +137.1
                                 / +202.5 ps     / +201.5 ps
Hold at SS / TT / FF, both modes +14.4 / +7.3    +17.0 / +11.5
                                 / +2.1 ps       / +1.1 ps
clk mean and skew at SS          328.4, 46.9 ps  329.5, 45.8 ps
Port registers from the mean     16.0 ps         15.5 ps
Clock slew                       45.4 ps         50.0 ps
Accumulator loops, worst         +54.0 ps        +66.1 ps
Wire length                      546,112 um      553,616 um
Power                            105.0 mW        105.0 mW
IR drop, VDD / VSS               1.72 / 2.49%    1.79 / 2.49%
================================ =============== ===============

The worst setup end at SS is ``img_valid`` to
``u_image_buffer/beat_index[5]`` (+18.3 ps), an input path, and the worst
hold end at FF is ``g_lane[0].u_lane/horizontal_reference[40]`` to
``vertical_reference[40]`` (+1.1 ps) in both modes. The record check
passed against run 17's rows (setup 0.0183 against 0.02663 ns, within
0.0178 ns).

.. image:: img/22_final_layout.png
   :width: 100%

3 Release 1.2
=============

The ECO's edit on release 1.1's final database went as in run 20 (24
registers, 48 gates, 1 tie cell removed, 79 changed nets unwired). Its
functional repair then stopped in the resizer:

::

    ECO func: 83361 cells and 80730 nets of the starting state held
    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_bridge/_0919_/A' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net access_read_data\[24\]
    Error: saturated_repair.tcl, 92 RSZ-3006

The edit places the ID revision gate beside the driver of read-data bit 8,
at (157.6, 132.0) um in this layout, and feeds it from the ID decode net,
whose driver ``u_regs/_1028_`` stands at (208.6, 86.1) um with three held
bridge inverters beside it. The new branch is 97 um long, over the repair's
80 um wire limit, and ``repair_design`` could not buffer a net whose other
loads are held. Commit 23ec3fb feeds the gate through a BUFx2 beside the
decode driver, so the decode net stays short and the long branch is a net
of its own.

``make signoff`` of 23ec3fb in the same build folder (from 00:44:59,
release 1.1 up to date and not run again) passed the wire repair and
stopped in the hold repair at 00:46:31:

::

    [INFO RSZ-0046] Found 627 endpoints with hold violations.
    [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified
    [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'u_solve/carry_stage\[14\].control\[13\]$_DFF_P_/QN'.
    Error: saturated_repair.tcl, 93 RSZ-3009

That QN net drives a held inverter (``u_solve/_4257_``) and the scan input
of the new register ``u_solve/carry_stage[14].control[21]``, which the
edit stitched after it. The ECO's estimate from a fresh global route put
hold at FF at -13.9 ps over 133 ends before repair
(``7_2_func_before.corners.rpt``), most of them on held paths that the
extracted release 1.1 meets at +1.1 ps. The hold repair reached a net with
held and new loads and could not place a delay cell before the new one.
This is not mended; a net of its own for each new register's inputs is
the next step. The saturated sign-off did not run, and release 1.2 is
listed in ``signoff/pending`` and the README.

4 Record and release runs
=========================

After the release 1.1 sign-off, on the same build and beside the ECO,
``signoff run signoff/ddb_channel.toml --record`` ran alone from 00:29 to
01:08:41 UTC:

::

    SIGNOFF PASS ddb_channel: 28 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults, record

It wrote release 1.1's rows of ``runs/signoff.csv`` (setup 0.0183 ns, hold
0.001052 ns, die 30,832.4 um2, core 29,298.9 um2, cell area 12,209.6 um2,
wire 553,616 um, power 105.018 mW). The rows of ``ddb_channel_saturated``
are those of run 20 and stay until release 1.2 is signed off again.

``signoff run signoff/ddb_channel.toml --release`` then ran on the same
build from a clean clone of 91c04f5, which holds the new rows, from 01:09
to 01:31:18 UTC:

::

    SIGNOFF PASS ddb_channel: 29 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults

``bash .ci/run`` with an empty HOME passed from a clean clone of 91c04f5
in 1,237 s under ``nice`` beside it.

5 Not checked
=============

Release 1.2 was not built on this database, so its own checks, views and
sign-off were not run. CI was run on 42d15e5, 891c54b and 91c04f5.
