.. ============================================================================
.. 07_ties_clock_pin_route.rst  Run 7: tie split, clock pin and hold margin
.. ============================================================================

===================================================
Run 7: Tie Split, Clock Pin and Hold Margin, Routed
===================================================

1 Run
=====

Run 7 tested the flow changes of commits cabfc3c and f362234 on the RTL of
48fbcac (the 19 idle flip-flops removed, clock gates as in run 6), through
detailed route. It ran ``make grt NUM_CORES=8`` in a checkout of f362234 with
an empty build folder, then ``make signoff NUM_CORES=8 ROUTE_CORES=12
ECO_MODE="repair swap"`` in the same folder. The first attempt stopped at the
power grid (PSM-0069) on tie cells left at the core corner, and the second
at the clock tree on the pin buffer's name. The fixes (f362234 and 24e06bf)
were applied and only the changed stages reran. The changes were:

* the frozen outline as the floorplan's input,
* one tie cell per constant load (``repair_tie_fanout`` at the floorplan),
* the clk pin on the south edge at x = 135 um with a BUFx12 beside it,
* a tree without dummy loads,
* slew and load margins of 20% in repair at placement and global route,
* a hold margin of 10 ps at global route, against 20 ps in run 6.

2 Results
=========

The figures come from the flow's own reports and logs.

=============================== ======================== ========================
Figure                          Run 7                    Run 6
=============================== ======================== ========================
Synthesis                       73,559 cells,            73,478 cells,
                                15,451.0 um2             15,456.6 um2
Tie cells at the floorplan      337 TIELO, 29 TIEHI      one TIELO with 133 loads
Placement repair                2,850 buffers, 813       not recorded
                                resized (1,055 slew, 61
                                load, 452 long wires)
Placement, setup and area       +0.2 ps, 17,049 um2      0.0, 16,953 um2 (58%)
                                (58%)
Corridor density                51.2% at global          51.0% (run 2)
                                placement, 55.8% after
                                repair
clk at SS, mean / skew          379.4 / 84.7 ps (tree)   415.0 / 120.0 (routed)
Clock tree, hold buffers        7,401                    6,356
Global route, hold buffers      2,527 (10 ps margin)     7,518 (20 ps margin)
Global route, after repair      met at SS and FF,        -15.6 ps (15 ends),
                                18,553 um2 (63%)         19,206 um2 (65%)
Detailed route                  0 violations,            0 violations,
                                1 h 58 min, peak 31.3 GB 2 h 25 min, 32.1 GB
Routed wire length and vias     516,125 um, 837,086      533,007 um, 880,154
Extracted, setup SS             met (+7.9 ps)            -8.8 ps (10 ends)
Extracted, hold FF              -2.9 ps (2 ends)         met
Slew, load, fanout misses       0 at both corners        207 (ECO stage count)
(flow's extraction)
=============================== ======================== ========================

The clock-tree stage found 7,532 hold endpoints, nearly all scan-in pins,
and repaired them with 7,401 delay cells. Against run 6 the tree had the new
pin and no dummy loads but the same gates, so scan hops between branches
still made the hold work.

3 ECO stage
===========

The ECO stage read the routed database with its extraction at both corners
and found one corner and side missing timing (hold at FF, 2 ends) and no
slew, load or fanout miss:

::

   ECO before: 1 corner and side(s) missing timing, 0 slew, load or fanout misses

The repair step ran ``repair_design`` (6 buffers on 6 long nets, 44 s),
setup repair (nothing to do) and hold repair with a 5 ps margin (124
endpoints, 89 delay cells, 22 s), and legalized 132 cells. Its incremental
global route rerouted 206 nets in 0.5 s. The detailed route that followed
visited the whole die as expected. Its first pass stood at 70% with 1,090
violations after 21 minutes, when the kernel killed it for memory (32.1 GB
resident, make error 137), because the sign-off run of the swap copy below
was running beside it. The repair mode's time and result on this design are
therefore still unknown, and the two runs must not share the machine.

A second copy of the routed database went through the swap ECO alone
(``ECO_MODE=swap``, 6 threads), which cannot add cells:

::

   ECO hold pass: 12 cells on failing hold paths, 0 of them SLVT and swappable, 0 to LVT
   ECO after: 1 corner and side(s) missing timing, 0 slew, load or fanout misses

It then went on to fill, GDS, views, the own checks and ``signoff run``.
By the time the session landed, the sign-off run had passed lock,
placement, size, structure, design, grid, equiv, crossings, lvs,
parasitics, corners, macros, coverage and power, and failed slack on hold
alone:

::

   FAIL  slack        34 of 36 items passed, 2273 s
           fail hold/func/FF: -0.002882 ns (at least 0), u_image_buffer/g_queue[0].g_entry[1].stored_word[48]$_DFF_P_/QN to u_image_buffer/u_sram_odd0/u_macro/wd_in[48]; 2 of 27868 endpoints miss, by 0.004493 ns in all

Setup was met at every corner in both modes. The own checks on the swap
copy's final netlist passed: scan shift through all eight chains, the
four-state reset run (0 unknown control samples), SLVT share (11.7% of
85,733 cells) and the accumulator-loop report (worst +100.0 ps). The electrical and rtl checks
had not reported when the run was stopped. Its timing reports were already
written, and they show in both modes:

=============================== ========================================
Report (sign-off run, run 7)    Worst
=============================== ========================================
max slew, func SS               0.294 ns at ``u_thru/_0658_/A`` (limit
                                0.32), met
max slew, func TT and FF        0.199 and 0.201 ns, met
max capacitance, SS and FF      18.05 of 23.04 fF, met
hold, func and shift FF         -2.9 ps and -1.6 ps (two ends), violated
hold, func and shift SS         +13.3 ps, met
=============================== ========================================

The final layout of the swap copy (supply nets hidden, from the flow's
``6_final.layout.png``, reduced) shows the clk pin on the south edge east
of the pass-through column.

.. image:: img/07_final_layout.png
   :width: 100%

4 Diagnosis
===========

Splitting the tie net and the 20% margins removed every slew and load miss
that the flow's extraction sees. The 10 ps hold margin at global route left
two endpoints 2.9 ps short after extraction, both SRAM write-data inputs,
so the loss from global route to extraction reached about 13 ps there. Those misses need the repair ECO
or a margin a few picoseconds wider on those paths.

5 Not run
=========

The repair ECO's detailed route, the final stages on its result and the
sign-off checks after lvs were stopped unfinished. No sign-off verdict
exists for run 7. The rtl check would have compared run 7's netlist,
synthesized before register arrays were kept as flip-flops (run 9).
