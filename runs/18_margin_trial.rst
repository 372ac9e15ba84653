.. ============================================================================
.. 18_margin_trial.rst  Run 18: functional hold margin of 9 ps with the repair ECO
.. ============================================================================

======================================================================
Run 18: Functional Hold Margin of 9 ps with the Repair ECO in the Flow
======================================================================

1 Run
=====

Run 18 is a trial, not a release candidate. Once the repair ECO completed
on run 17's fixture (``17_eco_repair_fixture.rst``), it tested the route
that run 16's record (section 3.2) gave to the hold-cell aim: repair hold
to 9 ps in place of 13 ps at global route, and let the repair ECO mend the
ends that then miss after routing. It is one ``make signoff NUM_CORES=8
ROUTE_CORES=12`` in a fresh clone of cfd802e with an empty build folder,
started at 23:22 UTC on 2026-12-25, with the change below committed in that
clone only (8508be9, not in the repository's history; the diff is given
whole here). The shift session after global route kept its 13 ps, because
the repair ECO times the functional mode only.

::

   diff --git a/Makefile b/Makefile
   index 008e6cc..7f08ab2 100644
   --- a/Makefile
   +++ b/Makefile
   @@ -11,7 +11,7 @@ PYTHON      ?= python3
    NUM_CORES   ?= 8
    ROUTE_CORES ?= 12
    ECO_SKIP    ?= 0
   -ECO_MODE    ?= swap
   +ECO_MODE    ?= repair swap
    ECO_ROUNDS  ?= 5
    BUILD       ?= build/flow
    RTL_FILES   ?= $(sort $(wildcard rtl/*.sv))
   diff --git a/flow/global_route.tcl b/flow/global_route.tcl
   index 6fa1f14..990ca3b 100644
   --- a/flow/global_route.tcl
   +++ b/flow/global_route.tcl
   @@ -39,9 +39,13 @@ report_corner_summary 6_2_grt_before_repair
    
    # Margins for what routing and extraction take away. From global route to
    # the extracted route, run 5 lost 19.5 ps of setup on its worst path. Hold
   -# is repaired here alone, to 13 ps. Run 14's FF ends lost at most 14.8 ps
   +# is repaired here alone, to 9 ps. Run 14's FF ends lost at most 14.8 ps
    # from global route to extraction, 9.7 ps at the 99.9th percentile, and
   -# those within 4 ps of that margin at most 10.3 ps. Slew and load keep 20%
   +# those within 4 ps of that margin at most 10.3 ps; in run 15, 36 FF ends
   +# lost more than 9 ps. The ends that then miss after routing are mended by
   +# the repair ECO (ECO_MODE "repair swap"). At 13 ps, run 16's trial took
   +# 3,656 delay cells, at 9 ps 2,422. Shift hold keeps 13 ps (Makefile),
   +# since the ECO times the functional mode only. Slew and load keep 20%
    # back, as at placement.
    # Setup is repaired with the outputs budgeted as the views are, and hold
    # against the SDC's own budgets.
   @@ -51,7 +55,7 @@ estimate_parasitics -global_routing
    repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
    read_tree_constraints
    estimate_parasitics -global_routing
   -repair_hold_with_delay_cells 13
   +repair_hold_with_delay_cells 9
    
    # Legalize the new and resized cells and reroute only their nets
    global_route -start_incremental

The make exited 0 after 2 h 08 min 59 s, with a peak of 32.1 GB (GNU time,
largest process). The machine also carried the sign-off runs of the ECO
fixture record and a CI run during the run.

2 Result
========

The routed database met timing at both corners in the functional mode, so
both ECO sessions passed it through (``ECO none: no setup, hold, slew,
load or fanout miss at either corner``), and the repair ECO had nothing to
mend. ``signoff run`` gave SIGNOFF PASS, 29 passed, and every own check
passed (floorplan 116, accumulator +52.7 ps at lane 3 ``sum2``, scan 8 of
8, reset 0 unknown, SLVT 12.8% of 79,818 cells, views, pins as released).

=============================== ====================== ======================
Figure                          Run 17 (release 1.1)   Run 18 (trial)
=============================== ====================== ======================
Hold repair at global route     13 ps                  9 ps (functional),
                                                       13 ps (shift)
Hold cells, functional session  3,769                  2,520
Hold cells, shift session       8                      1,197
Hold delay cells in all         3,777                  3,717
Register class (other gate)     1,897                  1,887
Input-port class                917                    801
Repair ECO                      not run (swap)         ECO none
Setup at SS, TT, FF             +26.6, +137.9,         +24.1, +137.0,
                                +202.5 ps              +195.8 ps
Hold at SS, TT, FF              +14.4, +7.3, +2.1 ps   +11.9, +5.4, +0.7 ps
Worst hold end at FF            scan hop (1)           the same hop
Cells, cell area                79,878, 12,243 um2     79,818, 12,237 um2
Utilization                     61.1%                  61.1%
clk latency, skew at SS         328.4 ps, 46.9 ps      328.2 ps, 46.1 ps
Port skew                       16.0 ps                16.2 ps
Power                           105.0 mW               104.95 mW
IR drop (worst rail)            2.49%                  2.49%
Detailed route                  51 min 03 s, 30.7 GB   52 min 39 s, 31.4 GB
=============================== ====================== ======================

(1) ``partial_carry[8]`` in ``u_solve/u_numerator1`` to
``u_thru/south_stage[219]``, in both modes.

Sign-off figures are those of each run's ``signoff run``; the cell counts
by session are the hold repair's own log lines (``RSZ-0032``), and the
classes those of ``make hold-cells``.

3 What it shows
===============

* The shift session sets the count. After the functional repair at 9 ps
  the worst shift hold was +8.4 ps, and the shift session at 13 ps added
  1,197 cells (run 17: 8) to reach +12.6 ps. The register class, 1,887
  cells, is where run 17 had it. Run 16's trial at 9 ps took 2,422 cells
  because its shift session also used 9 ps.
* The functional margin of 9 ps left no functional miss after routing and
  extraction at either corner, so on this run the repair ECO was not
  needed for that mode.
* Hold at FF fell from +2.1 to +0.7 ps on the same scan hop, which is
  repaired in the shift session to the same 13 ps in both runs; the hop's
  clock branches lost more from global route to extraction in this route.
* The hold-cell aim therefore needs a smaller shift margin at global route
  with a repair after routing that times shift mode as well, which the
  repair ECO does not do. Run 18 is not released: it misses the same three
  aims as release 1.1 and has less hold margin at FF.

.. image:: img/18_final_layout.png

4 Not run
=========

* ``signoff run --record`` and ``--release``: not run, since run 18 is not
  a release candidate.
* A run with 9 ps in the shift session as well: not run. Its shift ends
  that miss after routing would not be mended by the repair ECO.
