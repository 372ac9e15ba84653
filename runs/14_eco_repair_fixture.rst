.. ============================================================================
.. 14_eco_repair_fixture.rst  Repair ECO at full size on a run 14 fixture
.. ============================================================================

===========================================
Repair ECO at Full Size on a Run 14 Fixture
===========================================

1 Run
=====

This trial is the first repair ECO (``ECO_MODE=repair``) to complete on the
full channel. It ran on a test fixture made from run 14's routed database,
in a build folder of its own, with the router at eight threads:

::

   FLOW_BUILD=build/fixture FIXTURE_SOURCE=<run 14>/build/flow \
     openroad -threads 8 -no_init -exit scripts/eco_hold_fixture.tcl
   make eco BUILD=build/fixture ECO_MODE=repair ROUTE_CORES=8 -o build/fixture/6_3_route.odb

The flow scripts are those of commit 79af376. The machine carried other
flow runs at the same time (load average 15 to 18 on 15 cores), so the
times below are long against an idle machine.

2 Cause of DRT-1231 in run 13
=============================

Run 13's repair stopped in the second optimization pass of its detailed
route on ``u_reference/g_slot[6].stored_beat[102]$_DFF_P_/SI``. The repair
was replayed on run 13's routed database up to legalization. That flip-flop
stands at (52.4, 77.5) um, and the nearest of the 46 new cells is 13.9 um
away in x and 50.3 um in y. Its net (``u_reference/_03829_``, a scan link
between two flip-flops) kept its pins, so the ECO had not touched it.

The router does not take a routed database back as it left it. Its own
checker (``drt::check_drc``) found markers in the routed databases of both
runs, although both routes had ended with no violation:

================================= ============ =================================
Database and window               Markers      Layers
================================= ============ =================================
Run 13, 20 x 20 um at the pin     16           M2 9, M3 2, M5 5
Run 14, 60 x 60 um (from 60, 40)  168          M2 66, M3 57, M4 22, M5 23
================================= ============ =================================

Spread over the die outside the SRAMs, that density gives an estimated
1,200 markers, the order of what run 13's ECO route counted after its first
pass (1,456) although only 32 nets had changed. Every later pass then ripped up nets across the die
that the ECO had not asked it to touch, and on one of them the pin had no
access point. A detailed route over untouched routed wiring can therefore
stop anywhere, however small the change.

3 Fix
=====

The repair now holds every net that keeps its wiring. Before the detailed
route, each such net's wire is taken off and its shapes become special
wires, which the router treats as fixed and never rips up. Its guides are
kept aside, since the router also reads the guides of special nets and
stopped on them (DRT-0218, 1,002 nets, in a trial on run 14's database).
After the route the special wires are removed and the original wire and
guides go back. The stage checks that no net outside the route set
changed its wiring and that no guide was lost.

The access points stored in the database are cleared before each route.
With them left in place, the router crashed writing access points back
(``dbITerm::setAccessPoint``, signal 11) in the same trial. Running
``pin_access`` first and the router with ``-no_pin_access`` did not serve
either, because the router then reused the design it had read before the
nets were held (81,455 ordinary nets) and worked over the whole die.

The route set holds the changed nets and every net whose M1 or M2 shape,
or V1 via, lies within 100 nm of a new, resized or moved cell, so that no
held wire blocks a new pin. If a route leaves violations that name held
nets, those nets join the route set and the whole set is routed again, up
to three rounds. The unchecked ``reroute`` mode was removed, and
``ECO_MODE=reroute`` now stops the stage before any database is read
(``ECO_MODE takes swap or repair, not reroute``, make exit 2).

4 Fixture
=========

``scripts/eco_hold_fixture.tcl`` takes the LVT cells on the data paths of
the tightest FF hold ends of run 14's routed database to SLVT, twenty ends
at a time, until enough ends miss. Both flavours have the same footprint
and pins, so no cell moved and no wire changed, and run 14's extraction
stays valid. Delay cells alone were not enough: the tightest paths carry
none, and swapping 183 data-path cells of 180 ends left no miss. With the
launching flip-flops included, ten batches swapped 332 cells (161 SDFHx1,
135 INVx1, 5 HB4xp67 and 31 others) and left 20 hold misses at FF
(-3.3 ps) and one at SS (-0.4 ps). The fixture took 3 min 38 s and 2.2 GB.

5 Results
=========

The stage exited 0 after 38 min 24 s, with a peak of 24.97 GB (GNU time,
the whole make). Its report (``reports/6_4_eco.repair.rpt``) reads:

::

   cells_added                       101
   nets_changed                      202
   nets_released_access              407
   nets_rerouted                     609
   nets_held                       80903
   route_rounds                        1
   guides_lost                         0
   other_nets_rewired                  0
   routing_violations                  0
   ECO after: 0 corner and side(s) missing timing, 0 slew, load or fanout misses

The timing before the repair is the fixture's, with run 14's extraction,
and after it the stage's own extraction of the rerouted database.

=============================== ============== ==============
Figure                          Before         After
=============================== ============== ==============
Setup at SS, worst              +23.0 ps       +22.6 ps
Hold at SS, worst               -0.4 ps (1)    +14.9 ps
Setup at FF, worst              +178.4 ps      +178.2 ps
Hold at FF, worst and total     -3.3 ps,       +4.6 ps
                                -23.7 ps (20)
Slew, load and fanout misses    0              0
Cells added                     --             101 (91 HB4xp67,
                                               10 BUFx4f to BUFx10)
Cells resized or moved          --             0
Nets rerouted                   --             609 (202 changed,
                                               407 near new cells)
Routing violations              --             0
=============================== ============== ==============

The steps took the times below. The detailed route includes the router's
own pin access (6 min 25 s).

=============================== ==============
Step                            Time
=============================== ==============
Loading, timing, wiring checks  about 8 min in all
repair_design                   45 s
repair_timing (setup, hold)     8 s, 33 s
Legalization                    3 s
Incremental global route        0.4 s
Access points cleared           3.5 s
Wiring held                     69 s
Detailed route                  24 min 46 s
Wiring released                 7.8 s
Extraction                      2 min 37 s
=============================== ==============

The router counted 1,014 violations after its first pass, then 106, 36,
13, 6 and none. Its memory rose from 7.8 GB to 22.3 GB in the first pass
and peaked at 24.4 GB. Note that ``repair_design`` added 10 buffers on
wires longer than 80 um although no slew or load missed, as in run 13.

A database that meets timing passes through as it is. The ECO stage on a
first fixture (30 delay cells to SLVT, no miss) printed ``ECO none`` and
wrote ``6_4_eco.odb`` and ``6_4_eco.spef`` byte for byte equal to its
inputs (``cmp``), in 3 min 20 s and 2.7 GB.

6 Sign-off DRC
==============

The repaired fixture was taken through the finish and GDS stages (``make
gds BUILD=build/fixture``, 3 min 49 s) and judged by ``signoff run
signoff/ddb_channel.toml --only drc`` (665 s). It failed:

::

   FAIL  drc          3 of 5 items passed, 665 s
     fail rule/M2.S.6: 2 of 'Min. corner-to-corner spacing between two M2 : 20nm'
     fail rule/M3.S.6: 15 of 'Min. corner-to-corner spacing between two M3 : 20nm'
     note: the deck ran on 66 of the die's 330 windows; --seed draws others

All 17 markers lie within 1 to 18 um of a new cell, along the rerouted
nets, and run 14's routing, the same wiring before the ECO, passed this
check. The router's own checker agrees. In a 20 x 20 um window over the
densest group of new cells (140 to 160 um, 100 to 120 um) it counted 10
markers before the ECO and 33 after, and 13 of the 31 that are new are
corner spacings between a rerouted net and a held one. The router counted
none of them during the route. It does not hold a new wire to the
corner-to-corner spacing of a held net's special wires, so the held
wiring keeps untouched nets intact but hides this rule at their edge.

A second round was tried by hand on the repaired fixture. In three
20 x 20 um windows over the new cells (x 140 to 160 um, y 80 to 140 um)
the router's checker named 41 corner spacings between a rerouted and a held
net. Their 71 nets were routed again with every other net held (459 s,
9.0 GB, 0 violations by the router's count), and the same windows then
held 9 corner-spacing markers in place of 44, and 31 markers in all in
place of 66. Sign-off DRC on that database (finish and GDS stages, then
``--only drc``, 573 s) still failed, with 9 M3.S.6 markers in place of 17
and no M2.S.6. All nine stand at places of the first result: eight outside
the three windows, where no check had looked, and one at (139.17,
108.03) um on the windows' edge. The check must run in a session of its own: after
``drt::check_drc`` the router reused the design that the check had read
and skipped the held state.

7 Not checked and open
======================

- The repair mode is not yet fit for sign-off. Its result breaks M2.S.6
  and M3.S.6 next to the rerouted nets while the stage reports 0 routing
  violations and exits 0. The stage must at least find these itself, for
  example with ``drt::check_drc`` in windows around the changed cells
  after the held wiring is released, and route the held nets that the
  markers pair with rerouted ones in a further round. Neither was tried in
  this run.
- The second and third routing rounds (held nets named in the router's
  markers) did not run, since the first round ended with no violation.
- The stage's failure on remaining violations or misses was not seen on a
  bad input in this run. Run 13's stop is the only failure of the mode at
  full size.
- The peak of 24.97 GB is just over the 24 GB that a helper process may
  take beside a full detailed route.
