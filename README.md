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

Releases 1.1 and 1.2 are signed off inside the outline frozen with the RTL,
215.055 x 143.370 um, from one uninterrupted `make signoff` (run 24, record
`runs/24_closing_signoff.rst`). That make (NUM_CORES 8, ROUTE_CORES 12) of
4870f76 ran in a fresh clone beside the project with an empty build folder.
It built release 1.1 to GDS and its views and gave SIGNOFF PASS at
`ddb_channel` (29 passed, the lock check among them) after 3 h 28 min, then
made release 1.2 by the ECO on that database and gave SIGNOFF PASS at
`ddb_channel_saturated` (30 passed) after 5 h 14 min in all, with every own
check of both releases passing. `signoff run --record` then wrote both
releases' rows of `runs/signoff.csv` from run 24's build (SIGNOFF PASS, 28
passed for release 1.1 and 29 for release 1.2). `signoff run --release` of
release 1.1 gave SIGNOFF PASS (29 passed) from a clean clone of 7a147d1,
which holds release 1.1's new rows, and `signoff run --release` of both
releases from a clean clone of 0204440, which holds both releases' rows,
gave SIGNOFF PASS (29 passed for release 1.1, 30 for release 1.2).

Release 1.1 meets every limit of `signoff/ddb_channel.limits.toml` and
misses three aims: 3,561 hold delay cells against fewer than 3,000, 61.2%
routed utilization against 60%, and 45.8 ps of clk skew at SS against the
30 ps aim (limit 50 ps).

The figures below come from run 24 at commit 4870f76. Later commits change
only documents, run records, `runs/signoff.csv` and the text of one row of
`signoff/pending`.

![Final layout of release 1.1, run 24](runs/img/24_final_layout.png)

## Release 1.2

Release 1.2 adds the saturation flag in record bit 22 and revision 1 in the
ID register as a functional ECO on release 1.1's routed database. The table
sets it against release 1.1 of the same run. Timing and clock figures are
those of the sign-off runs, the others of the own checks.

| Figure | Release 1.1, run 24 | Release 1.2, run 24 | Source |
|---|---|---|---|
| Record bit 22, ID | 0, 0x0DDB0004 | saturation flag, 0x0DDB0104 | signoff bench check, 12 of 12 runs each |
| Setup at SS, TT, FF | +18.3, +137.1, +201.5 ps | +13.2, +135.6, +201.0 ps | signoff slack check |
| Hold at SS, TT, FF, both modes | +17.0, +11.5, +1.1 ps | +15.9, +12.1, +1.0 ps | signoff slack check |
| Accumulator loops, worst per lane 0 to 3 | +144.2, +171.6, +219.2, +66.1 ps | +144.8, +171.6, +214.9, +67.0 ps | `make accumulator-slack`, `make eco-accumulator-slack` |
| clk skew and mean insertion at SS | 45.8, 329.5 ps | 45.7, 329.5 ps | signoff clocks check |
| Clock slew | 50.0 ps | 56.7 ps (limit 60) | signoff clocks check |
| New registers' clock arrival against their reference registers | n/a | 24 of 24 within 10 ps, worst 0.5 ps | `make eco-arrivals` |
| Cells added, removed, resized, moved; nets rerouted | n/a | 153, 1, 0, 0; 725 (goals 250, 0, 0; 1,500) | signoff frozen and goals checks |
| Utilization after routing | 61.2% | 61.3% (12,231 um2 cells) | signoff placement check |
| Hold delay cells | 3,561 | 3,593 | `make hold-cells`, `make eco-hold-cells` |
| SLVT share | 12.8% of 79,612 cells | 12.7% of 79,764 cells | `make slvt-share`, `make eco-slvt-share` |
| Power, workload | 105.0 mW | 105.1 mW | signoff power check |
| Static IR drop, VDD and VSS | 1.79%, 2.49% (17.4 mV) | 1.79%, 2.48% (17.4 mV) | signoff ir check |
| Scan chains 0 to 7 | 1700, 1703, 1695, 1705, 1703, 1697, 1703, 1699 | 1700, 1703, 1696, 1707, 1705, 1701, 1708, 1709 | `make scan-shift`, `make eco-scan-shift`, 8 of 8 shifted |
| Pins, outline, port budgets | the pin table | the pin table | `make check-pins`, `make eco-check-pins` |

![Release 1.2 with the ECO's cells marked, run 24](runs/img/24_eco_cells.png)

## Targets and results

The targets are those of the specification and `signoff/ddb_channel.limits.toml`,
and the results are release 1.1's in run 24.

| Target | Specification | Release 1.1, run 24 | Source |
|---|---|---|---|
| Outline | 3:2, long edges north and south, fixed at RTL freeze: 215.055 x 143.370 um (30,832.4 um2) | 215.055 x 143.370 um, core 210.708 x 139.050 um | signoff goals check, `make check-pins` |
| Throughput | 1000 pixels per kcycle | 1000 | signoff bench check, `test=workload` |
| Results bit-exact against the model | every record | 12 of 12 bench runs pass | signoff bench check |
| Compute clock at SS with OCV | 889 ps, setup slack >= 0 | +18.3 ps, routed and extracted | signoff slack check |
| Setup at TT and FF | >= 0 | +137.1 ps, +201.5 ps | signoff slack check |
| Hold at every corner, both modes | >= 0 | +1.1 ps worst (FF; +11.5 at TT, +17.0 at SS) | signoff slack check |
| Fabric clock | 2.5 ns | no failing path | signoff slack check |
| clk insertion and skew at SS | at most 350 ps and 50 ps (aim 300 and 30) | 329.5 ps mean, 45.8 ps skew | signoff clocks check and `6_final.arrivals.rpt` |
| Port registers from the mean arrival | within 30 ps | 15.5 ps | signoff clocks check |
| Clock slew | at most 60 ps | 50.0 ps | signoff clocks check |
| Slew and load at every corner | 320 ps, library load | 0 misses | signoff electrical check |
| Accumulator-loop slack per lane | reported | worst +66.1 ps (lane 3 sum2), `runs/24_accumulator_loops.rst` | `make accumulator-slack` |
| SLVT share | at most 25% | 12.8% of 79,612 cells | `make slvt-share` |
| Utilization after routing | at most 60% (aim) | 61.2% (12,210 um2 cells and 5,618 um2 SRAMs), aim missed | signoff placement check |
| Cells | 53,000 planned, 106,000 ceiling | 73,490 at synthesis, 79,612 placed (fillers excluded) | signoff size and placement checks |
| Hold delay cells | fewer than 3,000 (aim) | 3,561 (all at global route), aim missed | `make hold-cells` |
| Static IR drop | at most 3% per rail | VDD 1.79%, VSS 2.49% (17.4 mV), each bump fed along its 16 um pad | signoff ir check |
| Power, workload | reported | 105.0 mW | signoff power check |
| Signal layers | M1 to M7 | M2 to M7 routed, M1 pin access only, 0 DRC violations | signoff routing and drc checks |
| Coverage | 90% lines and branches | 100% lines, 99.0% branches | signoff coverage check |
| Mutants | 85% of all, 70% of control | 96.7% and 95.0% (survivors 18 and 105) | signoff mutants check |
| Scan | eight chains, shift through each | 8 of 8 chains shifted (1,695 to 1,705 flip-flops) | `make scan-shift` |
| Reset | no unknown control output after reset | 0 unknown control samples | `make reset-xcheck` |
| Views against the flat block | own check: within 8 ps of the flat block | pass | `make check-views` |
| Pins and port budgets | the pin table | 1,139 pin shapes and 2,236 budgets as in `constraints/ddb_channel.pins.txt` | `make check-pins` |

## Closed

- Release 1.1 inside the frozen outline from a clean `make signoff` (run
  24, as in runs 22 and 23 before it). The floorplan takes the outline of specification section 5.9
  as a fixed input, and no later stage sizes or moves the die. The pins
  follow the regions and layers of specification section 5.6, and the pin
  table `constraints/ddb_channel.pins.txt` is written by `make pin-table`
  from the power grid stage's database.
- Release 1.2's change, the saturation flag in record bit 22 and the ID
  revision: the patches in `eco/patches` (RTL, model, case generator,
  bench) apply to a copy synthesized with the frozen settings (`make
  eco-source`, `make eco-synth`), and on the patched copy the bench,
  coverage and mutants pass, with ID read as 0x0DDB0104. The ECO's scripts
  (`eco/saturated_*.tcl`) find the clamp selects by their function, the
  lane select, the tie cell and the ID decode by query, put each new scan
  flip-flop on its reference register's leaf clock net beside it and
  stitch it before that register through a buffer of its own, repair the
  new paths in both modes with release 1.1 held and timed on its
  extraction, and reroute only the changed nets with every other wire held.
  The routed and extracted result then passes through the flow's repair ECO
  (`ECO_MODE=repair`), which mends any hold miss that the reroute leaves.
  Release 1.2 is signed off on run 24's release 1.1 database.
- Specification, interface, design review table and integration notes in
  `doc/`, with the views and how to build them, the clock insertion delays
  and skew, port budgets, reset lengths, scan chains, power, IR drop and the
  figures that rest on the typical-only SRAM view.
- Bit-exact Python model (`model/`) and the generated bench cases
  (`tests/cases/`, generated by `model/gen_cases.py`).
- Full RTL at LANES = 4 (`rtl/`), frozen at 3b33bbc with the changes listed
  in specification section 5.10, and the self-checking top-level bench
  (`tb/`), with coverage and mutants over their bars.
- Constraints for the func and shift modes (`constraints/`).
- Flow from synthesis to GDS (`flow/`, `Makefile`): scan in eight chains
  with lockup latches, re-stitched along the clock tree, regional clock
  gates, the clk pin on the north edge, a clock balance that pads early
  branches (a register on an upper tree buffer is padded at its own clock
  pin, and lockup latches are balanced at their active edge), repair at
  both corners, global route without overflow, detailed route with 0
  violations, the ECO stage, fill, GDS and hand-off views.
- Own checks (`make own-checks`): floorplan check, accumulator-loop report,
  hold-cell report, scan shift through all eight chains, four-state reset
  run, SLVT share, view check and pin check. Each is seen to fail in CI on a
  small bad input in `tests/` (a broken chain, an unreset control register,
  an SLVT share over 25%, a missing and an open accumulator loop, a LEF of
  the wrong size or with a moved pin, an early view holding late arcs, a
  moved pin and a changed budget against the pin table).
- The repair ECO (`ECO_MODE=repair`) completes at full size on a fixture
  made from run 17's routed database (record
  `runs/17_eco_repair_fixture.rst`, commit cfd802e). The scripts that
  made that fixture and its probe (`scripts/eco_hold_fixture.tcl`,
  `scripts/eco_held_rules_probe.tcl`) are kept outside the build and CI.
- Hand-off views (`make views`): GDS (the SRAM cells empty), LEF abstract,
  a late and an early Liberty view at SS and at FF, netlist, SPEF per
  corner and the SDC of both modes. None is committed.

## Open

- Release 1.1 misses three aims, each after three attempts on the earlier
  outline (runs 15 to 17) and again in runs 22 to 24:
  - Hold delay cells: 3,561 against fewer than 3,000. The register class
    between clock gates (1,786 cells) follows the 13 ps repair margin at
    global route, which covers the loss from global route to extraction. A
    smaller margin needs a repair after routing that times shift mode too
    (run 18 record, `runs/18_margin_trial.rst`); the repair ECO does not
    yet use the shift-mode step of `eco/saturated_repair.tcl`.
  - Routed utilization: 61.2% against 60%. It follows the delay cells.
  - clk skew at SS: 45.8 ps against the 30 ps aim, within the 50 ps limit.
- Hold at FF is +1.1 ps in release 1.1 of run 24 (as in run 22; +0.4 ps in
  run 23), the smallest margin of the design; the worst end is
  `g_lane[0].u_lane/horizontal_reference[40]` to `vertical_reference[40]`
  in both modes.
  Release 1.2 keeps that end at +1.0 ps.
- Detailed routing did not always repeat at the same thread counts. Runs
  22, 23 and 24 agree to the last digit through global route. Runs 22 and
  24 also routed alike, to the last digit, but run 23's route took another
  course from its first iteration (hold at FF +0.4 against +1.1 ps, wire
  553,683 against 553,616 um). The cause was not found.
- Release 1.2's clock slew is 56.7 ps against the 60 ps limit (release
  1.1: 50.0 ps; 58.4 ps in run 23). The ECO reroutes every leaf clock net
  that gained a new register, with the other wires held, and the worst pin
  is `u_solve/pixel_control[7]` on the leaf net that took
  `pixel_control[21]`. The ECO's route sets no slew margin.
- The picture of release 1.2 marks the 110 cells of the ECO's first route
  (`eco/image.tcl` reads the route stage's list), not the 43 that the
  repair after the route added.
- Release 1.2: sign-off's mutant draw does not fall in the new logic (the
  draw was the same in runs 19, 20, 23 and 24); 21 hand-built mutants were all
  killed by the patched bench in a scratch build of run 19 that is not
  kept.
- `hclk` skew: the `hclk` lockup latch, clocked one buffer above its leaf,
  comes about 30 ps before the other `hclk` sinks at SS (33.6 ps of skew in
  run 24). No limit covers `hclk` skew, and the integration notes report
  it.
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
- In shift mode the ASAP7 clock gate with its test enable high passes no
  rising edge in OpenSTA (3.1.0). The flow therefore repairs and reports
  shift hold in a session of its own after global route and on the final
  database, with each gate's SE pin held at 0 ahead of the constraints
  (`runs/14_shift_hold.rst`, `tests/icg_shift`).
- CI time depends on the machine. `bash .ci/run` with an empty HOME passed
  from a clean clone of 891c54b in 1,080 s under `nice` beside a `make
  signoff` of eight threads, and of 86bf3d0 in 1,704 s under `nice` beside
  the ECO's route and a record run, against the aim of 20 minutes. Global
  placement of about 80,000 cells, mostly on one thread, sets the floor on
  every machine.
- Region density after timing repair at placement: the corridor reaches
  55.1% and the pass-through column 58.1% against the 55% limit, which the
  floorplan check judges at global placement (50.6% and 54.5%, passed;
  runs 23 and 24, whose placements are equal). The row
  `region_density_placed` of `signoff/pending` lists it.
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
| `make check-pins` | outline, every pin's layer, edge and position, and every port budget of the views' LEF and SDC against the pin table `constraints/ddb_channel.pins.txt`, printing each difference |
| `make pin-table PIN_SOURCE=...` | writes the pin table from the power grid stage's database and the constraints |
| `python3 model/gen_cases.py` | regenerates the bench cases |
| `make eco-source`, `make eco-synth` | release 1.2's patched copy in `build/eco/src` and its synthesis |
| `make signoff-saturated` | release 1.2: the ECO on release 1.1's final database, its views in `build/eco/views`, its own checks (`make eco-own-checks`) and `signoff run signoff/ddb_channel_saturated.toml`; `make signoff` runs it after release 1.1's |

Build products go to `build/`, which is not committed.
