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

The ECO was developed on run 17's own build (section 3) and then closed in
one clean build (section 4).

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
