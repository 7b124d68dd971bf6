# price_index

`price_index` is the price-level index engine of a trading ASIC: one of four
best-price engines, one for each 25GbE market-data feed. It keeps the price
levels of 128 books (64 instruments, bid and ask) in a three-level bitmap trie
held in 24 SRAM macros, and answers every update with the top of the updated book
exactly 20 cycles later, at one update every four cycles. It is implemented flat
in ASAP7 on a reduced stack of seven metals (M1 to M7) at 805.66 MHz.

![placed layout](runs/layout.png)

## Targets and results

All figures come from run R05 (`runs/r05_signoff.rst`): the whole sign-off run
on the layout built from commit 623a0cf (RTL) and 3e0060c (flow), with the
project's own scripts on the same layout. Figures that rest on the SRAMs'
typical-only timing view or on their estimated power are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock | 805.66 MHz (1241.2 ps) | met in func at SS, TT, FF | sign-off slack |
| Setup at SS, 0.63 V, 100 C, 5% OCV | slack >= 0 | +51.5 ps (func), +4.61 ns (shift) | sign-off slack |
| Hold at SS and FF | slack >= 0 | +38.8 ps at SS, +15.1 ps at FF | sign-off slack |
| Uncertainty, setup and hold | 37 ps, 8 ps | as constrained | sign-off sdc |
| Clock insertion delay | at most 350 ps | 298.3 ps func, 300.5 ps shift (SS) | own clock script |
| Clock skew | at most 80 ps | 35.9 ps (SS) | own clock script |
| SLVT cells | at most 25% | 0% (LVT 1,062, RVT 21,074 of 22,136) | own utilization script |
| Update-to-output latency | fixed, at most 24 cycles | 20 cycles in every run | bench |
| Throughput | one update per 4 cycles | 4.0 cycles per update | bench, workload run |
| Static IR drop | at most 3% a rail | VDD 2.56%, VSS 2.40% (estimate) | sign-off ir |
| Layers above M7 in the GDS | none | 0 shapes on V7, M8, V8, M9 | own layer check |
| Outline | 3:2, wider than tall | die 270.162 x 180.090 um, core 265.842 x 175.770 um | sign-off placement |
| Starting utilization | 52% | 51.9% at the floorplan, 52.9% final | flow, own script |
| DRC, LVS, router | clean | 0 judged markers, LVS pass, 0 violations | sign-off drc, lvs, routing |
| Cells | planned about 47,000 (estimate) | 17,618 synthesized, 22,136 placed with taps | sign-off size |
| Coverage | 90% of lines and branches | 100% and 100% | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 20 of 20 (latest draw) | sign-off mutants |

## State

The design is signed off: `make signoff` from a clean checkout of commit
dc9360d (run R06) gave SIGNOFF PASS, every script of the project passed, and the
figures equal those of run R05. The RTL is frozen at commit 623a0cf (see below).
Later commits changed only tests, documents and records.

Closed: the specification and review table, both Murphi models, the reference
model, the RTL at full size with NUM_INSTRUMENTS = 64, the testbench with nine
runs, constraints of both modes, the flow from synthesis to GDS with scan,
clock tree, routing, ECO and hand-off views, and the whole sign-off.

Open, and weak points:

- The plan's size estimate of 47,000 cells does not hold: the design is 17,618
  cells at the top of the NUM_INSTRUMENTS range. The specification gives the
  corrected figure and its reason; nothing was padded.
- Three mutants of the default draw survive (27 of 30 and 20 of 20 caught),
  each unobservable at the ports in functional mode: a scan-mode pin of the clock
  mux, a register loaded two cycles before its only use, and a flag loaded one
  cycle early from unchanged inputs. The draw of `--seed 3` catches 25 of 30, one
  short of the bar, for the same kinds of reasons.
- Margins are thin: 51.5 ps of setup at SS, 15.1 ps of hold at FF and 0.44
  points of static drop. SRAM paths and the drop are estimates.
- The sign-off DRC reads 107 of the die's 532 windows. ASAP7 has no antenna
  rules and no device-level LVS deck.
- The LEF abstract blocks the whole die on every layer it uses.

RTL freeze: the RTL is frozen at commit 623a0cf. From there on an RTL change
needs a reason from a report, a review or a failing test, written in its commit.
The outline above is fixed from the frozen netlist.

## Test

The command that CI runs, and the one to run before a landing:

    make ci

It checks that the committed test cases equal the reference model's, runs the
sign-off command's lock, design, bench and mutant checks, takes the flow through
global placement, holds the placed design to its floorplan targets, proves the
placed netlist equal to the RTL, and runs the early sign-off on the placed DEF.
`make signoff` rebuilds every stage from a clean checkout to GDS and runs the
full sign-off and the project's own scripts. `make model` runs the Murphi models
(outside CI).

## Tools

The project needs the sign-off command `signoff` (only its SIGNOFF PASS counts
as signed off), the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`,
OpenROAD, Yosys, Verilator, KLayout and Python 3.11. Synthesis, place and route,
simulation and equivalence run on the tools named in `tools/README.rst`, which
also gives their versions; nothing outside `tools/` names them.

## Layout of the repository

| Path | Contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench and SRAM simulation models |
| `model/` | Python reference model and Murphi models |
| `tests/` | case generator and generated cases |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | flow stages, settings by stage, stack reduction |
| `scripts/` | the project's own sign-off scripts |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `runs/` | table of runs, run records, pictures and report excerpts |
| `tools/` | tool-specific commands and scripts |
