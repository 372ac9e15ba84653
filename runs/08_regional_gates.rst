.. ============================================================================
.. 08_regional_gates.rst  Run 8: regional clock gates to global route
.. ============================================================================

===========================================
Run 8: Regional Clock Gates to Global Route
===========================================

1 Run
=====

Run 8 judged the regional clock gates (specification, section 6.2) at the
clock-tree stage and at global route. It ran ``make grt NUM_CORES=6`` in a
checkout of commit 8c6632c with an empty build folder, beside run 7, whose
flow it shares: the frozen outline, one tie cell per constant load, the clk
pin on the south edge at x = 135 um with a BUFx12 beside it, a tree without
dummy loads, 20% slew and load margins and a 10 ps hold margin at global
route. The only difference from run 7 is the RTL. The clock-tree stage ran
with the pin-buffer fix of commit 24e06bf applied by hand, because the first
attempt of both runs stopped on the buffer's name. Run 8 was not routed.

2 Results
=========

The figures below come from the flow's own reports of runs 7 and 8 (clock
arrivals at the registers from ``6_1_cts.log``, estimated parasitics).

=============================== ======================== ========================
Figure                          Run 8 (regional gates)   Run 7 (run 6 gates)
=============================== ======================== ========================
Synthesis                       73,681 cells,            73,559 cells,
                                15,466.6 um2             15,451.0 um2
Placement, setup and area       +32.6 ps, 17,072 um2     +0.2 ps, 17,049 um2
                                (58%)                    (58%)
clk at SS, mean / skew          362.6 / 87.6 ps          379.4 / 84.7 ps
clk at FF, mean / skew          219.9 / 53.8 ps          229.0 / 49.3 ps
Port registers beyond 30 ps     23 of 1,128 (38.5 ps)    16 of 1,127 (39.7 ps)
Clock tree, hold buffers        6,934                    7,401
Global route, before repair     -44.3 ps (82 ends),      -103.4 ps (31 ends),
                                FF hold -3.0 ps          FF hold -9.1 ps
Global route, hold buffers      2,348 (10 ps margin)     2,527 (10 ps margin)
Global route, after repair      met at SS and FF         met at SS and FF
Global route, area              18,505 um2 (63%)         18,553 um2 (63%)
Global route, wire length       687,610 um, no overflow  666,010 um, no overflow
=============================== ======================== ========================

3 Diagnosis
===========

Splitting the four wide gates took 17 ps off the mean insertion but left the
skew where it was. Grouping the register arrivals of run 8's clock-tree
database by the clock gate above them (SS, estimated parasitics, a scratch
query outside the flow) shows why. Below every gate the sinks now arrive
within a few picoseconds of each other, but the gates' own means range from
316 ps (``u_solve/u_threshold/u_multiply/u_second_gate``) to 403 ps
(``u_solve/u_determinant/u_exponent_gate``). The skew lies between gated
branches, which the tree builder balances only coarsely with its 72 delay
buffers. The 32 ungated registers spread over 368 to 397 ps.

Hold repair at the clock tree still added about 7,000 delay cells in both
runs. Nearly all are on scan hops (the worst endpoint is a scan-in pin, -56.9
ps in run 7), where two neighbouring flip-flops of a chain hang on different
branches. The hold margin of 10 ps at global route cut that stage's delay
cells from 7,518 (run 6, 20 ps) to 2,527 and 2,348.

4 What followed
===============

* The scan chains are re-stitched after the tree, so that neighbours in a
  chain share a clock branch (``flow/restitch.tcl``).
* The gated branches are to be balanced after the tree by delay ahead of
  early gates.
* The clk pin moved to the north edge at x = 120 um, the free edge point
  nearest the centroid of the clock's sinks in run 7 (117.6, 74.7 um).

5 Not run
=========

Run 8 stopped at global route: no detailed route, extraction or sign-off.
