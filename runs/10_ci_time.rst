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

6 Open
======

CI misses its aim of 20 minutes. Synthesis (311 s), global placement
(1,268 s) and the early run (307 s) remain, and the two virtual timing
repairs are three quarters of global placement. Global placement without
its timing-driven mode was not tried: CI would then judge a placement that
the flow does not build.
