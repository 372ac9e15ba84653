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

7 Spacing Check and Further Rounds
==================================

7.1 Design
----------

After every route of the repair, ``flow/eco_check.tcl`` reads the routed
database, written before extraction, in a session of its own and runs
``drt::check_drc`` over every shape of the round's route set. Each shape,
grown by 200 nm, marks the 5 um tiles that it touches, the marked tiles
of a row are joined into strips, and each strip is checked with a 300 nm
margin so that a pair split by a strip edge is seen whole once. Markers
whose sources name a net of the route set and a held signal net are the
pairing markers. Both nets of each are written to
``reports/6_4_eco_N.marked.rpt``, with a count by type and layer in
``reports/6_4_eco_N.spacing.rpt``.

``flow/eco_round.tcl`` then routes the marked nets, in a session of its
own, with every other net held. The route sets of earlier rounds are held
too. The rerouted half of each pair is routed again with its held partner,
so the router sees both sides of the spacing that it missed, and the
other rerouted nets had already passed the check against their
neighbours. Routing the whole route set again would repeat the first
round's 25 minutes and 25 GB and place 600 new wires beside held wiring
once more. The check and the route alternate up to ``ECO_ROUNDS`` routes
(5, the repair's own included), and the stage fails when pairing markers
remain after the last. If the wiring changed after the first route,
``flow/eco_extract.tcl`` extracts and times the last database again.

A call of the checker costs about 6 s before it checks anything and
then about 0.06 s per um2 at three threads (1 x 1 um 5.4 s, 10 x 10 um
12.7 s, 20 x 20 um 29.1 s, 40 x 40 um 94.3 s, measured on the first
route). The checker also reads every guide again for each call. A session that
checked five boxes with the guides in place peaked at 9.6 GB, and the
whole first check, with the guides cleared (the check never writes its
database), at 6.3 GB.

7.2 Marker types
----------------

The first route's route set covers 486 tiles of 5 um in 95 strips. The
same 95 boxes were checked on the ECO's input database (``6_3_route.odb``
of the fixture) and on the first route, with the counts below.

========================== ====== ======== ======== =========
Type                       Layer  Input    First    Pairing
                                           route
========================== ====== ======== ======== =========
Corner Spacing             M2     6        41       35
Corner Spacing             M3     12       70       58
Corner Spacing             M4     1        1        0
Lef58EolKeepOut            M2     74       80       0
Lef58EolKeepOut            M3     62       69       6
Lef58EolKeepOut            M4     2        5        3
Lef58EolKeepOut            M5     12       12       0
Lef58SpacingEndOfLine      M2     4        6        0
Lef58SpacingEndOfLine      M3     8        11       2
Lef58SpacingEndOfLine      M4     0        1        1
Lef58SpacingEndOfLine      M5     4        4        0
Metal Spacing              M2     19       19       0
Metal Spacing              M3     14       14       0
Metal Spacing              M5     4        4        0
Min Width                  M2     2        2        0
Min Width                  M3     5        5        0
Min Width                  M4     2        2        0
========================== ====== ======== ======== =========

By type, layer and box, 222 of the first route's 346 markers were already
in the input, and none of its 105 pairing markers was. The one pairing
corner spacing of the input (``net11028`` against ``net10989`` on M3)
went away with the reroute of ``net11028``. Corner spacing and the two
end-of-line rules grew beside the rerouted nets, so the check chases
those three types. Metal spacing and minimum width did not grow as
pairing markers and are only counted.

7.3 Rounds on the fixture
-------------------------

The rounds continued from the first route of section 5 (its database,
extraction and route set, copied to ``6_4_eco_1``). ``make eco-rounds``
runs the recipe's rounds alone. It ran check 1, and route 2 and check 2
then ran by hand as the recipe's sessions (section 8). The table gives each
session. Times are wall clock, memory is the peak resident size (GNU
time), and every session ran while other flow runs shared the machine.

================== ====================== ============================== =========== =======
Session            Nets                   Result                         Time        Memory
================== ====================== ============================== =========== =======
Check 1, 3 threads 609 rerouted,          346 markers, 105 pairing       checker     6.3 GB
                   95 strips              (93 corner spacing, 9 EOL      1,258 s
                                          keep-out, 3 EOL spacing),
                                          167 nets marked
Route 2, 6 threads 167 routed,            0 violations (609, 53, 34,     30 min 43 s 19.4 GB
                   81,345 held            2, 2, 0 by pass), 0 other nets
                                          rewired, 0 guides lost
Check 2, 3 threads 167 rerouted,          243 markers, 40 pairing        checker     4.9 GB
                   86 strips              (39 corner spacing, 1 EOL      1,244 s
                                          keep-out), 67 nets marked
================== ====================== ============================== =========== =======

Round 2 cut the pairing markers from 105 to 40, but the rounds did not
converge within this session: the stage would go on to route 3 with 67
nets, which was not run. Route 2 spent 8 min 27 s in pin access and
19 min 5 s in the passes.
The finish stage on its database (``make gds BUILD=build/r2``) timed it on
its own extraction with no setup or hold miss at either corner (worst
setup +22.7 ps at SS, shift hold +3.3 ps at FF).

The first check reads:

::

   ECO check 6_4_eco_1: 609 rerouted nets, 486 tiles of 5 um in 95 strips
   ECO check 6_4_eco_1: 346 markers, 105 pair rerouted and held nets
     (Corner Spacing, Lef58EolKeepOut, Lef58SpacingEndOfLine), 167 nets
     marked, checker 1258 s

A round's route needs more memory than its few nets suggest. At three
threads the round 2 route passed 12 GB (12.8 GB resident, 11.4 GB by the
router's count) at 40% of its first pass and was stopped, and at one
thread it passed 11.2 GB at 40% of the first pass after 55 minutes and was
stopped as well. Pin access alone (3,493 pins of changed cells, but every
instance pattern of the die) took 13 min at three threads. The router
works over the whole die although only the marked nets are routed.

7.4 Failure on a bad input
--------------------------

The first route with no further round allowed must fail the stage. ``make
eco-rounds BUILD=build/fixture ROUTE_CORES=3 ECO_ROUNDS=1`` on the first
route of section 5 ran the check (1,575 s, 6.3 GB) and stopped:

::

   ECO failed: spacing markers against held wiring remain after 1 routes
   make: *** [Makefile:255: eco-rounds] Error 1

make exited 2 and wrote no ``6_4_eco.odb``. The line now reads "after 1
of 1 routes".

A database that meets timing still passes through. ``make eco
ECO_MODE=repair`` on a copy of the repaired fixture as ``6_3_route``
printed ``ECO none`` and wrote ``6_4_eco.odb`` and ``6_4_eco.spef`` equal
to their inputs (``cmp``), in 3 min 34 s and 2.8 GB.

7.5 Sign-off DRC
----------------

Route 2's database was taken through the finish and GDS stages (``make
gds BUILD=build/r2``, 7 min 22 s at three threads) and judged by
``signoff run signoff/ddb_channel.toml --only drc -j 3``. Sign-off offers
no setting that checks every window, so this is its widest single run
(66 of 330 windows). A first run, started at 11:59 UTC, was stopped
unfinished. A second run of the same command (``--out`` of its own,
started at 12:23 UTC beside another flow run) ended after 1,735 s in
failure, with 5 markers in place of route 1's 17:

::

   FAIL  drc          3 of 5 items passed, 1735 s
     fail rule/M2.S.6: 1 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (130.78, 10.63)
     fail rule/M3.S.6: 4 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (155.98, 130.35),
       (127.68, 7.96), (128.84, 7.96) and 1 more
     note: the deck ran on 66 of the die's 330 windows; --seed draws others

The rounds move toward a clean result but have not reached it in two
routes. Route 3 and its sign-off DRC are the next work.

8 Not checked and open
======================

- The whole stage did not run end to end. ``make eco ECO_MODE=repair``
  from the fixture's input needs 25 GB for its first route, which could
  not be given in this session. The make loop (``make eco-rounds``) ran
  its first check and stopped on round 2's memory, and its failure path
  was seen (section 7.4). Round 2 and check 2 then ran by hand as the
  recipe's own sessions (``flow/eco_round.tcl`` and
  ``flow/eco_check.tcl`` with the same settings), from the marked list
  of the make run's check. ``flow/eco_extract.tcl`` did not run. Round 2
  was timed by the finish stage's extraction instead.
- A round's route is not small. 167 nets took 19.4 GB at six threads, and
  over 12 GB at one and at three threads, because the router sweeps the
  whole die and does pin access for every instance pattern. A stage with
  several rounds needs the memory of a full detailed route.
- The first route left 19 new markers at five places that pair no held
  net (one corner spacing between two rerouted nets, and 18 end-of-line
  and spacing markers that name one rerouted net alone). The check counts
  them but does not chase them.
- Sign-off DRC checks 66 of the die's 330 windows of 10 um, favouring
  those with more wiring, and has no setting that checks them all.
  Other draws (``--seed``) were not run.
- More than two routes and the ``"repair swap"`` order with rounds were
  not exercised.
