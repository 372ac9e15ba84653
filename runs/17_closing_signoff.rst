.. ============================================================================
.. 17_closing_signoff.rst  Run 17: third attempt at release 1.1
.. ============================================================================

===========================================
Run 17: Third Attempt at Release 1.1
===========================================

1 Run
=====

Run 17 is one ``make signoff NUM_CORES=8 ROUTE_CORES=12`` in a fresh clone
of commit c482da0 with an empty build folder, started at 16:45 UTC on
2026-12-25 on a newly provisioned machine of the same kind (15 cores,
47 GB). No file of the clone changed during the run. An earlier start of
the same command on the same commit (13:35 UTC) was lost with its machine
during the sign-off stage; none of its figures is used here.

2 Change against run 16
=======================

Run 16's only own-check failure was ``img_ready``, 0.3 ps over its output
budget through the slow view with +23.8 ps of flat slack. The flat SDC
measures an output budget from the clock at the port's reference register,
with the common-path credit to it, while the view check, as an integrator
would, measures it from the mean register arrival with the late derate on
the clock path. The flow's setup repair therefore saw 34 ps more room than
the view check allowed.

From c482da0 the setup repair at the clock tree and at global route budgets
each output from the mean register arrival, as the views and their check
do (``use_mean_output_budgets`` in ``flow/corners.tcl``): while the SDC is
read again, every output delay is recorded with its reference, and then
replaced by the outside delay minus the mean arrival (slow mean for -max,
fast mean for -min). After setup repair the SDC is read back unchanged, and
hold repair, the views and sign-off use the SDC's own budgets. On a
three-register case the output's slack went from 444 ps to 397.7 ps at a
46.3 ps mean, and ``write_sdc`` before and after the restore was identical.
The clock tree, the hold margin (13 ps at global route) and everything else
are those of run 16.

3 Flow results
==============

Run 17 repeated run 16's placement and tree: the same 15.4 ps worst port
register offset after the tree, and the same mean arrivals from which the
output budgets are now measured (``clk`` 342.6 ps slow and 208.2 ps fast
after the tree, 357.1 ps and 218.5 ps at global route; ``hclk`` 85.2 ps
and 47.4 ps, then 91.0 ps and 51.2 ps). Seven ends missed setup at the tree
and 47 at global route with the mean budgets. Hold repair at global route
inserted 3,769 delay cells, and the shift session after it 8 more (shift
hold from +12.4 ps to +13.0 ps at FF). After repair every corner met, with
+7.4 ps of setup at global route (``u_image_buffer/commit_taken`` to
``u_regs/threshold_exponent[6]``) and 17,969 um2 of design area (61%).

Detailed routing ended with 0 violations after 51 min 03 s by the router's
count, at a peak of 30.7 GB, with 546,112 um of wire and 842,832 vias. The
ECO stage passed the database through (``ECO none: no setup, hold, slew,
load or fanout miss at either corner``). The final stage's clock report on
the extracted layout (``6_final.arrivals.rpt``) reads:

=============================== ======================== ========================
Figure (flow, extracted)        Run 17                   Run 16
=============================== ======================== ========================
clk at SS, mean / skew          328.4 / 46.9 ps          328.5 / 46.8 ps
clk at FF, mean / skew          200.8 / 36.3 ps          200.9 / 36.0 ps
hclk at SS, mean / skew         80.4 / 33.0 ps           80.5 / 33.3 ps
hclk at FF, mean / skew         46.1 / 20.3 ps           45.9 / 20.6 ps
=============================== ======================== ========================

4 Sign-off
==========

The target's sign-off run (``signoff run signoff/ddb_channel.toml``, -j 8,
both modes at every corner, 983 s) ended in SIGNOFF PASS:

::

   SIGNOFF PASS ddb_channel: 29 passed; not applicable: frozen, antenna,
         rebuilt, levels, faults

Every own check passed, and ``make signoff`` exited 0 at 18:53 UTC, 2 h
08 min after its start:

::

   CHECK PASS 116 passed, 0 missed
   ACCUMULATOR worst_slack_ps 54.0 (g_lane[3].u_lane sum2)
   SCAN_SHIFT 8 passed, 0 failed
   RESET_XCHECK pass: 0 unknown control samples
   SLVT_SHARE pass: 12.8% of 79878 cells (limit 25%)
   CHECK_VIEWS pass: outline, pin edges, port timing at slow and fast within 8 ps of the flat block
   CHECK_PINS pass: outline, 1139 pin shapes and 2236 budgets as released

The hold-cell report (``make hold-cells``) ran in the same own checks.

``signoff run signoff/ddb_channel.toml --record --out build/signoff_record
-j 14`` then ran alone on the same build, from 19:02 to 19:15 UTC, with no
other run on the machine. It ended in SIGNOFF PASS (28 passed; the record
check is not applicable while it records) and wrote its figures to
``runs/signoff.csv``, committed as ec48b87, which changes no other file.
From the clone moved to ec48b87, ``signoff run signoff/ddb_channel.toml
--release --out build/signoff_release -j 14`` on the same build, from 19:16
to 19:27 UTC, ended in:

::

   SIGNOFF PASS ddb_channel: 29 passed; not applicable: frozen, antenna,
         rebuilt, levels, faults

Release 1.1 is this build.

4.1 Against release 1.0
-----------------------

Run 14 is release 1.0 (a clean ``make signoff`` of b4a087f on the earlier
machine). Both columns are the sign-off run's figures unless the row says
otherwise; setup and hold slacks are the worst of both modes.

=============================== ======================== ========================
Figure                          Run 17                   Run 14
=============================== ======================== ========================
Setup slack, SS / TT / FF       +26.6 / +137.9 / +202.5  +22.6 / +121.5 / +178.1
                                ps                       ps
Hold slack, SS / TT / FF        +14.4 / +7.3 / +2.1 ps   +14.9 / +7.9 / +3.6 ps
Output setup at SS, worst       +78.9 ps (``img_ready``) not listed
clk mean latency and skew, SS   328.4 ps, 46.9 ps        327.8 ps, 55.3 ps
clk mean latency and skew, FF   200.8 ps, 36.3 ps (flow) 199.1 ps, 39.6 ps (flow)
hclk mean latency, SS and FF    80.4 ps, 46.1 ps         80.0 ps, 45.5 ps
hclk skew, SS and FF (flow)     33.0 ps, 20.3 ps         14.4 ps, 9.3 ps
Port skew, clk at SS            16.0 ps                  17.0 ps
Clock slew, worst (TT)          45.4 ps                  47.0 ps
Placed cells, cell area         79,878, 12,243 um2       80,258, 12,283 um2
Utilization                     61.1%                    61.2%
Wire length, vias               546,112 um, 842,832      549,246 um, 847,111
Power (workload), clock         105.0 mW, 14.4 mW        104.2 mW, 13.5 mW
IR drop, VDD and VSS            1.72%, 2.49% (17.5 mV)   1.70%, 2.50% (17.5 mV)
SLVT share                      12.8% of 79,878          11.5% of 80,258
Accumulator loops, worst        +54.0 ps (lane 3 sum2)   +52.0 ps (lane 3 sum1)
Hold delay cells                3,777 (all at global     4,228 (1,827 tree,
                                route)                   2,401 global route)
Detailed route                  51 min, 30.7 GB          2 h 09 min, 31.1 GB
                                                         (earlier machine)
=============================== ======================== ========================

The hold delay cells sort as follows, by the stage that added them.

======================== ============ ============ ============ ============
Class                    Run 17,      Run 16,      Run 14,      Run 14,
                         global route global route clock tree   global route
======================== ============ ============ ============ ============
Input port               917          796          682          316
SRAM input               288          288          267          163
Scan hop, same leaf      4            4            0            4
Scan hop, same gate      139          139          10           142
Scan hop, other gate     381          381          318          139
Lane sum into u_solve    126          126          31           80
Register, other gate     1,897        1,897        519          1,543
Register, same gate      25           25           0            14
All                      3,777        3,656        1,827        2,401
======================== ============ ============ ============ ============

Against run 16 every class is the same to the cell but the input ports
(917 in place of 796). The tree, the hold margin and the budgets of hold
repair are run 16's; only the setup repair before it changed, and it now
works on output paths against the tighter budgets. The 121 further cells
were not traced to their ends, since run 16's database was lost with its
machine. In run 17 the input-port cells lie behind ``ref_data`` (510),
``thru_in`` (272), ``img_data`` (99), ``hwdata`` (19), ``haddr`` (12) and
five other ports (counted from ``6_final.hold_netlist.txt`` with the
classes of ``scripts/hold_cells.py``).

The worst hold end at every corner, in both modes, is still the scan hop
from ``u_solve/u_numerator1/second_multiply.u_second_multiply/partial_carry[8]``
to ``u_thru/south_stage[219]/SI`` (+2.1 ps at FF, +14.4 ps at SS). The
worst functional setup end is ``img_valid`` to
``u_image_buffer/beat_index[5]`` (+26.6 ps at SS), and the worst output,
``img_ready``, now meets its flat budget with +78.9 ps.

4.2 img_ready and the view check
--------------------------------

Through the slow view ``img_ready`` has 58.5 ps of setup margin against its
budget (``check_views.rpt``), where release 1.0 had 0.8 ps and run 16 missed
by 0.3 ps: it gains 57.7 ps on release 1.0. The flat slack is 78.9 ps. The
setup repair now sees the budget from the mean register arrival and kept
the output's path to it; the gap between the view and the flat figures
(20.4 ps) is the late derate on the clock path, which the views carry and
the flat SDC does not. No view group differs from the flat block by more
than 1.1 ps (``ref_data`` hold at SS).

The final layout (supply nets hidden, from the flow's
``6_final.layout.png``, reduced) is shown below.

.. image:: img/17_final_layout.png
   :width: 100%

5 Aims of release 1.1
=====================

=============================== ========== ========== ========== ==========
Aim                             Run 14     Run 15     Run 16     Run 17
=============================== ========== ========== ========== ==========
Hold delay cells, under 3,000   4,228      4,513      3,656      3,777
Utilization, at most 60%        61.2%      61.3%      61.0%      61.1%
clk skew at SS, at most 50 ps   55.3 ps    58.0 ps    46.8 ps    46.9 ps
Hold at FF, not below +3.6 ps   +3.6 ps    +1.0 ps    +1.4 ps    +2.1 ps
Own checks                      pass       pass       view check pass
                                                      fails
=============================== ========== ========== ========== ==========

The skew aim is met. Three aims remain missed after the three attempts of
runs 15, 16 and 17, and release 1.1 lists them:

* Hold delay cells: best 3,656 (run 16); run 17 3,777. What limits it is
  the 13 ps hold margin at global route, which covers the loss from global
  route to extraction (run 14's worst end lost 14.8 ps). The register class
  between clock gates follows the margin: a trial at 9 ps on run 14's
  placement needed 2,422 cells in all (run 16's record, section 3.2), but
  about 36 ends would then miss after routing and need the repair ECO,
  which does not yet pass sign-off DRC
  (``14_eco_repair_fixture.rst``, section 7).
* Utilization: best 61.0% (run 16); run 17 61.1%. It follows the delay
  cells (0.102 um2 each, about 0.35 points a thousand cells), and power
  recovery at global route cost 4.3 ps of setup for 90 um2 (run 16's
  record, section 3.3).
* Hold at FF: best +2.1 ps (run 17), against run 14's +3.6 ps. It is set by
  the one scan hop above, whose launching and capturing clock branches
  differ after extraction by more than the margin allows (it lost 14.8 ps
  from global route to extraction in run 14). The functional hold ends at
  FF are not the worst.

6 Repair ECO on a run 17 fixture
================================

After the release run, the repair ECO was started once at full size on a
fixture made from run 17's routed database, in a clone of ec48b87 with a
build folder of its own, as in ``14_eco_repair_fixture.rst``:

::

   FLOW_BUILD=build/fixture FIXTURE_SOURCE=<run 17>/build/flow \
     SDC_FILES=constraints/ddb_channel.func.sdc \
     openroad -threads 4 -no_init -exit scripts/eco_hold_fixture.tcl
   make eco BUILD=build/fixture ECO_MODE=repair ROUTE_CORES=12 ECO_ROUNDS=5 \
     -o build/fixture/6_3_route.odb

The fixture took 1 min 32 s and 2.2 GB. Ten batches took 271 LVT cells of
200 hold ends to SLVT and left 5 FF hold misses (worst -3.4 ps, total
-6.0 ps) and one at SS (-1.0 ps); the misses stayed at 5 from the first
batch on.

The stage stopped after 4 minutes in ``repair_design``, before any cell was
added, and make exited 2 without writing ``6_4_eco.odb``:

::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin
     'u_reference/input_beat\[195\]$_DFF_P_/QN' and net 'u_reference/_01406_'
     at grid (6555, 89205): found route to 1 pins, expected 2

Before it, the parasitics estimate that follows ``global_route
-start_incremental`` warned of a missing route to one pin on each of three
nets (EST-0026: ``u_reference/wire10698/A`` on that net, a clock leaf pin of
``u_reference/g_slot[3].stored_beat[250]`` and ``hold15813/Y``). The
guides of ``u_reference/_01406_`` are the same eleven boxes in run 17's
``6_2_grt.odb`` and ``6_3_route.odb``. Probe sessions repeated the stage's
first steps (load, both extractions read, a hold report, every wire held
off its net, ``global_route -start_incremental``, ``estimate_parasitics
-global_routing``) on three databases, at four or twelve threads:

=============================================== ==================
Database                                        EST-0026 warnings
=============================================== ==================
Run 17 ``6_2_grt.odb`` (no extraction read)     0
Run 17 ``6_3_route.odb``                        the same 3 nets
Fixture ``6_3_route.odb``                       the same 3 nets
Fixture, stored access points cleared first     over 500 nets (the
                                                message limit)
=============================================== ==================

The guides are unchanged from global route to detailed route, so what
changed is where the estimate takes these pins to be. The likely cause, not
proven, is the router's own pin access: it stores new access points, and if
the estimate places a pin at its stored access point, three such points lie
outside the gcells of their guides. With the access points cleared the
estimate misses far more pins, so clearing them is no fix. A repair that
edits such a net stops as above. The first probes, without the extractions
and the timing update, printed no warning on the fixture as it is, and are
not used above. A fresh global route before the estimate was then tried
(section 6.1). The fixture of run 14 passed this step (section
5 of its record).

6.1 Fresh global route in the repair
------------------------------------

In a trial the repair's estimate was made from a fresh global route
(``global_route -congestion_iterations 50 -allow_congestion`` with the
layer adjustments of the global-route stage, 17 s, no overflow) in place of
the guides that the database carries, and the same ``make eco`` ran again
on the same fixture. ``flow/eco_repair.tcl`` does the same from the commit
that adds this section on. The stage then passed ``repair_design`` (38 buffers on long
wires) and repaired hold (15 delay cells). Its first route rerouted 707
nets with 80,430 held, with 0 violations by the router's count, in 545 s,
and the stage's own extraction met timing at both corners with no slew,
load or fanout miss (106 cells added, 0 resized, 0 other nets rewired). The
spacing rounds then ran as designed, each check in a session of its own:

========= ============ ================ ================ ============
Route     Nets routed  Router's         Pairing markers  Route time
                       violations       after it
========= ============ ================ ================ ============
1         707          0                172 (492 in all) 545 s
2         278          0                105 (365)        445 s
3         155          0                76 (303)         392 s
4         117          0                52 (195)         308 s
5         76           0                44 (170)         258 s
========= ============ ================ ================ ============

The stage failed as it should after the fifth route, and wrote no
``6_4_eco.odb``:

::

   ECO failed: spacing markers against held wiring remain after 5 of 5 routes
   make: *** [Makefile:237: build/fixture/6_4_eco.odb] Error 1

The whole stage took 1 h 04 min at twelve threads with a peak of 27.9 GB
(GNU time). The pairing markers fall by a quarter to a third a round but
do not reach zero within five routes, because each route of the marked
nets places new wire beside other held nets. The repair ECO therefore
still does not complete at full size, and sign-off DRC was not run on any
of its rounds.

7 Not run or open
=================

* The repair ECO has not completed at full size with a result clean at
  sign-off DRC. On run 17's fixture it stopped in ``repair_design`` on
  RSZ-0074 (section 6); with a fresh global route it passed that step and
  routed cleanly by the router's count, but its spacing rounds left 44
  pairing markers after five routes (section 6.1). A routed database of the 9 ps trial, started in an earlier
  session as its input with real misses, was lost with its machine.
  After this record, the cause was found in the held wiring and fixed
  (commit cfd802e), and the stage completed on the same fixture with a
  result that passed a full ``signoff run``: ``17_eco_repair_fixture.rst``.
* The rise of the input-port class from 796 (run 16) to 917 cells is not
  traced to its cause.
* Run 17's figures come from this machine. Run 14's detailed route time was
  measured on the earlier machine and is not comparable.
