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

Release 1.1 is signed off inside the outline frozen with the RTL, 215.055 x
143.370 um. Run 22 (record `runs/22_closing_signoff.rst`) is one `make
signoff` (NUM_CORES 8, ROUTE_CORES 12) of 891c54b in a fresh clone with an
empty build folder. It built release 1.1 to GDS and its views in 3 h 17
min and gave SIGNOFF PASS at `ddb_channel` (29 passed, both modes, every
corner) with every own check passing. `signoff run --record` then ran alone
on that build (SIGNOFF PASS, 28 passed) and wrote release 1.1's rows of
`runs/signoff.csv`, and `signoff run --release` on the same build, from a
clean clone of 91c04f5, gave SIGNOFF PASS (29 passed).

Release 1.2 is not signed off on this database. The same `make signoff`
went on to the ECO of release 1.2 (the saturation flag in record bit 22 and
revision 1 in the ID register), which stopped in its functional repair
(RSZ-3006 on the ID decode net). With the fix of 23ec3fb the repair passed
that net and stopped on the next (RSZ-3009 on a scan hop into a new
register), in the same build folder. Both are listed under Open and in
`signoff/pending`. The release 1.2 signed off in run 20 was laid out at
215.460 x 143.640 um and is not delivered.

Release 1.1 meets every limit of `signoff/ddb_channel.limits.toml` and
misses three aims: 3,561 hold delay cells against fewer than 3,000, 61.2%
routed utilization against 60%, and 45.8 ps of clk skew at SS against the
30 ps aim (limit 50 ps).

The figures below come from run 22 at commit 891c54b. Later commits change
the release 1.2 ECO script (23ec3fb) and otherwise only documents, run
records, `signoff/pending` and `runs/signoff.csv`.

![Final layout, run 22](runs/img/22_final_layout.png)

## Targets and results

The targets are those of the specification and `signoff/ddb_channel.limits.toml`,
and the results are release 1.1's in run 22.

| Target | Specification | Release 1.1, run 22 | Source |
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
| Accumulator-loop slack per lane | reported | worst +66.1 ps (lane 3 sum2), `runs/22_accumulator_loops.rst` | `make accumulator-slack` |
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

- Release 1.1 inside the frozen outline from one clean `make signoff`
  (run 22). The floorplan takes the outline of specification section 5.9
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
  stitch it before that register, repair the new paths in both modes with
  release 1.1 held, and reroute only the changed nets with every other wire
  held. They signed off on run 20's database at the earlier outline (record
  `runs/20_closing_signoff.rst`), not yet on run 22's.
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

- Release 1.2 on run 22's database. The ECO's functional repair stops in
  the resizer. First `RSZ-3006 Failed to insert buffer before loads for net
  access_read_data[24]`: the revision gate stood 97 um from the ID decode,
  over the repair's 80 um wire limit, and the decode's other loads are held.
  Commit 23ec3fb puts a buffer beside the decode driver, after which the
  wire repair passes and hold repair stops with `RSZ-3009 insert_buffer
  failed on drvr_pin u_solve/carry_stage[14].control[13]$_DFF_P_/QN`, a
  net that drives both a held inverter and the scan input of a new
  register. Not yet mended; the next step is a net of its own for each new
  register's inputs. The ECO's estimate before repair reads 133 hold misses
  at FF down to -13.9 ps, most on held paths that the extracted release 1.1
  meets (+1.1 ps).
- Release 1.1 misses three aims, each after three attempts on the earlier
  outline (runs 15 to 17) and again in run 22:
  - Hold delay cells: 3,561 against fewer than 3,000. The register class
    between clock gates (1,786 cells) follows the 13 ps repair margin at
    global route, which covers the loss from global route to extraction. A
    smaller margin needs a repair after routing that times shift mode too
    (run 18 record, `runs/18_margin_trial.rst`); the repair ECO does not
    yet use the shift-mode step of `eco/saturated_repair.tcl`.
  - Routed utilization: 61.2% against 60%. It follows the delay cells.
  - clk skew at SS: 45.8 ps against the 30 ps aim, within the 50 ps limit.
- Hold at FF is +1.1 ps in run 22, the smallest margin of the design; the
  worst end is `g_lane[0].u_lane/horizontal_reference[40]` to
  `vertical_reference[40]` in both modes.
- Release 1.2: sign-off's mutant draw does not fall in the new logic (the
  draw was the same in runs 19 and 20); 21 hand-built mutants were all
  killed by the patched bench in a scratch build of run 19 that is not
  kept.
- `hclk` skew: the `hclk` lockup latch, clocked one buffer above its leaf,
  comes about 30 ps before the other `hclk` sinks at SS (33.6 ps of skew in
  run 22). No limit covers `hclk` skew, and the integration notes report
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
  from a clean clone of 42d15e5 in 1,138 s and of 891c54b in 1,080 s, each
  under `nice` beside a `make signoff` of eight threads, and of 91c04f5 in
  1,237 s beside a sign-off run, against the aim of 20 minutes. Global placement of about 80,000 cells, mostly on one thread,
  sets the floor on every machine.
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
