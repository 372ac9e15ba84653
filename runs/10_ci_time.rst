.. ============================================================================
.. 10_ci_time.rst  CI time by part, before and after the cut
.. ============================================================================

========================
CI Time Before and After
========================

1 Run
=====

Each part of ``make ci`` was run alone at three threads (``NUM_CORES=3``,
``signoff -j 3``) on commit 48fbcac, from an empty build folder, with the
flow stages timed from their logs. The placement stage already wrote the
stitched database of section 3, which adds a few seconds. CI ran the flow through detailed
placement, dumped three layouts for the floorplan check and ran ``signoff
run --early`` on the placed database. The whole of ``make ci`` then ran once
on the changed commit, through ``.ci/run`` with an empty ``HOME``.

2 Cause
=======

Placement took 40 minutes at three threads. Global placement took 1,268 s,
of which the two virtual timing repairs of its timing-driven mode took
263 s and 687 s:

.. code-block:: text

   [INFO GPL-0100] Timing-driven iteration 1/2, virtual: true.
   [INFO RSZ-0038] Inserted 1638 buffers in 559 nets.
   [INFO GPL-0100] Timing-driven iteration 2/2, virtual: true.
   [INFO RSZ-0038] Inserted 1925 buffers in 749 nets.

The repair after stitching took 1,010 s (2,590 buffers in 1,156 nets), and
legalization and timing repair about a minute more. CI needs neither, since
the density limit is judged at global placement.

The floorplan check's dump of the unstitched global placement took 710 s.
It traced the scan enable of each of the 13,579 scan flops back to its port,
and before repair one net of 13,739 pins feeds them all, so every trace
searched that net for its driver.

3 Fix
=====

``flow/place.tcl`` writes ``5_2_stitched.odb`` once the chains are stitched
into the global placement, and stops there when ``PLACE_STOP=stitched``. The
Makefile builds that database as a target of its own, and CI runs the
floorplan check and the early sign-off run on it. The dump traces each scan
enable net once, which gives the same layout file for ``5_place`` in 16 s
instead of 46 s. The floorplan check takes ``--global`` for a placement
that is not yet legal, where it notes cells in halos and pin channels
instead of judging them (6 cells overlapped a halo edge here). The function
checks run beside the flow, with one signoff job against two flow threads.

4 Figures
=========

The parts of CI before and after the change are listed below, each alone at
three threads.

=================================== ============ ============
Part                                Before (s)   After (s)
=================================== ============ ============
Model and own-check tests           40           55
lock, design, bench, coverage       184          184
Mutants                             592          592
Synthesis                           311          311
Floorplan, grid and scan            157          157
Placement                           2,416        1,317
Layout dumps and floorplan check    768          29
Early sign-off run                  300          307
Flow branch in all                  3,952        2,121
=================================== ============ ============

Before the change the flow branch alone took 66 minutes at three threads,
and CI took about 55 minutes at eight flow threads at the last landing.
After it, the flow branch takes 35 minutes at three threads. The one whole
run of ``make ci`` is given in section 5.

The early run on the stitched global placement passed lock, placement (taps
of the 70,435 cells that lie on a row), exceptions, constrained and sdc, as
on the placed database. The floorplan check passed 114 items, with the same
region densities as the global placement before: corridor 51.0%,
pass-through column 52.5%, east block 49.3%.

5 Whole run
===========

``make ci`` ran once through ``.ci/run`` with an empty ``HOME`` and an empty
flow build folder, with its defaults of one signoff job and two flow
threads. It ended with ``CI PASS`` after 1,948 s (32.5 minutes). Its parts,
from the time stamps of its output, are listed below.

=================================== ============ ====================
Part                                Time (s)     Threads
=================================== ============ ====================
Model and own-check tests           57           1
Function checks with mutants        1,402        1, beside the flow
Synthesis                           295          2
Floorplan, grid and scan            176          2
Placement to the stitched database  1,074        2
Layout dumps and floorplan check    27           2
Early sign-off run                  318          2
=================================== ============ ====================

The function checks ended 1,459 s into the run, so the flow branch set the time.
Placement took 1,074 s here at two threads against 1,317 s alone at three,
so the machine's other load moves these figures by about a fifth. The
mutants check passed at 29 of 30 and 19 of 20, with survivors 18 and 106.

6 Scheduling on three threads
=============================

Each part of ``make ci`` was timed again on commit 30789e6, in the
arrangement of its Makefile: the model tests first, then the function
checks at one signoff job beside the flow at ``NUM_CORES=2``, then the
layout dumps, the floorplan check and ``signoff run --early -j 2``. The
flow ran from an empty build folder on a machine of 15 hardware threads
that other jobs shared (load average about 8). The dumps of that run
failed because the script that timed the parts did not set ``FLOW_BUILD``,
which the Makefile exports, and were timed again alone on the same
databases. The CPU time of the whole run was sampled every 15 s.

The parts are listed below, with the time at which each started.

=================================== ======= ========== ==========
Part                                Threads Start (s)  Time (s)
=================================== ======= ========== ==========
Model and own-check tests           1       0          73
Function checks with mutants        1       73         1,599
Synthesis                           2       73         292
Floorplan                           2       365        24
Power grid                          2       389        128
Scan insertion                      2       517        13
Global placement                    2       530        1,406
Scan stitching                      2       1,936      11
Layout dumps and floorplan check    2       alone      24
Early sign-off run                  2 jobs  1,949      340
=================================== ======= ========== ==========

With the dumps the run comes to 2,312 s (38.5 minutes). The flow branch
set the time, 2,238 s after the model tests against 1,599 s for the
function checks. Synthesis, the power grid and global placement each ran
on one thread. The samples mostly showed 2.0 to 2.2 threads busy with the
function checks' one, and 1.0 to 1.1 once the function checks had ended,
1,142 s into global placement. The two virtual timing repairs of global
placement logged the lines below, and the run of section 8 inserted the
same buffers:

.. code-block:: text

   [INFO GPL-0100] Timing-driven iteration 1/2, virtual: true.
   [INFO RSZ-0038] Inserted 1718 buffers in 591 nets.
   [INFO GPL-0100] Timing-driven iteration 2/2, virtual: true.
   [INFO RSZ-0038] Inserted 1902 buffers in 736 nets.

The early run times each mode at SS, TT and FF in a job of its own. The SS
jobs took 218 s (func) and 250 s (shift), the others 30 to 40 s each. The
shift SS job started only when func TT had ended, 40 s after the first
two, and it set the time of the run.

7 Schedule
==========

The model tests now run beside synthesis and the dump of the floorplan
beside the power grid stage, as a third make job, because the flow uses one
of its two threads there. This takes about 80 s off the flow branch. The
early run starts once both branches have ended, with three jobs. No check
was dropped or changed: the same targets, commands and databases are used,
and CI still starts from an empty build folder.

The third job of the early run did not start the shift SS job sooner. The
jobs start in the order func SS, TT and FF, then shift SS, so shift SS
still waits for func TT (31 s in the run below). Note that the early run
now waits for the function checks as well. They ended 249 s before the
stitched database in the run below and 276 s before it in the run of
section 6, but on a machine where they run longer the early run starts
later.

8 Whole run after the change
============================

``.ci/run`` ran once on the files of commit 096dca6 with an empty
``HOME`` and an empty build folder, on the same machine under the same
kind of load. It ended with ``CI PASS`` after 2,024 s (33.7 minutes), against 2,312 s for
the parts of section 6. Its parts, from the time stamps of its output, are
listed below.

=================================== ======= ========== ==========
Part                                Threads Start (s)  Time (s)
=================================== ======= ========== ==========
Model and own-check tests           1       4          74
Function checks with mutants        1       4          1,480
Synthesis                           2       4          285
Floorplan                           2       289        25
Floorplan dump                      2       314        7
Power grid                          2       315        124
Scan insertion                      2       441        12
Global placement                    2       453        1,272
Scan stitching                      2       1,725      8
Stitched dump and floorplan check   2       1,734      12
Early sign-off run                  3 jobs  1,746      278
=================================== ======= ========== ==========

Of the 288 s gained, about 80 s come from the schedule. The rest is the
load of the machine: global placement took 134 s less and the early run
62 s less than in section 6, with the same buffers inserted. The
function checks passed, with the mutants check at the same survivors (18
and 105), the floorplan check passed 114 items with none missed, and the
early run passed lock, placement (taps of the 70,683 of 70,699 cells on a
row), constrained, exceptions and sdc. Peak memory of the whole run was
3.2 GB.

9 Floor
=======

The flow branch is a chain of steps that each wait for the one before,
and nearly all of it ran on one thread. Global placement sets the floor:
1,272 s in the run of section 8 and 1,406 s in that of section 6, longer
than the 20 minutes that CI aims at. Its two virtual timing repairs took
317 s and 681 s of the 1,272 s, and the Nesterov iterations 246 s. With
synthesis (285 s), the power grid (124 s) and the early run's shift SS job
(237 s) the chain comes to about 2,000 s, so no split of three threads
brings CI to 20 minutes.

CI misses its aim of 20 minutes. It can be reached only by a shorter
global placement, for example without its timing-driven mode, and CI would
then judge a placement that the flow does not build. That would change the
flow scripts and was not tried.
