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

4 Flow results
==============

Run 16 repeated run 14's placement (identical placement reports), and its
tree and global route are trial 5's to the figure: 31.9 ps of clk skew at SS
after the tree (estimated), port registers 15.4 ps from the mean, 3,639
delay cells at global route and 17 in the shift session after it, +7.4 ps
of setup and 17,956 um2. Detailed routing took 2 h 04 min at a peak of
30.8 GB and ended with 0 violations, 545,925 um of wire and 841,319 vias.
On the flow's extraction setup is met at SS with +23.9 ps, and the ECO
stage passed the database through (``ECO none``). The final stage's clock
report on the extracted layout reads:

=============================== ======================== ========================
Figure (flow, extracted)        Run 16                   Run 15
=============================== ======================== ========================
clk at SS, mean / skew          328.5 / 46.8 ps          334.6 / 58.0 ps
clk at FF, mean / skew          200.9 / 36.0 ps          203.0 / 41.1 ps
hclk at SS, mean / skew         80.5 / 33.3 ps           79.7 / 33.0 ps
hclk at FF, mean / skew         45.9 / 20.6 ps           not listed
Port registers, worst offset    15.7 ps                  22.2 ps
Shift hold, FF, worst           +1.4 ps                  +1.0 ps
=============================== ======================== ========================

The clk skew at SS is within the 50 ps ceiling for the first time. The
``hclk`` skew is still the scan lockup latch, clocked one buffer above its
leaf.

5 Sign-off
==========

The target's sign-off run (``signoff run signoff/ddb_channel.toml``, -j 8,
both modes at every corner) ended in SIGNOFF PASS:

::

   SIGNOFF PASS ddb_channel: 29 passed; not applicable: frozen, antenna,
         rebuilt, levels, faults

``make signoff`` then exited 2 after 4 h 47 min (peak 31.6 GB), because one
of the project's own checks failed:

::

   CHECK_VIEWS FAIL: slow img_ready setup: slack -0.3 ps through the view misses the budget

The other own checks passed: floorplan check (116 passed), accumulator
loops (worst +50.8 ps, lane 3 ``sum2``), hold-cell report, scan shift (8 of
8 chains), reset run (0 unknown control samples), SLVT share (12.8% of
79,757 cells) and pin check (outline, 1,139 pin shapes and 2,236 budgets as
released). The sign-off figures against run 14, release 1.0, are:

=============================== ======================== ========================
Figure (sign-off run)           Run 16                   Run 14
=============================== ======================== ========================
Setup slack, SS / TT / FF       +23.8 / +124.3 / +181.9  +22.6 / +121.5 / +178.1
                                ps                       ps
Hold slack, SS / TT / FF        +13.3 / +6.6 / +1.4 ps   +14.9 / +7.9 / +3.6 ps
clk latency and skew at SS      328.5 ps, 46.8 ps        327.8 ps, 55.3 ps
clk latency at FF               200.9 ps                 199.1 ps
hclk latency at SS, FF          80.5 ps, 45.9 ps         80.0 ps, 45.5 ps
Port skew                       15.7 ps                  17.0 ps
Placed cells, cell area         79,757, 12,230 um2       80,258, 12,283 um2
Utilization                     61.0%                    61.2%
Wire length, vias               545,926 um, 841,319      549,246 um, 847,111
Power (workload)                104.9 mW                 104.2 mW
IR drop, worst rail             2.49% (17.4 mV)          2.50% (17.5 mV)
SLVT share                      12.8%                    not listed
Accumulator loops, worst        +50.8 ps                 not listed
Hold delay cells                3,656 (global route)     4,228 (1,827 tree,
                                                         2,401 global route)
Detailed route                  2 h 04 min, 30.8 GB      2 h 09 min, 31.1 GB
=============================== ======================== ========================

The hold delay cells sort as follows (``make hold-cells``):

======================== ============ ============ ============
Class                    Run 16       Run 15       Run 14
======================== ============ ============ ============
Input port               796          1,089        998
SRAM input               288          688          430
Scan hop, same leaf      4            4            4
Scan hop, same gate      139          163          152
Scan hop, other gate     381          351          457
Lane sum into u_solve    126          152          111
Register, other gate     1,897        2,060        2,062
Register, same gate      25           6            14
All                      3,656        4,513        4,228
======================== ============ ============ ============

The worst hold end at FF is again the scan hop from
``u_solve/u_numerator1/.../partial_carry[8]`` to
``u_thru/south_stage[219]/SI`` in shift mode, at +1.4 ps. It lost 14.8 ps
from global route to extraction in run 14, more than the 13 ps margin, so
the FF hold margin stays below run 14's +3.6 ps. The worst functional hold
end at FF is ``u_solve/held_parity`` at +3.8 ps.

``img_ready`` is driven from ``control_reset_n`` through the reset net's
wire buffers and an AND gate. In run 15 that flip-flop was an SLVT
SDFHx4 (clock-to-output 64.5 ps at SS), in run 16 an LVT one (80.1 ps),
because its flat slack (+23.9 ps, with the output budget measured from the
clock at its reference register, 354.0 ps) was above the repair's margin.
The view check measures the same budget from the mean register arrival
(319.9 ps), which leaves 34 ps less, and the slow view misses it by 0.3 ps
(run 15: +9.0 ps). The flow's repair does not see the budget as the view
check does. ``signoff run --record`` and ``--release`` were not run.

The final layout (supply nets hidden, from the flow's
``6_final.layout.png``, reduced) is shown below.

.. image:: img/16_final_layout.png
   :width: 100%

6 Aims of release 1.1
=====================

The aims stand as follows after run 16, the second attempt.

=============================== ============== ============== ==============
Aim                             Run 14         Run 15         Run 16
=============================== ============== ============== ==============
Hold delay cells, under 3,000   4,228          4,513          3,656
Utilization, at most 60%        61.2%          61.3%          61.0%
clk skew at SS, at most 50 ps   55.3 ps        58.0 ps        46.8 ps
Hold at FF, not below +3.6 ps   +3.6 ps        +1.0 ps        +1.4 ps
Own checks                      pass           pass           view check
                                                              fails
=============================== ============== ============== ==============

The skew aim is met. The hold-cell aim needs a smaller repair margin at
global route (2,422 cells at 9 ps, section 3.2) and a repair after routing
for the ends that then miss, which waits on a repair ECO that passes
sign-off DRC. Utilization follows the delay cells (0.102 um2 each) and is
0.6 points over at the 9 ps margin, and power recovery took setup slack
(section 3.3). The outline is that of release 1.0.

7 Not run or open
=================

* ``signoff run --record`` and ``--release``: not run, since the run
  misses the aims above and fails its view check.
* ``img_ready``: the repair after global route does not hold output paths
  to the budget that the view check measures from the mean register
  arrival.
* The hold margin at FF is set by one scan hop whose clock loses more from
  global route to extraction than the margin.
* A routed database with the 9 ps margin was started on run 14's placement
  at 12:00 UTC (ten router threads) as the input for the repair ECO's full
  demonstration on real misses. It had not finished when this record was
  written.
