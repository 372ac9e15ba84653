.. ============================================================================
.. 14_shift_hold.rst  Shift hold behind the clock gates, on run 14's database
.. ============================================================================

===================================
Run 14: Shift Hold Behind the Gates
===================================

1 Cause
=======

Every ICG cell takes ``scan_en`` on its test enable (SE), and the shift
constraints hold ``scan_en`` at 1. The ASAP7 Liberty describes CLK to GCLK
with three arcs: an unconditional one with both edges, and two
``combinational_fall`` arcs with the conditions ``ENA + !ENA*SE`` and
``!ENA*!SE``. OpenSTA 3.1.0 (``sta -version``) disables an unconditional arc
whenever a conditional arc between the same pins has a condition that the
constants make true. With SE or ENA at 1 only the falling arc is left, so
GCLK carries no rising edge and the flip-flops behind the gate have no clock
and no hold check.

The functional constraints hold ``scan_en`` at 0, so the gates pass the
clock there. The flow's stages read only those constraints, and their hold
repair already covered the scan inputs of the gated flip-flops as functional
paths. No stage read the shift constraints, so hold that exists only in shift
was not repaired by the flow. This includes the port budgets of shift mode
and the two lockup latches, whose hold is cut in functional mode.

2 Smallest case
===============

``tests/icg_shift`` holds one ICGx1 and two SDFHx1 in a chain behind it
at the FF corner, and ``tests/test_icg_shift.py`` runs it in ``sta``. The
case gave the following results:

.. code-block:: text

   case port_se
   CLK -> GCLK combinational
     Disabled by constant
     ^ -> ^ 7.82:8.31
     v -> v 7.19:7.65
   CLK -> GCLK combinational
     Condition: ENA+(!ENA*SE)
     v -> v 7.19:7.65
   (clk v) r ---:--- f 2507.19:2507.65
   result free         second/SI hold slack 22.31 ps
   result port_se      second/SI untimed
   result port_ena     second/SI untimed
   result flop_se      second/SI hold slack 22.31 ps
   result gate_se_0    second/SI hold slack 22.31 ps

A constant 0 set on the gate's own SE pin wins over the 1 from the port
(OpenSTA warns with STA-1521), so the gate passes both edges. A generated
clock on GCLK also restores the check, but it starts at the gate with no
source latency, so its hold figures would not be valid.

3 Fix
=====

``flow/shift_hold.tcl`` runs in a session of its own after the clock tree,
global route and final stages (``Makefile``, ``RUN_SHIFT_HOLD``). It sets 0
on the SE pin of every ICG, reads the shift constraints unchanged, and times
hold at both corners on every D and SI pin of the scan flip-flops. The case
goes in ahead of the constraints because their port budgets count from the
mean arrival at the registers, gated ones included. After the clock tree it
repairs hold to 5 ps, and after global route to 13 ps, the margins of the
functional repair. At the final stage it reports only. It stops the flow if
any scan input has no hold check at either corner. No constraint file
changed, so placement is unchanged.

The stop was seen once on a bad input: with the line that holds the gates'
SE at 0 taken out, the session on ``6_final`` timed 933 of 13,605 SI pins at
each corner and ended with ``SHIFT 6_final has 25344 scan inputs without a
hold check``.

A shift scene beside the functional one in the same session was tried
first. The port budget helper refuses a second input delay with a reference
pin on a port, so one session holds one mode.

4 Results
=========

Every figure below is from run 14's ``6_final.odb`` with ``6_final.spef``.
The first table gives the FF corner. The unchanged shift constraints were
read by ``openroad`` for the first column. The second column is the flow's
shift session (``6_final.shift_hold.rpt``) and the third is sign-off's shift
report of the release run.

=========================== ============= ============= ============
Scan flip-flop inputs (FF)  SDC as read   Shift session Sign-off
=========================== ============= ============= ============
SI with a hold check        933           13,605        13,605
D with a hold check         955           13,563        13,565
Worst SI hold (ps)          +11.7         +3.6          +3.624
Worst D hold (ps)           +6.5          +4.3          +4.282
=========================== ============= ============= ============

At SS the shift session gave +14.9 ps on SI and +29.4 ps on D, which equal
sign-off's +14.913 and +29.421 ps. The two D pins that sign-off times in
addition are those of the lockup latches (``scan_lockup_7_0`` and
``scan_lockup_7_1``), which the session counts with no scan flip-flop.
The functional constraints time 13,603 SI pins at FF. The two left out are
fed by the lockup latches, with +2,653.6 and +2,357.0 ps in shift.

The session was also run on copies of run 14's stage databases, with the
following result:

============ ============== =========== ========================== =============
Stage        Parasitics     Worst (ps)  Repair                     Worst after
============ ============== =========== ========================== =============
6_1_cts      placement      +1.8        87 hold buffers, to 5 ps   +4.3
6_2_grt      global routing +12.2       11 hold buffers, to 13 ps  +13.0
============ ============== =========== ========================== =============

The ends below the margin after the clock tree were functional inputs in
shift (``ref_data`` and ``thru_in`` into their capture registers, +1.8 to
+2.3 ps at FF). The shift port budgets reach them, and the functional repair
does not.

5 Open
======

The flow with these sessions has not been run from a clean checkout. Each
session took about 3.5 minutes on ``6_final`` with three threads, and the
one after global route about 5 minutes with two. The
repairs above were made on copies of run 14's databases and were not routed
further. The repair after the clock tree stopped at +4.3 ps, under its 5 ps
margin. The functional stages after each shift repair recheck setup, but the
shift session itself does not see functional setup.

Since this record the flow repairs hold once, after global route, so the
shift session runs there and on the final database only. The figures above
for the clock-tree stage come from a copy of run 14's database.
