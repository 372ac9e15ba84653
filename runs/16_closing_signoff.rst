.. ============================================================================
.. 16_closing_signoff.rst  Run 16: second attempt at release 1.1
.. ============================================================================

===========================================
Run 16: Second Attempt at Release 1.1
===========================================

1 Run
=====

Run 16 is one ``make signoff NUM_CORES=8 ROUTE_CORES=12`` in a fresh clone
of commit 8a3ed91 with an empty build folder, started at 07:03 UTC on
2026-12-25. No file of the clone changed during the run.

2 Change against run 15
=======================

Run 16 carries the three clock-tree changes that run 15's record (section
7) judged on run 14's placement as trial 5. The hold repair is unchanged:
one repair after global route, to 13 ps.

* Each SRAM hangs two buffers higher in the tree than the net above its
  nearest ungated leaf, since run 15's SRAMs were clocked up to 22 ps after
  the mean register at FF and took 688 delay cells on their inputs.
* Branches that mostly capture inputs aim 5 ps early.
* Branches still over 6 ps late after the pads take SLVT clock cells from
  their entry down (same footprint, nothing moves), and a last pass pads
  what that overshoots.

3 Trials beside run 16
======================

3.1 Global-route parasitics against extraction
----------------------------------------------

The 13 ps hold margin covers what the global-route estimate misjudges. To
see whether a better estimate could let it fall, the estimated parasitics of
run 14's and run 15's global-route databases (``estimate_parasitics
-global_routing``, written as SPEF) were compared net by net with the
flow's extraction of the same nets on the routed databases. The ratios of
extracted to estimated totals are:

======================== ========= ============ ============ ============
Net class                Nets      C, run 14    C, run 15    R, run 15
======================== ========= ============ ============ ============
Clock, non-default rule  362       0.658        0.661        0.861
Clock, default rule      2,121     0.877        0.876        0.816
Signal                   79,156    0.855        0.855        0.808
======================== ========= ============ ============ ============

The tree's upper nets carry the double-spacing rule, which the estimate
ignores, so their capacitance is overestimated by half. The run-to-run
ratios agree within 0.3%, but the spread from net to net is wide (per-net
capacitance ratio of default-rule clock nets between 0.19 and 1.04 from the
5th to the 95th percentile).

As a trial, run 15's global-route SPEF was scaled by class with run 14's
ratios and read back, and every FF hold end within 40 ps was compared with
run 15's extraction:

=============================== ============== ==============
Loss from global route to       Estimate as    Scaled by
extraction, FF hold ends        is             class
=============================== ============== ==============
Ends compared                   18,892         19,065
Median                          +0.6 ps        -0.1 ps
99th percentile                 5.9 ps         5.5 ps
99.9th percentile               9.8 ps         9.4 ps
Largest                         12.6 ps        12.7 ps
=============================== ============== ==============

The scaling removes the bias but not the tail, which comes from single
clock nets. On the worst ends (``u_solve/held_sum1[37]``, 17.3 ps at global
route and 5.2 ps extracted) the launching branch's clock came 18.9 ps
earlier after extraction and the capturing one 12.9 ps earlier, the
difference lying in a few long upper nets of the launching branch. The
calibration was not put into the flow.

3.2 Hold margin at global route
-------------------------------

The flow's clock-tree and global-route stages of this commit were run on
run 14's placement (the method of run 15's trials, three threads) with
the repair margin at global route, and in the shift session after it, set
to 9 ps and to 6 ps. The tree came out as trial 5's (port registers 15.4 ps
from the mean, ``hclk`` skew 34.0 ps at SS). Cells are counted in each
database with ``scripts/hold_netlist.tcl`` and ``scripts/hold_cells.py``.

======================== ============ ============ ============
Class                    13 ps        9 ps         6 ps
                         (trial 5)
======================== ============ ============ ============
Input port               796          680          631
SRAM input               288          260          259
Scan hop, same gate      139          25           6
Scan hop, other gate     381          380          316
Lane sum into u_solve    126          83           63
Register, other gate     1,897        978          604
All                      3,656        2,422        1,883
Setup at global route    +7.4 ps      +9.1 ps      +8.2 ps
Design area              17,956 um2   17,831 um2   17,776 um2
======================== ============ ============ ============

The register class follows the margin, as expected from section 7 of run
15's record. Run 15's own ends show what a smaller margin would leave to a
repair after routing: 36 FF ends lost more than 9 ps from global route to
extraction, 63 more than 8 ps and 175 more than 6 ps. With a 9 ps margin
at most about 36 ends would then miss, which the repair ECO can mend (the
fixture of ``14_eco_repair_fixture.rst`` mended 20 with 101 cells). The
repair ECO is not yet fit for sign-off (corner spacing against held
wiring), so run 16 keeps the 13 ps margin.

3.3 Power recovery at global route
----------------------------------

``repair_timing -recover_power 100 -setup_margin 10`` on the 9 ps trial's
database resized 4,023 cells in 350 s and took the design area from 17,832
to 17,742 um2 (0.3 points of utilization), but the worst setup slack at
global route fell from +9.1 to +4.8 ps, below the margin given. Run 15 lost
5.6 ps of setup from global route to sign-off, so the recovery was not put
into the flow.
