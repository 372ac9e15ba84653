.. ============================================================================
.. 03_clock_tree_global_route.rst  Run 3: clock tree and global route
.. ============================================================================

=========================================
Run 3: Clock Tree and Global Route
=========================================

1 Run
=====

The clock-tree and global-route stages ran on the placed database of run 2
(RTL of commit cfd5d71, 8 threads). The SRAM clock pins were taken off the
net before ``clock_tree_synthesis`` and hung on the register tree afterwards.
The tree used BUFx12 LVT buffers with clock wires estimated on M5. Timing was
repaired at the slow and fast corners after the tree and again after global
route (``flow/cts.tcl``, ``flow/global_route.tcl``).

2 Clock tree
============

The flow's clock report gave the insertion delays below.

====== ====== ====== ============ ========== ========== ==========
Clock  Corner Sinks  Minimum (ps) Mean (ps)  Maximum    Skew (ps)
====== ====== ====== ============ ========== ========== ==========
clk    SS     13,457 395.3        436.1      482.9      87.6
clk    FF     13,457 219.5        246.8      271.6      52.1
hclk   SS     95     100.4        101.7      103.6      3.2
hclk   FF     95     54.0         55.3       57.0       3.0
====== ====== ====== ============ ========== ========== ==========

The ``clk`` tree is about 140 ps longer and three times more skewed than the
plan's 300 ps and 30 ps. This is the next thing to fix in the tree.

3 Timing
========

The slack after each stage's repair is given below, from the flow's own
reports with estimated (not extracted) parasitics.

=============== ============= ============= ============= =============
Stage           Setup SS (ps) Hold SS (ps)  Setup FF (ps) Hold FF (ps)
=============== ============= ============= ============= =============
Clock tree      -0.2          -11.8         0.0           -14.6
Global route    -27.3         0.0           0.0           0.0
=============== ============= ============= ============= =============

Global route had no overflow. Usage was 49.5% on M2, 38.6% on M3 and under
26% above, with 662,066 um of wire. The worst setup paths after global route
run from the reader's phase register ``u_image_buffer/issue_phase[0]`` to the
slice-field registers of the reference staging (16 stages, 22 endpoints
failing, TNS -181.2 ps). That register selects the slice fields for every
lane, and its fan-out crosses from the image buffer to the staging.

4 Own checks on the global-route netlist
=======================================

The accumulator-loop report gave a worst setup slack of +78.2 ps (lane 2,
sum1) with global-route parasitics. The scan shift simulation passed all
eight chains. The four-state reset run failed: in ``ddb_ahb_bridge`` the
registers ``state`` and ``tail_accepted`` are loaded under reset from a term
of their own old values, so from an unknown start ``hreadyout`` stays unknown
after reset. The SLVT share was 14.0% of 92,866 cells.

5 Not checked
=============

Detailed routing (``flow/route.tcl``, 8 threads) was started on this
database and stopped unfinished with the session: its first iteration had
reached 70% after 26 minutes with 9,201 violations and 22.8 GB of memory.
Extraction, DRC, LVS, IR drop, the own scripts of the later stages
(``scripts/``) and the sign-off timing were not reached.
