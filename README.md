# price_index

`price_index` is the price-level index engine of a trading ASIC: one of four
best-price engines, one for each 25GbE market-data feed. It keeps the price
levels of 128 books (64 instruments, bid and ask) in a three-level bitmap trie
held in 24 SRAM macros, and answers every update with the top of the updated book
exactly 20 cycles later, at one update every four cycles. It is implemented flat
in ASAP7 on a reduced stack of seven metals (M1 to M7) at 805.66 MHz.

![final layout with the SRAM macros and the spare cell clusters](runs/layout.png)

## Targets and results

All figures come from run R14: `make signoff` from a clean checkout of commit
01ae85b (release 1.1), with the locked limits beside it, which rebuilt every
stage from the RTL to GDS and the hand-off views and ran the project's own
scripts and the whole sign-off. The mutant counts come from run R03 on the
same RTL, and the figures that name runs R13 and R15 from those runs on the
same layout (run R16 rebuilt it at commit 7c45b69 to the same GDS). Figures that rest on the SRAMs' typical-only timing view or on their
estimated power are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock | 805.66 MHz (1241.2 ps) | met in func at SS, TT, FF | sign-off slack |
| Setup at SS, 0.63 V, 100 C, 5% OCV | slack >= 0 | +80.5 ps (func), +4.63 ns (shift) | sign-off slack |
| Hold at SS and FF | slack >= 0 | +43.4 ps at SS, +12.6 ps at FF | sign-off slack |
| Uncertainty, setup and hold | 37 ps, 8 ps | as constrained | sign-off sdc |
| Timing exceptions | each with a reason | 4, the case analyses of the test pins (specification, section 5) | sign-off exceptions |
| Clock insertion delay | at most 350 ps | 288.3 ps func, 287.3 ps shift (SS) | own clock script |
| Clock skew | at most 80 ps | 34.9 ps (SS) | own clock script |
| SLVT cells | at most 25% | 0% | own utilization script |
| Update-to-output latency | fixed, at most 24 cycles | 20 cycles in every run | bench |
| Throughput | one update per 4 cycles | 4.0 cycles per update | bench, workload run |
| Static IR drop | at most 3% a rail | VDD 2.61%, VSS 2.33% (estimate) | sign-off ir |
| Feed points | M7, 40 um pitch a rail | 35 a rail, all on a 40 um lattice | flow, sign-off ir |
| Layers above M7 in the GDS | none | 0 shapes on V7, M8, V8, M9 | own layer check |
| Outline | 48,653 to 48,654 um2, 3:2 | die 270.162 x 180.090 um (48,653 um2), core 265.842 x 175.770 um | sign-off goals, placement |
| Starting utilization | 52% | 51.9% at the floorplan, 53.2% final | flow, own script |
| DRC, LVS, router | clean | 0 judged markers, LVS pass, 0 violations; every window read over 186 runs (run R13) | sign-off drc, lvs, routing |
| Cells | at most 1.5 x 36,000 | 17,618 synthesized (17,609 without buffers and ties), 23,349 placed | sign-off size |
| Spare cells | reach of 30 um | 50 clusters, 800 cells; farthest logic cell 29.3 um | own spare check |
| Base layers | equal to the release's digest | equal, 717,916 instances | own digest check |
| Coverage | 90% of lines and branches | 100% and 100% | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 (default draw) | sign-off mutants |
| Timing models against the block | within 5 ps or 1% | func 2.0 ps (SS), 0.5 ps (FF); shift 2.1 ps (SS), 0.5 ps (FF); clock tree arcs within 1.8 ps (run R15) | own model check |

## State

The design is signed off under the limits as they now stand: run R14 gave
SIGNOFF PASS with the lock check applied, every script of the project passed,
and the release bars passed with nothing open on commit 01ae85b (release 1.1).
The RTL, testbench and test cases are those of release 1.0 and are held by the
lock; any later change to them is a patch in eco/ applied to a copy.

Closed: the specification and review tables, both Murphi models, the reference
model, the RTL at full size with NUM_INSTRUMENTS = 64, the testbench with ten
runs, constraints of both modes with their exceptions named, the flow from
synthesis to GDS with scan, spare cells, clock tree, routing, ECO and hand-off
views, the fixed outline, the feed lattice, timing models of both modes with
their clock tree arcs held to the block (run R15), the base-layer digest, the
whole sign-off, and every DRC window of the release 1.1 layout read by seeded
sign-off runs (run R13).

Open, and weak points:

- The sign-off DRC reads 107 of the die's 532 windows a run, drawn with a
  strong bias toward the logic channels. Run R13 ran the default draw and 185
  seeds on the release 1.1 layout: together they read all 532 windows, each run
  with no judged marker. The command's output names no window, so R13 places
  each window from the run's marker and clip files. ASAP7 has no antenna rules
  and no device-level LVS deck.
- Two mutants of the default draw are counted as survivors by the sign-off
  check (28 of 30 caught). Neither can be seen at the ports: each changes a
  register only in cycles where nothing reads it. Both, and the four such
  survivors of the draws of seeds 3 and 4, have a formal proof from reset that
  no output or macro pin changes (`make formal-mutants`, run R03, about 14
  minutes). The proofs hold the scan pins low.
- Margins are thin: 12.6 ps of hold at FF, 0.39 points of static drop on VDD,
  and 0.7 um of spare reach at the north end of channel leaf2:leaf3. SRAM
  paths, power and drop are estimates.
- The spares' use by an ECO (hold of an ECO path into a macro, the
  recirculation mux under equivalence) is judged by the first ECO's own
  sign-off, which does not exist yet.
- The LEF abstract obstructs the whole die on every layer from M1 to M7, so the
  chip routes nothing over the block.

RTL freeze: the RTL is frozen at commit 623a0cf. The outline is fixed: the die
and core margin are settings of the floorplan stage.

## Release

Release 1.1 is commit 01ae85b. It is a base-layer respin of release 1.0 that
adds 50 clusters of spare cells, so that later changes can be made as
metal-only ECOs, and changes no function, port or arc. It adds timing models of
mode shift and the base-layer digest `handoff/price_index_base.digest`, and is
handed to chip integration with the views in `handoff/` and those that `make
handoff` builds (GDS, netlist, SPEF).

| Release | Run | Commit | Command | Verdict |
|---|---|---|---|---|
| 1.0 | R09 | f333f5d | `make signoff`, then `--record` | SIGNOFF PASS, own checks PASS |
| 1.0 | R10 | 3f059b6 | `make signoff` | SIGNOFF PASS, own checks PASS |
| 1.0 | R10 | 3f059b6 | `signoff run signoff/price_index.toml --release` | SIGNOFF PASS, nothing open |
| 1.1 | R11 | b477c57 | `make signoff`, then `--record` | SIGNOFF PASS with record renewed, own checks PASS |
| 1.1 | R14 | 01ae85b | `make signoff` | SIGNOFF PASS, own checks PASS |
| 1.1 | R14 | 01ae85b | `signoff run signoff/price_index.toml --release` | SIGNOFF PASS, nothing open |
| after 1.1 | R16 | 7c45b69 | `make signoff` | SIGNOFF PASS, own checks PASS, GDS equal to R14's |

Release 1.0 (commit 3f059b6) had no spare cells. Its figures were +54.2 ps of
setup at SS, +14.6 ps of hold at FF, 298.2 ps of insertion delay and 38.0 ps
of skew at SS, 22,164 placed cells and timing models of mode func only (runs
R09 and R10). Release 1.1's figures are those of the table above. The weak
points listed under State stand for release 1.1. Later commits change only
records, documents and the project's own scripts; run R16 rebuilt the release
from a clean checkout of commit 7c45b69 with them, to the same GDS, and signed
it off.

## Test

The command that CI runs, and the one to run before a landing:

    make ci

It checks that the committed test cases equal the reference model's, runs the
sign-off command's lock, design, bench and mutant checks, takes the flow through
global placement, holds the placed design to its floorplan targets, proves the
placed netlist equal to the RTL, and runs the early sign-off on the placed DEF.
`make signoff` rebuilds every stage from a clean checkout to GDS and the
hand-off views, and runs the project's own scripts and the full sign-off.
`make model` runs the Murphi models and `make formal-mutants` the mutant proofs
(both outside CI).

## Tools

The project needs the sign-off command `signoff` (only its SIGNOFF PASS counts
as signed off), the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`,
OpenROAD with its timer sta, Yosys, Verilator, KLayout and Python 3.11, and for
the mutant proofs SBY with Z3. Synthesis, place and route,
simulation and equivalence run on the tools named in `tools/README.rst`, which
also gives their versions; nothing outside `tools/` names them.

## Layout of the repository

| Path | Contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench and SRAM simulation models |
| `model/` | Python reference model and Murphi models |
| `tests/` | case generator, generated cases, mutant proofs |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | flow stages, settings by stage, stack reduction, hand-off views |
| `handoff/` | committed hand-off views: LEF, Liberty of each mode at SS and FF, SDC of each mode, pin order, base-layer digest |
| `scripts/` | the project's own sign-off scripts |
| `signoff/` | sign-off configuration, locked limits, feed points |
| `runs/` | table of runs, run records, pictures and report excerpts |
| `tools/` | tool-specific commands and scripts |
