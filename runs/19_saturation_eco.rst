.. ============================================================================
.. 19_saturation_eco.rst  Run 19: release 1.2, the saturation flag ECO
.. ============================================================================

=============================================
Run 19: Release 1.2, the Saturation Flag ECO
=============================================

1 Run
=====

Release 1.2 adds the saturation flag in record bit 22 and the revision 1 in
the ID register (GLANDON-DDB Channel Specification, sections 3.8 and 9) as an ECO
on release 1.1's final database. The frozen design's RTL, bench, cases,
constraints and flow scripts are those of release 1.1. ``eco/patches`` holds
the change to the RTL, model, case generator and bench, which
``make eco-source`` applies to a copy in ``build/eco/src``, synthesized by
the copy's own Makefile with the frozen settings. The ECO is four OpenROAD
sessions on release 1.1's ``6_final.odb`` (``eco/saturated_*.tcl``), then
the flow's own fill, GDS and view recipes on the ECO's folder
``build/eco/layout``, and its sign-off is ``signoff/ddb_channel_saturated.toml``.

The ECO was developed on run 17's own build (run 19a, section 3) and then
closed on run 19, a rebuild of release 1.1 from a clean checkout
(section 4).

2 Edits
=======

The edit session finds every object by query. The clamp selects are found
by their function: for each accumulator, the nets up to six cells ahead of
the 32 sum registers are evaluated from their Liberty functions on 64
random sum, product and first-phase values, and the net with the most loads
whose value is the overflow of sum plus product, with or without the first
phase and in either polarity, is taken. In lane 1's S1 accumulator
synthesis had split the overflow into the two one-sided overflows toward
each limit, so the pair is taken there. The lane select is what the pixel
register stores in its control bits 1:0 (their D nets), the ID decode is
read-data bit 24, which only the ID register sets, and the tie cell is the
driver of the record FIFO entries' bit-22 inputs. Each new register takes
the leaf clock net and scan enable of the nearest register of its stage
whose scan input comes from a flip-flop on the same leaf, and is stitched
in front of it. The edits by class, with the cells of development run
19a, are listed below.

================== ==================================================== =====
Class              Edit                                                 Cells
================== ==================================================== =====
Lane flags         4 registers; next state ~first & flag or the gated    26
                   clamp of each accumulator (AO211, AND2, INV, OR2)
Serializer hold    3 registers and their output inverters                6
Stage 0            pixel_control[21] and its lane select (INV, AO22)     6
Stages 1 to 15     15 registers carried_control[21], one INV each       30
Stage 16 and FIFO  record_data[22], 2 INV; the bit-22 tie cell removed   3
ID revision        OR2 of read-data bits 8 and 24 ahead of bit 8's load  1
Repair             2 buffers (func wire length), 3 + 1 hold cells        6
                   (func, shift)
================== ==================================================== =====

3 Development on run 17's build
===============================

Development run 19a ran the stages of ``eco/eco.mk`` by hand on run 17's
build folder, with 4 threads for the edit and repair sessions and 8 for the
route. Its figures decided the stage scripts before any sign-off run.

- The edits alone (``7_1_edit.odb``) passed ``equiv`` against the patched
  copy's synthesis and the [frozen] check in 190 s.
- The repair sessions hold every cell of release 1.1 and every net whose
  pins did not change (dont_touch), so they mend only the ECO's own paths.
  On global-route estimates the new ends' worst hold at FF was +1.0 ps in
  the functional mode before repair and +9.4 ps after it (margin 8 ps),
  and +15.7 ps in shift mode after one more hold cell (margin 10 ps).
- The route rerouted 441 nets (160 changed, 281 released for pin access
  near the new cells) with 80,667 held, in 377 s, with 0 violations, 0
  guides lost and no other net rewired. The spacing check found 0 markers
  pairing a rerouted with a held net (149 others in its boxes).
- On the extraction the flow's timing had no miss in either mode at either
  corner. The new ends' worst hold was +6.9 ps at FF in both modes
  (carry_stage[11] to carry_stage[12] bit 21).

A sign-off run of the layout checks on that database (``--only`` all but
the function checks, routing, power, drc, lvs, rebuilt, levels and
faults) passed every check it ran: frozen (cells_added 78, cells_removed
1, cells_moved 0, nets_rerouted 422), equiv, structure, crossings,
placement, grid, ir (2.49%), corners, parasitics, slack (setup +24.9 ps at
SS, hold +2.1 ps at FF in both modes), clocks (skew 47.0 ps), electrical,
sdc, constrained and exceptions. Its goals check failed only because the
bench had not run. ``make eco-own-checks`` passed all ten checks on it.

The stage scripts changed after run 19a only in what they report and name:
the route stage also writes the list of added cells for the picture, the
repair step takes its starting state from ``ECO_STATE``, and two make
variables were renamed (section 4).

4 Closing run
=============

4.1 Release 1.1 rebuilt
-----------------------

Run 19 began as one ``make signoff`` (NUM_CORES 8, ROUTE_CORES 12, the
defaults) in a fresh clone of ee9c2ca with an empty build folder, at 02:29
UTC. That commit is release 1.1's design and flow with the sign-off pass
kept as a stamp, so that a later ``make signoff`` goes on to the next
configuration without judging the same build again. It built release 1.1
to GDS and views and ended at 04:44 with SIGNOFF PASS at ``ddb_channel``
(29 passed, 5 not applicable) and every own check passing. The rebuilt
release 1.1 is compared with run 17 below; its ``record`` check, which
holds the main figures within 2% of run 17's row in ``runs/signoff.csv``,
passed (17 of 17).

================================ =============== ===============
Figure                           Run 17          Run 19
================================ =============== ===============
Cells placed (fillers excluded)  79,878          79,878
Cell area                        12,242.9 um2    12,242.9 um2
Hold delay cells                 3,777           3,777
Setup at SS / TT / FF            +26.6 / +137.9  +25.3 / +142.1
                                 / +202.5 ps     / +202.4 ps
Hold at SS / TT / FF             +14.4 / +7.3    +15.3 / +8.0
                                 / +2.1 ps       / +2.8 ps
clk skew at SS                   46.9 ps         46.2 ps
Wire length                      546,112 um      546,092 um
Power                            105.0 mW        105.0 mW
================================ =============== ===============

The netlist and placement are the same, and the route is not: the detailed
router reported 24,495 violations after its first pass where run 17 had
24,483, with the same inputs and thread count, and its later passes
differed too. The router's result is therefore repeatable only to a few
picoseconds of slack at this size.

4.2 The ECO on the rebuild
--------------------------

The clone was then brought to 71725a7, which adds the ECO's stages and
configuration, and ``make signoff`` was started again in the same build
folder. It failed within a minute, at release 1.1's ECO stage: ``eco.mk``
had defined ``ECO_TCL`` and ``ECO_SESSION``, which replaced the repair
ECO's variables of the same names, so release 1.1's ECO stamp changed and
its recipe ran ``openroad`` with a broken command line (ORD-0032, usage
printed). No database was written; the stage's log was deleted by its
recipe. Commit 8334ec4 renamed them ``SATURATED_TCL`` and
``SATURATED_SESSION``, and ``make signoff`` of 8334ec4 in the same folder
ran release 1.1's ECO stage again, since its stamp had been overwritten.
It gave ``ECO none`` as in the first pass, and the database it left is
byte for byte the routed one, so no later stage of release 1.1 ran and its
sign-off pass stood. The run then built and judged release 1.2.

Run 19 is therefore one clean build, made by ``make signoff`` of ee9c2ca
and then of 8334ec4, with release 1.1's ECO stage run twice; it is not one
uninterrupted ``make signoff`` of a single commit. Everything of release
1.2 was built by the second command.

4.3 Stages and sign-off of release 1.2
--------------------------------------

The ECO's stages on run 19's rebuild gave the figures below (flow's own
reports, ``build/eco/layout/reports``).

- Edits: 24 registers and 48 gates, 1 tie cell removed, 83 changed nets
  unwired; the same clamp selects as in run 19a.
- Functional repair: new ends' worst FF hold +3.1 ps before and +9.5 ps
  after, with 2 wire-length buffers and 3 hold cells. Shift repair: one
  hold cell, worst +15.5 ps after.
- Route: 440 nets rerouted (160 changed, 280 released for pin access),
  80,668 held, 0 violations, in 318 s at 12 threads. The spacing check then
  marked 1 marker (Lef58EolKeepOut on M2) pairing a rerouted and a held
  net, and the second round rerouted those 2 nets with the rest held,
  0 violations, and left no pairing marker.
- Timing on the extraction: no miss in either mode at either corner; the
  new ends' worst hold +5.2 ps at FF (carry_stage[11] to carry_stage[12]
  bit 21, +15.7 ps on the estimate before routing).

::

    PASS  frozen       6 of 6 items passed, 214 s
            note: placement: frozen.except allows 1 changes
    PASS  equiv        6 of 6 items passed, 217 s
    PASS  rtl          7 of 7 items passed, 766 s
    PASS  slack        36 of 36 items passed, 178 s
    PASS  routing      5 of 5 items passed, 800 s
    PASS  drc          3 of 3 items passed, 992 s
    PASS  goals        6 of 6 items passed, 0 s
    FAIL  record       16 of 17 items passed, 0 s
            fail measured: 1 recorded figures were not measured: cells_changed
    SIGNOFF FAIL ddb_channel_saturated (not signed off): 29 passed; failed:
      record; not applicable: antenna, rebuilt, levels, faults

The sign-off run of ``make signoff`` passed every check but ``record``. Its
16 recorded figures were within 2% of run 19a's rows, but those rows also
held ``cells_changed``, the figure of a formula goal (cells added plus
resized) that 71725a7 replaced by goals on cells added and cells resized
apart, after run 19a had recorded. Every own check passed on the ECO's
database (``make eco-own-checks``: floorplan, accumulator slack, hold
cells, scan shift, reset run, SLVT share, views, pins, new registers'
arrivals and the accumulator table). ``signoff run signoff/ddb_channel_saturated.toml --record`` then ran alone
on the same build (20 min) and gave SIGNOFF PASS, 29 passed, writing 15
figures to ``runs/signoff.csv`` in place of run 19a's 16. With those rows
committed (c8692fd), ``make signoff`` of c8692fd in the same folder built
nothing of either release but release 1.2's patched copy and its
synthesis (their stamp hashes the Makefile, which d5d2fc3 had changed),
and judged release 1.2 again beside its own checks::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ddb_channel_saturated: 30 passed; not applicable: antenna,
      rebuilt, levels, faults
    ECO OWN CHECKS PASS

``signoff run signoff/ddb_channel.toml --release`` on release 1.1's build of
run 19, beside that sign-off run, gave SIGNOFF PASS (29 passed).
``signoff run signoff/ddb_channel_saturated.toml --release`` on the same
build then gave SIGNOFF PASS (30 passed, 4 not applicable).

4.4 CI
------

``bash .ci/run`` with an empty HOME passed from clean clones of d24f5e8
(866 s, under ``nice`` beside run 19's detailed route) and c8692fd (931 s,
beside a sign-off run). Its new job applies the patches to a copy and runs
``signoff run signoff/ddb_channel_saturated.toml --only lock,design,bench``
on a fourth thread (design 14 of 14, bench 16 of 16; lock is not
applicable where no locked folder is beside the checkout).

5 Release 1.2 against release 1.1
=================================

The figures of release 1.1 (run 17) and of run 19's rebuild of it are set
against release 1.2 (run 19) below. Slack and clock figures are those of
the sign-off runs, the others of the own checks.

================================ ================ ================ ================
Figure                           Run 17           Run 19, 1.1      Run 19, 1.2
================================ ================ ================ ================
Setup at SS / TT / FF (ps)       +26.6 / +137.9 / +25.3 / +142.1 / +19.8 / +140.5 /
                                 +202.5           +202.4           +197.9
Hold at SS / TT / FF, func (ps)  +14.4 / +7.3 /   +15.3 / +8.0 /   +15.3 / +8.0 /
                                 +2.1             +2.8             +2.8
Hold at SS / TT / FF, shift (ps) +14.4 / +7.3 /   +15.3 / +8.0 /   +15.3 / +8.0 /
                                 +2.1             +2.8             +2.8
Setup in shift mode, SS (ps)     +520.2           +519.8           +519.8
Accumulator worst, lane 0 to 3   +130.0, +177.5,  +131.1, +176.9,  +127.9, +177.1,
(ps)                             +199.0, +54.0    +199.3, +52.1    +198.7, +46.5
clk skew and mean insertion, SS  46.9, 328.4 ps   46.2, 328.5 ps   46.2, 328.6 ps
New registers against their      n/a              n/a              worst 0.5 ps,
references, clock arrival                                          24 of 24 within
                                                                   10 ps
Utilization after routing        61.09%           61.09%           61.13%
Cells placed, registers          79,878, 13,605   79,878, 13,605   79,955, 13,629
Hold delay cells                 3,777            3,777            3,781
Power, workload                  105.0 mW         105.0 mW         105.0 mW
Static IR drop (worst rail)      2.49%            2.49%            2.49%
Scan chain lengths, 0 to 7       1703, 1701,      the same         1703, 1701,
                                 1699, 1698,                       1700, 1698,
                                 1702, 1699,                       1713, 1706,
                                 1705, 1698                        1709, 1699
================================ ================ ================ ================

The worst setup path of every run enters lane 3's S2 accumulator from its
product register (product_b[0] to sum2[21]) through the adder and clamp
that the loop uses. That clamp select (an AO21x2 with 16 loads) took the
flag's AND2 as its new load: the path lost 5.5 ps at SS in sign-off, and
the loop itself (sum2 back to sum2, the accumulator report) 5.6 ps, with
+46.5 ps left. Lane 0 lost 3.2 ps and lanes
1 and 2 less than 1 ps. A buffer on the flag's tap would have taken most
of that load off the select; it was not tried. Hold is unchanged: the worst end
in both modes is still the scan hop of release 1.1 into
``u_thru/south_stage[219]``. The chains that took new registers grew by
0 to 11 flip-flops (spread 15, at most 18), and every hold cell that the
ECO added (4) lies on a new path (2 on a lane flag into the solve unit, 2
between clock gates).

.. image:: img/19_eco_cells.png
   :width: 100%

The picture shows release 1.2's cells in grey and its SRAMs in green, with
each of the ECO's 78 cells marked in red (``eco/marked_image.py``).

6 Not run or open
=================

- ``make signoff`` of run 19 did not run as one command of one commit: it
  ran at ee9c2ca for release 1.1, at 8334ec4 for release 1.2 and at
  c8692fd for release 1.2's sign-off with renewed record rows, in the same
  build folder, after a failed start at 71725a7 (section 4.2).
- The mutant draws of sign-off never fell in the new logic (default draw
  and seeds 1, 2 and 3). The 21 mutants of the new logic built by hand in
  a scratch build outside the repository (flag register, its OR terms,
  serializer hold, lane select, carried bit 21, record bit 22, ID revision,
  registers off their gated clocks) were all killed by the patched bench;
  those builds are not kept.
- The repair ECO of release 1.1 does not yet use the shift-mode repair step
  (``eco/saturated_repair.tcl``), which takes its starting state from
  ``ECO_STATE`` for that reuse.
- The new ends lost up to 10.5 ps of FF hold from the estimate before
  routing to the extraction (carry_stage[11] to carry_stage[12]), against
  margins of 8 and 10 ps; they met with +5.2 ps left.
- ``flow/dump_layout.tcl`` read routed wires through a call that OpenROAD
  no longer has, which only a routed database reaches; it now uses the wire
  decoder. It takes no part in building a database, and release 1.1's
  floorplan check passed on the new dump (116 passed).
