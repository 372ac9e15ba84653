.. ============================================================================
.. 12_closure_flow_grt.rst  Run 12: the closure flow judged at global route
.. ============================================================================

===============================================
Run 12: The Closure Flow Judged at Global Route
===============================================

1 Run
=====

Run 12 put every closure change together and judged them at the clock tree
and at global route. It ran ``make place NUM_CORES=4`` in a checkout of
commit 839b457 with an empty build folder and, once placement had ended,
``make grt NUM_CORES=6`` in the same folder at commit 3d5844e, which changed
only the clock-tree stage (its stamp reran that stage and global route). It
was not routed, because a detailed route, the ECO stage and sign-off would
not have ended within the session.

Against run 6, the run carries these changes:

=================================== ============================================
Change                              Reason
=================================== ============================================
Frozen outline as the floorplan's   the floorplan sized the die from the
input                               synthesized area (run 6)
One tie cell per constant load      one TIELOx1 drove 133 loads at 0.907 ns
                                    (run 6)
Register arrays kept as flip-flops  the rtl check paired renumbered array words
                                    wrongly (run 9)
19 idle flip-flops removed          they served no function (run 6)
Regional clock gates, kept stall    four gates clocked registers over most of
copies                              the die (run 6, run 8, review C1)
clk pin on the north edge at x =    the west-middle pin stood 112 um from the
120 um, BUFx12 beside it            tree root (run 6 trials, run 7 centroid)
Tree without dummy loads            run 6 trials
Scan chains re-stitched along the   scan hops across branches made most hold
tree                                cells (run 7)
Gated branches balanced after the   skew lay between gated branches (run 8)
tree
Slew and load margins of 20%        a 64-load AND2x2 at 0.344 ns after
                                    extraction (run 6)
Hold margin of 10 ps at global      20 ps cost 7,518 delay cells (run 6)
route
=================================== ============================================

2 Results
=========

The figures come from the flow's own reports (``5_place``, ``6_1_cts``,
``6_1_cts_balance``, ``6_1_cts.restitch`` and ``6_2_grt``), with estimated
parasitics throughout.

=============================== ======================== ========================
Figure                          Run 12                   Run 6
=============================== ======================== ========================
Synthesis                       73,498 cells,            73,478 cells,
                                15,457.3 um2             15,456.6 um2
Floorplan                       215.460 x 143.640 um,    the same outline,
                                52.94%                   52.93%
Tie cells                       336 TIELO, 30 TIEHI      one TIELO with 133 loads
Placement, setup and area       +2.3 ps, 17,069 um2      0.0, 16,953 um2 (58%)
                                (58%)
Scan hops across clock leaves   1,494 of 13,597          10,678 (before re-stitch)
clk at SS, mean / skew          341.7 / 52.1 ps          415.0 / 120.0 ps (routed)
clk at FF, mean / skew          205.9 / 31.1 ps          237.9 / 65.9 ps (routed)
Port registers beyond 30 ps     0 of 1,125 (15.1 ps)     4 of 1,136 (31.0 ps,
                                                         routed)
Clock tree, hold buffers        1,827                    6,356
Global route, before repair     -32.9 ps (28 ends),      -148.9 ps (119 ends),
                                FF hold -3.1 ps          FF hold -6.9 ps
Global route, hold buffers      1,261 (10 ps margin)     7,518 (20 ps margin)
Global route, after repair      met at SS and FF         -15.6 ps (15 ends)
Global route, area              17,894 um2 (61%)         19,206 um2 (65%)
Global route, wire length       694,446 um, no overflow  680,364 um, no overflow
Clock tree and global route     36.6 min at 6 threads    about 80 min at 8
=============================== ======================== ========================

The balance step's own report gives the clk spread before and after it: at
SS 355.5 ps mean and 95.6 ps skew before, 341.7 ps and 45.4 ps after (the
arrival report above, which counts the same registers after repair, reads
52.1 ps). It removed 12 of the tree's 59 delay buffers and padded 232
branches. The eight SRAM clock pins moved from 388 to 421 ps at SS to 319 to
353 ps.

3 Diagnosis
===========

The hold delay cells fell from 13,874 in run 6 to 3,088, and the area at
global route from 65% to 61%, with timing met at both corners after repair.
The re-stitch took most of them: scan hops across clock leaves fell from
10,678 to 1,494. The balance brought the clk tree within the specification's
limit of 350 ps mean insertion at SS, but its skew of 52.1 ps is 2.1 ps over
the limit of 50 ps, and both stay above the aim of 300 ps and 30 ps. The
re-stitch lengthened the scan wiring from 27.6 to 48.2 mm, which shows in the
global-route wire length.

4 Not run
=========

Run 12 stopped at global route. Detailed route, extraction, the ECO stage,
views and sign-off were not run, so the electrical and rtl checks, the hold
loss from global route to extraction and the final utilization (aimed at 60%
at most) are not known for it. Shift-mode hold is not judged by the flow: its
stages time the functional mode, where the scan-in pins' hold checks are
timed with the same tree.
