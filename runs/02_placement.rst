.. ============================================================================
.. 02_placement.rst  Run 2: placement with setup closed
.. ============================================================================

====================================
Run 2: Placement With Setup Closed
====================================

1 Run
=====

The flow ran from synthesis through detailed placement on the RTL of commit
cfd5d71 (``make flow``, 8 threads, 37 min 55 s in all, of which global
placement took 18 min). The figures below come from its reports.

=============================== ===========================================
Figure                          Value
=============================== ===========================================
Cells at synthesis              72,935
Standard-cell area, synthesis   9,922.8 um2
Die                             215.055 x 143.370 um (3:2)
Core                            210.708 x 139.050 um
Utilization at floorplan        53.04%
Design area after placement     16,879 um2 (58%)
Scan flops, chains              13,550 in eight chains of 1,691 to 1,695
Lockup latches                  2
SLVT share after placement      16.9% (12,141 of 71,742 cells, taps excluded)
WNS, TNS at SS with OCV         +0.4 ps, 0
=============================== ===========================================

The ten worst paths run from the reader's phase register and the reference
read buffer into the slice-field registers of the reference staging
(16 stages), and from the image buffer's stall copy into its head frame set
(20 stages):

.. code-block:: text

   slack_ps  stages startpoint                              endpoint
   0.4       16     u_image_buffer/issue_phase[1]           u_reference/fields_issue[116]
   1.4       16     u_reference/read_buffer                 u_reference/fields_issue[182]
   2.8       20     u_image_buffer/stall                    u_image_buffer/head_set[83]

2 Density
=========

The floorplan check holds each region of the floorplan to 55% standard-cell
density at global placement, where the plan sets the starting limit. The
densities are given below for global placement and, after timing repair, for
the placed design.

=============================== ================ ==============
Region                          Global, judged   Placed
=============================== ================ ==============
Corridor between the SRAM rows  51.0%            55.4%
Pass-through column             52.9%            54.9%
East block                      49.4%            51.0%
=============================== ================ ==============

The corridor ends 0.4 points over the limit after repair. The densest 10 um
bin reaches 64.5% at (12.16, 82.16) in the corridor. The layout and the
density map are ``img/02_placement_layout.png`` and
``img/02_placement_density.png``.

3 Not checked
=============

Hold is not judged at placement (ideal clocks). Nothing was routed, so there
are no overflow, DRC or extracted figures from this run.
