<!-- ========================================================================
     README.md  GLANDON-DDB die-to-database comparator channel
     ======================================================================== -->

# GLANDON-DDB channel

GLANDON-DDB is the die-to-database comparator channel of a photomask
inspector's image ASIC. One channel takes four images of a 256-pixel strip at
four focus offsets, interpolates each at its programmed shift, forms the
residual against the rendered reference and fits a defect amplitude by least
squares at every pixel, one pixel per cycle. Pixels over the programmed
threshold leave as 128-bit records. The block has eight 256x64 SRAMs, four
pixel lanes and a solve unit, and is hardened flat on ASAP7 at 1.125 GHz.

## Status

Release 1.2 adds the saturation flag in record bit 22 and the revision 1 in
the ID register (0x0DDB0104), as a functional ECO on release 1.1's final
database, with release 1.1's pins, outline, port budgets and frozen design
unchanged. It is judged by `signoff/ddb_channel_saturated.toml`. Both
releases are signed off from one clean build: run 20 (record
`runs/20_closing_signoff.rst`), one `make signoff` of 366f5ac in a fresh
clone with an empty build folder, 2 h 55 min, exit status 0, rebuilt
release 1.1 to GDS and signed it off (SIGNOFF PASS at `ddb_channel`, 29
passed, every own check passing, record within 2% of run 17), then built
the ECO on that database and signed it off (SIGNOFF PASS at
`ddb_channel_saturated`, 30 passed, in both modes at every corner, with
equiv and rtl proving the ECO's netlist against the patched RTL, and every
own check passing on the ECO's database). `signoff run --record` alone for
`ddb_channel_saturated` then passed (29 passed) and wrote the values that
`runs/signoff.csv` already held, and `signoff run --release` gave SIGNOFF
PASS at `ddb_channel` (29 passed) and at `ddb_channel_saturated` (30
passed). The ECO added 78 cells (24 scan flip-flops, 48 gates, 6 repair
cells), removed one tie cell, resized and moved none, and rerouted 427 nets (sign-off's count).
Release 1.2 keeps release 1.1's hold (+2.8 ps at FF on the rebuild) and
loses 5.5 ps of setup at SS on lane 3's accumulator (+19.8 ps).

Run 20's two databases are those of run 19 (record
`runs/19_saturation_eco.rst`): their final DEF and SPEF, without the date
line, are the same, and so is every sign-off figure. Run 19 had made them
in one build folder with `make signoff` of ee9c2ca, then of 8334ec4 and
then of c8692fd, after a start at 71725a7 that failed at once.

Release 1.1 is signed off. Run 17, one `make signoff NUM_CORES=8
ROUTE_CORES=12` from a clean checkout of commit c482da0 (record
`runs/17_closing_signoff.rst`), ended in SIGNOFF PASS at `ddb_channel` with
29 checks passed and 5 not applicable, in both modes at every corner, and
every own check passed. `signoff run --record` then ran alone on that build
(SIGNOFF PASS, 28 passed) and wrote `runs/signoff.csv` (commit ec48b87,
which changes only that file), and `signoff run --release` on the same
build, from a clean clone of ec48b87, gave SIGNOFF PASS (29 passed, 5 not
applicable). Release 1.1 has the outline, pins, port budgets, function and
bench of release 1.0 (pin check against the release 1.0 table).

Release 1.1 brings the clk skew to 46.9 ps at SS, within the 50 ps ceiling
but not the 30 ps aim (release 1.0 55.3 ps), and is released with three
aims still missed after three attempts (runs 15, 16 and 17), each listed
under Open with its best figure and what limits it: 3,777 hold delay cells
against fewer than 3,000 (best 3,656 in run 16), 61.1% routed utilization
against 60% (best 61.0%), and hold at FF +2.1 ps against release
1.0's +3.6 ps.

After release 1.1 the repair ECO (`ECO_MODE=repair`) completed at full
size for the first time: on a fixture made from run 17's routed database
its result passed a full `signoff run` (SIGNOFF PASS, 29 passed; record
`runs/17_eco_repair_fixture.rst`, commit cfd802e). Run 18, a trial with a
9 ps functional hold margin and the repair ECO in the flow, passed sign-off
but saved only 60 hold cells and is not released (`runs/18_margin_trial.rst`).

Release 1.0 is run 14, one `make signoff` of b4a087f judged at ca5e04b,
record `runs/14_closing_signoff.rst`. Figures below name their run; the
README's figures come from commits 366f5ac (run 20, release 1.1 rebuilt
and release 1.2), ee9c2ca, 8334ec4 and c8692fd (run 19, the same figures),
c482da0 (run 17) and b4a087f (run 14),
those of the repair ECO from cfd802e, and those of run 18 from 8508be9
(cfd802e with the diff given in its record).

![Final layout, run 17](runs/img/17_final_layout.png)

## Release 1.2

Release 1.2 (run 20, one `make signoff` of 366f5ac that rebuilt release
1.1 and built the ECO on it; run 19 gave the same figures) is set against
release 1.1 (run 17, c482da0) below.
Timing and clock figures are those of the sign-off runs, the others of the
own checks.

| Figure | Release 1.1, run 17 | Release 1.2, run 20 | Source |
|---|---|---|---|
| Record bit 22, ID | 0, 0x0DDB0004 | saturation flag, 0x0DDB0104 | patched bench, 12 of 12 runs |
| Setup at SS, TT, FF | +26.6, +137.9, +202.5 ps | +19.8, +140.5, +197.9 ps | signoff slack check |
| Hold at SS, TT, FF, both modes | +14.4, +7.3, +2.1 ps | +15.3, +8.0, +2.8 ps | signoff slack check |
| Accumulator loops, worst per lane 0 to 3 | +130.0, +177.5, +199.0, +54.0 ps | +127.9, +177.1, +198.7, +46.5 ps | `make eco-own-checks` (before: run 20's rebuild, +131.1, +176.9, +199.3, +52.1) |
| clk skew and mean insertion at SS | 46.9, 328.4 ps | 46.2, 328.6 ps | signoff clocks check |
| New registers' clock arrival against their reference registers | n/a | 24 of 24 within 10 ps, worst 0.5 ps | `make eco-arrivals` |
| Cells added, removed, resized, moved; nets rerouted | n/a | 78, 1, 0, 0; 427 (goals 250, 0, 0; 1,500) | signoff frozen and goals checks |
| Utilization after routing | 61.1% | 61.1% | signoff placement check |
| Hold delay cells | 3,777 | 3,781 | `make eco-hold-cells` |
| Power, workload | 105.0 mW | 105.0 mW | signoff power check |
| Static IR drop | 2.49% (17.5 mV) | 2.49% (17.5 mV) | signoff ir check |
| Scan chains 0 to 7 | 1703, 1701, 1699, 1698, 1702, 1699, 1705, 1698 | 1703, 1701, 1700, 1698, 1713, 1706, 1709, 1699 | `make eco-scan-shift`, 8 of 8 shifted |
| Pins, outline, port budgets | release 1.0 table | release 1.0 table | `make eco-check-pins` |

![Release 1.2 with the ECO's cells marked, run 20](runs/img/20_eco_cells.png)

## Targets and results

Run 17 is release 1.1 (a clean `make signoff NUM_CORES=8 ROUTE_CORES=12`
of c482da0, record `runs/17_closing_signoff.rst`); run 14 is release 1.0 (a
clean `make signoff NUM_CORES=8 ROUTE_CORES=12` of b4a087f, judged at
ca5e04b, record `runs/14_closing_signoff.rst`).

| Target | Specification | Release 1.1, run 17 | Release 1.0, run 14 | Source |
|---|---|---|---|---|
| Throughput | 1000 pixels per kcycle | 1000 | 1000 | signoff bench check, `test=workload` |
| Results bit-exact against the model | every record | 12 of 12 bench runs pass | 12 of 12 bench runs pass | signoff bench check |
| Compute clock at SS with OCV | 889 ps, setup slack >= 0 | +26.6 ps, routed and extracted | +22.6 ps | signoff slack check |
| Setup at TT and FF | >= 0 | +137.9 ps, +202.5 ps | +121.5 ps, +178.1 ps | signoff slack check |
| Hold at every corner, both modes | >= 0 | +2.1 ps worst (FF; +7.3 at TT, +14.4 at SS) | +3.6 ps (FF; +7.9 at TT, +14.9 at SS) | signoff slack check |
| Fabric clock | 2.5 ns | no failing path | no failing path | signoff slack check |
| clk insertion and skew at SS | at most 350 ps and 50 ps (aim 300 and 30) | 328.4 ps mean, 46.9 ps skew | 327.8 ps mean, 55.3 ps skew (over the ceiling) | signoff clocks check and `6_final.arrivals.rpt` |
| Port registers from the mean arrival | within 30 ps | 16.0 ps | 17.0 ps | signoff clocks check |
| Clock slew | at most 60 ps | 45.4 ps | 47.0 ps | signoff clocks check |
| Slew and load at every corner | 320 ps, library load | 0 misses | 0 misses | signoff electrical check |
| Accumulator-loop slack per lane | reported | worst +54.0 ps (lane 3 sum2), `runs/17_accumulator_loops.rst` | worst +52.0 ps (lane 3 sum1), `runs/14_accumulator_loops.rst` | `make accumulator-slack` |
| SLVT share | at most 25% | 12.8% of 79,878 cells | 11.5% of 80,258 cells | `make slvt-share` |
| Outline | 3:2, long edges north and south, frozen | 215.460 x 143.640 um | 215.460 x 143.640 um | signoff goals check, `make check-pins` |
| Utilization after routing | at most 60% (aim) | 61.1% (12,243 um2 cells and 5,618 um2 SRAMs), aim missed | 61.2% (12,283 um2), aim missed | signoff placement check |
| Cells | 53,000 planned, 106,000 ceiling | 73,490 at synthesis, 79,878 placed (fillers excluded) | 73,490, 80,258 | signoff size and placement checks |
| Hold delay cells | fewer than 3,000 (aim) | 3,777 (all at global route), aim missed | 4,228 (1,827 at the clock tree, 2,401 at global route) | `make hold-cells` |
| Static IR drop | at most 3% per rail | VDD 1.72%, VSS 2.49% (17.5 mV), each bump fed along its 16 um pad | VDD 1.70%, VSS 2.50% (17.5 mV) | signoff ir check |
| Power, workload | reported | 105.0 mW | 104.2 mW | signoff power check |
| Signal layers | M1 to M7 | M2 to M7 routed, M1 pin access only, 0 DRC violations | the same | signoff routing and drc checks |
| Coverage | 90% lines and branches | 100% lines, 99.0% branches | 100% lines, 98.9% branches | signoff coverage check |
| Mutants | 85% of all, 70% of control | 96.7% and 95.0% (survivors 18 and 105) | 96.7% and 95.0% | signoff mutants check |
| Scan | eight chains, shift through each | 8 of 8 chains shifted (1,698 to 1,705 flip-flops) | 8 of 8 | `make scan-shift` |
| Reset | no unknown control output after reset | 0 unknown control samples | 0 | `make reset-xcheck` |
| Views against the flat block | own check: within 8 ps of the flat block | pass; `img_ready` 58.5 ps of margin through the slow view | pass; `img_ready` 0.8 ps | `make check-views` |

## Closed

- Release 1.2, the saturation flag in record bit 22 and the ID revision, as
  a functional ECO on release 1.1's final database, signed off with
  release 1.1 from one clean `make signoff` (run 20, record
  `runs/20_closing_signoff.rst`; development and first build run 19,
  record `runs/19_saturation_eco.rst`). The patches in `eco/patches` (RTL, model,
  case generator, bench) apply to a copy synthesized with the frozen
  settings (`make eco-source`, `make eco-synth`). The ECO's scripts
  (`eco/saturated_*.tcl`) find the clamp selects by their function, the
  lane select, the tie cell and the ID decode by query, put each new scan
  flip-flop on its reference register's leaf clock net beside it and stitch
  it before that register, repair the new paths in both modes (shift mode
  with every clock gate's test enable at 0) with release 1.1 held, and
  reroute only the changed nets with every other wire held. On the patched
  copy the bench, coverage (100% lines, 99.0% branches) and mutants (96.7%
  and 95.0%) pass, and the patched bench reads ID as 0x0DDB0104.
- Specification, interface, design review table and integration notes in
  `doc/`. The integration notes give the views and how to build them, the
  clock insertion delays and skew, port budgets, reset lengths, scan chains,
  power, IR drop and the figures that rest on the typical-only SRAM view.
- Bit-exact Python model (`model/`) and the generated bench cases
  (`tests/cases/`, generated by `model/gen_cases.py`).
- Full RTL at LANES = 4 (`rtl/`), frozen at 3b33bbc with the changes listed
  in specification section 5.10, and the self-checking top-level bench
  (`tb/`), with coverage and mutants over their bars.
- Constraints for the func and shift modes (`constraints/`).
- Flow from synthesis to GDS (`flow/`, `Makefile`) inside the frozen
  outline: scan in eight chains with lockup latches, re-stitched along the
  clock tree, regional clock gates, the clk pin on the north edge, repair at
  both corners, global route without overflow, detailed route with 0
  violations, the ECO stage, fill, GDS and hand-off views.
- Release 1.1: SIGNOFF PASS at `ddb_channel` from one clean `make signoff`
  of c482da0 (run 17, record `runs/17_closing_signoff.rst`), every own
  check passing, then `--record` alone and `--release` on the same build,
  both SIGNOFF PASS. The clk skew at SS is within its 50 ps ceiling
  (46.9 ps), from the clock-tree changes of run 16 (SRAM clock pins hung
  higher, input-heavy branches aimed early, SLVT clock cells on late
  branches). The setup repair at the tree and at global route budgets every
  output from the mean register arrival, as the views and their check do,
  so `img_ready` meets its budget through the slow view with 58.5 ps
  (release 1.0: 0.8 ps; run 16 missed by 0.3 ps). The record run ran
  alone and passed, so `runs/signoff.csv` comes from a passing run (run
  14's record run, beside two other sign-off runs, was killed for memory in
  its routing check).
- The repair ECO (`ECO_MODE=repair`) completes at full size (record
  `runs/17_eco_repair_fixture.rst`). On a test fixture made from run 17's
  routed database (5 FF and 1 SS hold misses, worst -3.4 ps) it added 106
  cells (68 delay cells, 38 buffers), rerouted 712 nets with 80,425 held,
  with 0 violations by the router's count, 0 markers against held wiring
  and no other net rewired, in 19 min 05 s and 28.1 GB at twelve threads.
  A full `signoff run` on the repaired fixture after the finish and GDS
  stages gave SIGNOFF PASS (29 passed), with hold at +0.6 ps at FF and
  setup at +23.4 ps. The earlier failures had one cause in the held wiring
  (commit cfd802e): held as special wires of type NONE, it was not held to
  corner spacing or the end-of-line rules by the router's checker (0 of 12
  sampled markers seen; 12 of 12 as STRIPE wires, `scripts/eco_held_rules_probe.tcl`),
  and its 131,519 patches were left out.
- SIGNOFF PASS at `ddb_channel` from one `make signoff` of a clean checkout (run 14, record `runs/14_closing_signoff.rst`): setup, hold, slew and load met in both modes at every corner, rtl and equiv proofs, bench, gate-level simulation, coverage, mutants, LVS trace, DRC, IR drop and power. The last hold misses of run 13 were closed at their cause, the clock-tree estimate at global route, with a repair margin of 13 ps set from the loss measured in run 13.
- The own checks of run 14: scan shift through all eight chains, four-state
  reset run, SLVT share, the accumulator-loop report and the floorplan
  check. Each own check is seen to fail in CI on a small bad input in
  `tests/` (a broken chain, an unreset control register, an SLVT share over
  25%, a missing and an open accumulator loop, a LEF of the wrong size or with a moved pin, an early view holding late arcs).
  The pin check, added after release 1.0, holds the views' outline, pins and
  port budgets exactly to the release 1.0 table
  (`constraints/ddb_channel.pins_1.0.txt`, generated from run 14's views by
  `scripts/pin_table.py`). It passes on run 14's views and fails in `tests/`
  on a moved pin and a changed budget.
- Hand-off views (`make views`): GDS, LEF abstract, a late and an early
  Liberty view at SS and at FF, netlist, SPEF per corner and the SDC of both
  modes. None is committed.

## Open

- Release 1.2: the mutant draws of sign-off did not fall in the new logic
  (runs 19 and 20 drew the same mutants); 21 hand-built mutants there were
  all killed by the patched bench in a scratch build that is not kept.
  The repair ECO does not use the shift-mode repair step on a routed
  database (`eco/saturated_repair.tcl`, made for that reuse), which the
  hold-cell aim of release 1.1 needs; release 1.1's flow scripts are
  frozen, so that reuse waits for a release that may change them. The new
  ends lost up to 10.5 ps of FF hold from the estimate before routing to
  the extraction, against repair margins of 8 and 10 ps (met with +5.2 ps).
- Release 1.1 misses three of its aims after three attempts (runs 15, 16
  and 17), and is released with them listed:
  - Hold delay cells: 3,777 in run 17 (best 3,656, run 16; release 1.0
    4,228) against fewer than 3,000. The register class between clock gates
    (1,897 cells) follows the 13 ps repair margin at global route, which
    covers the loss from global route to extraction (largest 14.8 ps in run
    14). A trial at 9 ps on run 14's placement needed 2,422 cells in all,
    but about 36 FF ends would then miss after routing (run 16 record,
    section 3.2) and need the repair ECO, which completed at full size only
    after release 1.1 (commit cfd802e). Run 18 showed that the shift
    session's 13 ps margin then sets the count (3,717 cells with the
    functional margin at 9 ps), so the aim needs a repair after routing
    that times shift mode too. Run 17 has 121 more input-port cells than run 16 with the same
    tree and margin; that rise is not traced.
  - Routed utilization: 61.1% in run 17 (best 61.0%, run 16) against 60%.
    It follows the delay cells (0.102 um2 each), and power recovery at
    global route cost 4.3 ps of setup for 90 um2 (run 16 record, section
    3.3).
  - Hold at FF: +2.1 ps in run 17 against release 1.0's +3.6 ps. The worst
    end at every corner is one scan hop (`partial_carry[8]` to
    `u_thru/south_stage[219]/SI`, shift mode) whose clock branches lose
    more than the 13 ps margin from global route to extraction (14.8 ps in
    run 14).
- In runs 15 to 17 the `hclk` lockup latch, clocked one buffer above its
  leaf, comes about 30 ps before the other `hclk` sinks at SS (skew 33.0 ps
  in run 17 on the flow's extraction, run 14 14.4 ps). No limit covers
  `hclk` skew, but the integration notes report it.
- The corridor reaches 55.8% density after timing repair at placement
  (51.3% at global placement, where the limit is judged; run 14).
- The repair ECO has completed at full size once, on a fixture whose
  misses were made by flavour swaps (record
  `runs/17_eco_repair_fixture.rst`); releases 1.0 and 1.1 (runs 14 and 17)
  were made with the swap mode. On that fixture the flow's own final report
  read the worst FF hold end, an input port (`ref_data[114]`), 4.1 ps more
  optimistic than sign-off (+4.7 against +0.6 ps); the difference is not
  traced. The repair times the functional mode only: shift hold is
  repaired after global route in a session of its own and only reported on
  the final database. In run 18 (a trial, record `runs/18_margin_trial.rst`)
  the functional margin at global route was 9 ps and the shift margin
  13 ps: no functional end missed after routing, so the repair ECO had
  nothing to mend, but the shift session added 1,197 cells (run 17: 8), and
  the run took 3,717 hold cells in all against run 17's 3,777, with hold at
  FF +0.7 ps (SIGNOFF PASS, every own check passing). Run 18 is not
  released. Before the fix, the mode's spacing rounds on the same fixture cut
  the markers against held wiring only from 172 to 44 in five routes (run
  17 record, section 6.1), and on run 14's fixture sign-off DRC failed on
  17 corner spacings (`runs/14_eco_repair_fixture.rst`).
- In shift mode the ASAP7 clock gate with its test enable high passes no
  rising edge in OpenSTA (3.1.0), which left every register behind a gate
  untimed when OpenROAD read the shift constraints. The flow now repairs
  and reports shift hold in a session of its own after global route and on
  the final database, with each gate's SE pin held at 0 ahead of the
  constraints (`runs/14_shift_hold.rst`, `tests/icg_shift`). On run 14's
  database it times all 13,605 scan inputs and gives +3.6 ps at FF, as
  sign-off does. In run 15 it found +10.9 ps after global route and
  repaired to 13.0 ps with 20 cells.
- Two mutants survive that no port can show (18 and 105 in the sign-off's
  numbering). Mutant 18 drops the reset term of a lane's control clock-gate
  enable (`~stall | reset`). The lane's control registers then miss the
  first edge of a control reset only when its stall copy is high, and are
  cleared at the next edge, because the stall copy is itself reset. A
  control reset lasts at least 16 clk cycles, and the datapath registers
  loaded in that one cycle are overwritten before any output uses them.
  Mutant 105 lets the bridge's write-data age wrap from 3 to 0 while a
  launch waits, which takes HWDATA again and adds four wait states. A
  launch waits at age 3 only while the previous acknowledge is still high,
  which does not happen at the specified clocks, and a master holds HWDATA
  through wait states anyway. A bench assertion on the internal signals
  cannot stand: the design check refuses a bench that reaches inside the
  design (`bench/inside`), and the mutants check simulates a flattened
  netlist without the lane and bridge hierarchy.
- CI time depends on the machine. `bash .ci/run` with an empty HOME, from a
  clean clone of 757d4a9 on this 15-core machine with nothing else
  running, passed in 838 s, within the aim of 20 minutes; global placement
  took 540 s of it (19:53:40 to 20:02:40 UTC), after synthesis,
  floorplan, power grid and scan (about 170 s). From a clean clone of
  71af501 it passed in 860 s under `nice`, beside a detailed route of 12
  threads. With release 1.2's job (the patched copy's lock, design and
  bench on a fourth thread), from a clean clone of d24f5e8 with an empty
  HOME, it passed in 866 s under `nice` beside run 19's detailed route,
  from a clean clone of c8692fd in 931 s under `nice` beside a
  sign-off run, and from a clean clone of 366f5ac in 975 s under `nice`
  beside run 20's release runs. The previous landing's CI, on CI's own machine, took 1,779 s, and `make ci` at 096dca6 took 2,024 s on the
  earlier machine (`runs/10_ci_time.rst`). Global placement of about 80,000
  cells, mostly on one thread, sets the floor on every machine; only a
  shorter placement, one the flow does not build, would bring CI under 20
  minutes where that placement runs slower.
- Static IR drop depends on how the bumps land: within 3% with each bump
  fed along its 16 um pad, over it when fed at one point a bump (run 4:
  VDD 3.78%, VSS 5.81%). The integration notes give both figures.


## Use

The tools needed are the `signoff` command, OpenROAD with
OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with its slang front end,
Verilator 5, Icarus Verilog, KLayout and Python 3.11 with pytest.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: `make ci` |
| `make ci` | model and own-check tests beside `signoff run --only lock,design,bench,coverage,mutants` and the flow through global placement and scan stitching, then the floorplan check on that placement and `signoff run --early` on it |
| `make flow` | synthesis through detailed placement, with pictures and the floorplan check |
| `make signoff` | every stage to GDS and the views, then the own checks and `signoff run signoff/ddb_channel.toml` side by side. The ECO stage swaps LVT and SLVT flavours only (`ECO_MODE=repair` adds buffers and resizes, then reroutes the changed nets and those blocking a changed cell's pins with every other wire held, `ECO_MODE="repair swap"` runs both in turn, `ECO_SKIP=1` passes the routed database through) |
| `make own-checks` | floorplan check on the placement, then on the final database the accumulator-loop report, the hold-cell report, scan shift, four-state reset run, SLVT share, view check and pin check |
| `make accumulator-slack` | setup slack of every lane's accumulator loops at SS, with the table `build/flow/reports/accumulator_loops.rst` for the run record |
| `make check-views` | LEF outline and pin edges, and the late and early Liberty views of each corner timed as a black box against the port budgets and the flat block |
| `make hold-cells` | hold delay cells of the build by the path they mend and the stage that added them, `build/flow/reports/hold_cells.rpt` |
| `make check-pins` | outline, every pin's layer, edge and position, and every port budget of the views' LEF and SDC against the release 1.0 table, printing each difference |
| `python3 model/gen_cases.py` | regenerates the bench cases |
| `make eco-source`, `make eco-synth` | release 1.2's patched copy in `build/eco/src` and its synthesis |
| `make signoff-saturated` | release 1.2: the ECO on release 1.1's final database, its views in `build/eco/views`, its own checks (`make eco-own-checks`) and `signoff run signoff/ddb_channel_saturated.toml`; `make signoff` runs it after release 1.1's |

Build products go to `build/`, which is not committed.
