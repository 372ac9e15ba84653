.. ============================================================================
.. 17_eco_repair_fixture.rst  Repair ECO completed on a run 17 fixture
.. ============================================================================

=============================================
Repair ECO Completed on a Run 17 Fixture
=============================================

1 Run
=====

This record follows section 6 of ``17_closing_signoff.rst``. There the
repair ECO (``ECO_MODE=repair``) on a test fixture made from run 17's
routed database rerouted its changed nets with 0 violations by the router's
count, but its spacing check then found 172 corner-spacing and end-of-line
markers between rerouted and held nets, and five routes left 44. This
record finds the cause, shows the fix (commit cfd802e) and the stage
completing on the same fixture, and judges the result with ``signoff``.

The fixture is the one of that section: ``scripts/eco_hold_fixture.tcl``
took 271 LVT cells on the data paths of 200 FF hold ends of run 17's routed
database to SLVT, which left 5 hold misses at FF (worst -3.4 ps, total
-6.0 ps) and one at SS (-1.0 ps). Both flavours share footprint and pins,
so no cell moved and no wire changed. The fixture was made in the session
of that section and reused here as it was, in a clone of the repository
with a build folder of its own. The runs below used the flow scripts of
cfd802e (the clone at f1870b1 with ``flow/eco_common.tcl`` of cfd802e; every
other flow file equal).

2 Cause
=======

2.1 The markers are real
------------------------

``signoff run signoff/ddb_channel.toml --only routing`` on the first route
of the earlier attempt (its ``6_4_eco_1.odb``) failed with 172 markers:
Corner_Spacing 41 on M2, 114 on M3 and 3 on M4, Lef58EolKeepOut 3 on M2,
6 on M4 and 3 on M5, and Lef58SpacingEndOfLine 2 on M4 (513 s). These are
the same 172 that the stage's own check (``flow/eco_check.tcl``) counted as
pairing a rerouted with a held net. The check's other 320 markers in its
boxes, none of which pairs a rerouted with a held net, were not reported by
sign-off, which leaves out the checker's false markers at the edges of its
tiles; where each of them lies was not examined.

2.2 Which shapes meet
---------------------

``scripts/eco_marker_shapes.py`` reads the DEF of that database and finds,
for each marker, the shape of each net that has a corner at the marker (a
path's wire, a via's metal or a patch, the router's RECT shapes):

::

    markers  type, layer, shapes (R rerouted, H held)
         14  Corner Spacing, M2, patch/H + via/R
         27  Corner Spacing, M2, patch/R + via/H
         99  Corner Spacing, M3, patch/R + via/H
         15  Corner Spacing, M3, via/H + via/R
          3  Corner Spacing, M4, patch/H + via/R
          3  Lef58EolKeepOut, M2, patch/H + patch/R
          6  Lef58EolKeepOut, M4, patch/H + via/R
          3  Lef58EolKeepOut, M5, patch/H + via/R
          2  Lef58SpacingEndOfLine, M4, patch/H + via/R
        172  in all

Two faults follow from it:

* The held wiring had no patches. ``flow/eco_common.tcl`` built each held
  net's special wires from ``dbWirePathItr``, which leaves out the
  router's patches. In the fixture's routed database 131,519 patches sit
  on the signal nets. 31 markers (18%) lie on a held net's patch, which the
  router could not see.
* The router did not apply corner spacing or the end-of-line rules against
  held wiring at all. 141 markers pair a rerouted net's patch or via with a
  held net's via, which the router did have.

2.3 What the router's checker sees
----------------------------------

The router checks its wiring with the code of ``drt::check_drc``.
``scripts/eco_held_rules_probe.tcl`` takes 12 of the 172 markers, evenly
over the report, turns the held nets of those markers into special wiring
in one of several forms, and asks the checker, in a 1 um frame around each
marker, whether it still reports the marker. Each form ran in a session of
its own on a database read back from the DEF of the earlier first route
(that database itself was overwritten by the run of section 3):

=============================================== ===================
Held form (``PROBE_MODE``)                      Markers seen
=============================================== ===================
Wiring as it is (``regular``)                   12 of 12
Special wires of type NONE, paths and vias, as  0 of 12
the stage held them (``none``)
As ``none``, with the patches                   0 of 12
As ``none``, with the patches and each via's    0 of 12
metal as rectangles too
Paths and patches of type STRIPE, vias NONE     12 of 12
Every shape of type STRIPE (``stripe``, the     12 of 12
stage's form from cfd802e on)
Every shape as a routing obstruction            12 of 12
=============================================== ===================

With the shape type NONE the checker, and so the router, applies neither
corner spacing nor the end-of-line rules between an ordinary wire and a
special one. The earlier probes of the same question (0 of 12 for NONE,
12 of 12 for STRIPE and for obstructions) were made on the original
database with an uncommitted script before the probe above was written.

2.4 A plain route over the held-free database
---------------------------------------------

Before the cause was found, a plain ``detailed_route`` was tried on the
fifth route of the earlier attempt with every wire an ordinary one and the
access points cleared (twelve threads). Its first pass worked over the
whole die and counted 1,414 violations after 12 min 6 s; its second pass
counted the same 1,414 after another 11 min 54 s, at 30.2 GB. It was
stopped there: a plain route does not serve as the ECO's route.

3 Fix
=====

From cfd802e the held wiring keeps its patches (read from the wire's
opcodes, since neither wrapper returns a patch's offsets) and every held
shape is a special wire of type STRIPE. Nothing else in the stage changed.

4 Result
========

On the same fixture, in the same clone, at 22:47 UTC:

::

   make eco BUILD=build/fixture ECO_MODE=repair ROUTE_CORES=12 ECO_ROUNDS=5 \
     -o build/fixture/6_3_route.odb

The stage exited 0 after 19 min 05 s with a peak of 28.1 GB (GNU time,
largest process) and wrote ``6_4_eco.odb``. Its first route left no marker
against held wiring, so no further round ran:

::

   ECO route round 1: 80425 nets held, 712 to route
   ECO route round 1: 0 violations, 0 held nets marked
   ECO repair: 106 cells added, 0 resized, 0 swapped, 0 removed, 712 nets rerouted,
     0 other nets rewired, 0 routing violations
   ECO check 6_4_eco_1: 322 markers, 0 pair rerouted and held nets (Corner Spacing,
     Lef58EolKeepOut, Lef58SpacingEndOfLine), 0 nets marked, checker 339 s

The router counted 1,519 violations after its first pass, then 153, 57,
4, 4 and 0. Before and after, from the stage's report (timing before is
the fixture's, with run 17's extraction; after is the stage's own
extraction of the rerouted database):

=============================== ============== ==============================
Figure                          Before         After
=============================== ============== ==============================
Setup at SS, worst              +25.2 ps       +24.7 ps
Hold at SS, worst               -1.0 ps (1)    +6.3 ps
Setup at FF, worst              +200.3 ps      +199.8 ps
Hold at FF, worst and total     -3.4 ps,       +2.9 ps
                                -6.0 ps (5)
Slew, load and fanout misses    0              0
Cells added                     --             106 (68 HB4xp67, 18 BUFx6f,
                                               12 BUFx10, 5 BUFx4f,
                                               3 BUFx12)
Cells resized, swapped, moved   --             0
Nets rerouted                   --             712 (212 changed, 500 with
                                               wiring near a new cell)
Nets held                       --             80,425
Other nets rewired              --             0
Guides lost                     --             0
Router's violations             --             0
Pairing markers after the route 172 (first     0
                                route of the
                                earlier try)
=============================== ============== ==============================

``repair_design`` put the 38 buffers on wires over 80 um, as in runs 13
and 14, although no slew or load missed; the 68 delay cells are the hold
repair's (its log line reads "Inserted 15 hold buffers"). The steps took
18.1 s (``repair_design``), 2.2 s (setup), 16.1 s (hold), 1.1 s
(legalization), 40.4 s (holding the wiring), 481.6 s (detailed route),
2.8 s (release) and 59.9 s (extraction).

5 Sign-off on the result
========================

``signoff run signoff/ddb_channel.toml --only routing`` on ``6_4_eco.odb``
passed (5 of 5 items, 348 s). The fixture was then taken through the finish
and GDS stages (``make final gds BUILD=build/fixture``), and a full
``signoff run`` judged it, with ``files.synth`` the synthesis netlist of
run 17 (``cmp`` equal) and ``files.odb`` and ``files.gds`` the fixture's
final database and GDS:

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 28 s
   PASS  size         2 of 2 items passed, 38 s
   PASS  structure    7 of 7 items passed, 43 s
   PASS  grid         7 of 7 items passed, 44 s
   PASS  design       14 of 14 items passed, 52 s
   PASS  crossings    7 of 7 items passed, 148 s
   PASS  lvs          7 of 7 items passed, 169 s
   PASS  macros       7 of 7 items passed, 236 s
   PASS  equiv        6 of 6 items passed, 270 s
   PASS  power        4 of 4 items passed, 785 s
   PASS  coverage     3 of 3 items passed, 787 s
   PASS  parasitics   3 of 3 items passed, 821 s
   PASS  electrical   13 of 13 items passed, 821 s
   PASS  slack        36 of 36 items passed, 822 s
   PASS  corners      11 of 11 items passed, 822 s
   PASS  routing      5 of 5 items passed, 914 s
   PASS  ir           2 of 2 items passed, 957 s
   PASS  bench        16 of 16 items passed, 1046 s
   PASS  rtl          7 of 7 items passed, 1075 s
   PASS  constrained  19 of 19 items passed, 1436 s
   PASS  exceptions   3 of 3 items passed, 1436 s
   PASS  clocks       16 of 16 items passed, 1436 s
   PASS  sdc          23 of 23 items passed, 1436 s
   PASS  gatesim      24 of 24 items passed, 1606 s
   PASS  drc          3 of 3 items passed, 1666 s
   PASS  mutants      2 of 2 items passed, 1758 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ddb_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The run took 29 min 18 s at four jobs, with the flow's first stages of run
18 beside it. Its figures: setup slack +23.4 ps, hold slack +6.3 ps at SS,
+4.7 ps at TT and +0.6 ps at FF (both modes alike), 105.05 mW, cell area
12,256 um2 (run 17: 12,243 um2), wire length 546,320 um. The DRC deck ran
on 66 of the die's 330 windows; three more draws (``--seed`` 2 to 4) are
in section 5.1.

The worst hold end at FF is the input path ``ref_data[114]`` to
``u_reference/input_beat[114]``, +0.6 ps in sign-off and +4.7 ps in the
flow's own final report; the worst register-to-register end
(``u_solve/held_gram12[67]`` to ``u_solve/gram12[3]``) reads +2.9 ps in
both. The flow thus reads this input port's hold 4.1 ps more optimistic
than sign-off, which the ECO's margin of 5 ps covered here by 0.6 ps; that
difference is not traced. The final stage's own shift report gives +2.9 ps
on D pins and +5.4 ps on SI pins at FF, +12.5 ps and +6.3 ps at SS, with
every one of the 13,605 scan inputs timed.

5.1 DRC on further windows
--------------------------

``signoff run signoff/ddb_channel.toml --only drc --seed N -j 2`` ran on
the same GDS for N = 2, 3 and 4, side by side, each drawing 66 of the 330
windows. All three passed (3 of 3 items, 1,034 s, 984 s and 1,044 s, with
42,349 to 46,116 markers in the rules that stock blocks break too, which
are not judged). How many distinct windows the four draws covered together
was not worked out. Before the fix, sign-off DRC on run 14's fixture found
17 corner spacings in its first draw (``14_eco_repair_fixture.rst``).

.. image:: img/17_eco_fixture_layout.png

6 Not run or open
=================

* The fixture's misses were made by flavour swaps on a database that met
  timing, not by routing with a smaller hold margin.
* The repair times the functional mode only. Shift hold is repaired after
  global route in a session of its own and reported on the final
  database; the stage would leave a shift-mode miss after routing as it
  is (the sign-off run above found none on the fixture).
* The flow's final report and sign-off differ by 4.1 ps on the worst FF
  hold end (section 5); not traced.
* The stage ran once on this fixture after the fix, with no other run
  on the machine. Its run time and memory are those of that one run.
