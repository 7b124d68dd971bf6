# price_index

`price_index` is the price-level index engine of a trading ASIC: one of four
best-price engines, one for each 25GbE market-data feed. It keeps the price
levels of 128 books (64 instruments, bid and ask) in a three-level bitmap trie
held in 24 SRAM macros, and answers every update with the top of the updated
book 20 cycles later, at one update every four cycles. It is implemented flat
in ASAP7 on a reduced stack of seven metals (M1 to M7) at 805.66 MHz. Later
releases add a removal flag by a metal-only ECO (1.2), a 1 GHz grade (1.3), a
narrow derivative for a 230 um slot (1.4) and gated SRAM clocks at both clock
rates (1.5 and 1.6).

![routed layout of release 1.2, M4 wiring over the SRAM macros](runs/layout.png)

## Targets and results

The figures come from run R18, `make signoff` from a clean checkout of commit
cfad222, which rebuilt release 1.1, applied the removal-flag ECO of release 1.2
and signed off both. They are those of release 1.2, and release 1.1's are equal
but where the release notes say otherwise. Figures that rest on the SRAMs'
typical-only timing view or estimated power are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Power on the workload | none | 144.7 mW on 1.1 (run R14, estimate) | sign-off power |
| Clock | 1241.2 ps | met in func at SS, TT, FF | sign-off slack |
| Setup at SS, 0.63 V, 100 C, 5% OCV | slack >= 0 | +80.5 ps (func), +4.63 ns (shift) | sign-off slack |
| Hold at SS and FF | slack >= 0 | +43.4 ps at SS, +13.1 ps at FF | sign-off slack |
| Uncertainty, setup and hold | 37 ps, 8 ps | as constrained | sign-off sdc |
| Port budgets | `upd_*` 560 ps, `tob_*` 620 ps | as constrained | sign-off sdc |
| Timing exceptions | each with a reason | 4, the case analyses of the test pins | sign-off exceptions |
| Clock insertion delay | at most 350 ps | 288.3 ps func, 287.3 ps shift (SS) | own clock script |
| Clock skew | at most 80 ps | 34.9 ps (SS) | own clock script |
| Port registers' clock arrival | within 5% of the period of the mean | 8.5 ps (SS), 10.2 ps (FF) | sign-off clocks |
| SLVT cells | at most 25% | 0% | own utilization script |
| Update-to-output latency | fixed, at most 24 cycles | 20 cycles (24.8 ns) | bench |
| Throughput | one update per 4 cycles | 4.0 cycles per update | bench, workload run |
| Static IR drop | at most 3% a rail | VDD 2.61%, VSS 2.33% (estimate) | sign-off ir |
| Feed points | M7, 40 um pitch a rail | 35 a rail, all on a 40 um lattice | flow, sign-off ir |
| Layers above M7 in the GDS | none | 0 shapes on V7, M8, V8, M9 | own layer and mask checks |
| Outline | 48,653 to 48,654 um2, 3:2 | die 270.162 x 180.090 um, core 265.842 x 175.770 um | sign-off goals, frozen |
| Starting utilization | 52% | 51.9% at the floorplan, 53.2% final | flow, own script |
| DRC, LVS, router | clean | 0 judged markers, LVS pass, 0 violations; every window read on 1.1 (run R13), every window of the ECO's nets on 1.2 (run R17) | sign-off drc, lvs, routing |
| Cells | at most 1.5 x 36,000 | 17,611 synthesized, 23,349 placed | sign-off size |
| Spare cells | reach of 30 um | 50 clusters, 800 cells, 7 used; farthest logic cell 29.3 um | own spare check |
| Coverage | 90% of lines and branches | 100% and 100% | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | sign-off mutants |
| Timing models against the block | within 5 ps or 1% | func 2.0 ps (SS), 0.5 ps (FF); shift 2.1 ps, 0.5 ps | own model check |

## Later releases

The table below gives the power and timing of the later releases, each signed
off under its own configuration and locked limits. Power and drop are
estimates. A setup slack in mode shift that names a run comes from that run,
and the release notes give every figure.

| Release | Configuration | Clock | Power on the workload | Setup at SS (func, shift) | Hold at SS, FF | Static drop VDD | Run, commit |
|---|---|---|---|---|---|---|---|
| 1.3, 1 GHz grade | `price_index_1g` | 1000.0 ps | 179.0 mW | +54.4 ps, +4.651 ns (run R25, a8c57b3) | +33.1 ps, +10.3 ps | 2.88% (20.1 mV) | R23, c52f245 |
| 1.4, narrow derivative | `price_index_compact` | 1241.2 ps | 144.5 mW | +72.3 ps, +4.586 ns | +37.5 ps, +12.7 ps | 2.24% (15.7 mV) | R25, a8c57b3 |
| 1.5, gated SRAM clocks | `price_index_lp` | 1241.2 ps | 100.2 mW, 31% under 1.2's 144.7 mW | +82.1 ps, +4.597 ns (run R34, 44b957e) | +34.2 ps, +16.1 ps | 1.80% (12.6 mV) | R30, 3b715e0 |
| 1.6, 1 GHz grade with gated SRAM clocks | `price_index_1g_lp` | 1000.0 ps | 123.8 mW, 31% under 1.3's 179.0 mW | +39.5 ps, +4.645 ns | +32.9 ps, +12.7 ps | 2.24% (15.7 mV) | R33, 44b957e |

## State

Releases 1.1 to 1.6 are signed off. Each passed the whole sign-off, its
release bars with nothing open and every own check of the project from a clean
checkout: 1.1 and 1.2 in run R18 (cfad222), 1.3 in run R23 (c52f245), 1.4 in
run R25 (a8c57b3), 1.5 in run R30 (3b715e0) and 1.6 in run R33 (44b957e). Run
R33 rebuilt all six levels to the GDS of runs R14, R18, R19, R24, R29 and R32.
The RTL, testbench and test cases are those of release 1.0, held by the lock.

Open, and weak points:

- The sign-off DRC reads 107 of the die's 532 windows a run. Seeded runs read
  every window of release 1.1 (run R13) and of the ECO's nets on 1.2 (run
  R17), but only 512 of 532 windows of 1.3, 401 of 437 of 1.4, 427 of 532 of
  1.5 and 426 of 532 of 1.6 (runs R20 to R34, every run with no judged
  marker). The other windows are open.
- Margins are thin. Hold at FF is +13.1 ps on the 805.66 MHz block (run R18),
  +10.3 ps on the grade (run R23), and +12.7 ps on the derivative (run R24) and
  on release 1.6, whose setup at SS is +39.5 ps (run R32). The grade's drop on
  VDD is 20.1 mV, 0.1 mV over the aim of 20 mV and within the limit of 21 mV
  (run R23).
- Routing has little room at 1 GHz and in the narrow die. The grade accepts
  up to four gcell edges one track over the reserve (run R19), release 1.6
  ends with none only with padded cells and a few-cell setup repair (run R32),
  and the plan's placement of MP2's and MP3's pointer select in the derivative
  is not met (run R24).
- The gated clock bench of releases 1.5 and 1.6 does not count at a release,
  and the locked testbench alone catches 27 of 30 and 19 of 20 mutants there
  (run R29). Two mutants of the default draw survive on every level, and
  proofs show that no survivor changes an output or macro pin (runs R03, R34).
- Release 1.5's hold at the macro inputs (+21.7 ps at FF) was timed by the
  router only (run R29). The grade's models follow sign-off's timer, and the
  router's default asks 19.7 ps more hold at `upd_valid` at SS (run R22).
  Which timing is nearer to silicon was not studied.
- A full global route that finds no overflow writes no congestion markers, so
  one reading of the derivative's select levers in run R24 is not confirmed
  (run R27).

The release notes, section 10, give every open item with its figures and runs.

## Release

The current release is 1.6, commit 44b957e, the 1 GHz grade with gated SRAM
clocks (integration notes, section 13). Its views are in `handoff/1g_lp/`, and
`make 1g-lp-handoff` builds them with the GDS, netlist and SPEF. The release
notes list the older releases with their commits and views, which stay as
released.

## Test

The command that CI runs, and the one to run before a landing:

    make ci

It checks the test cases against the reference model and runs the sign-off
command's lock, design, bench, coverage and mutant checks on the released
sources and on the copies of releases 1.2, 1.3, 1.5 and 1.6, with the read-data
and gated clock benches where they apply. For each laid-out level it takes the
flow through global placement, checks the floorplan targets, proves the placed
netlist equal to its RTL and runs the early sign-off.

`make signoff` rebuilds every level from a clean checkout to GDS and the
hand-off views and runs the project's own scripts and the full sign-off on
each. A target runs on a later level as `make 1g-TARGET`, `compact-TARGET`,
`lp-TARGET` or `1g-lp-TARGET`. `make model` (the Murphi models) and
`make formal-mutants` (the mutant proofs) run outside CI.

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
| `doc/` | specification, interface, design review, integration notes, release notes |
| `eco/` | release 1.2: patches of the RTL, model, case generator and testbench, design file of the patched copy, make rules of the ECO |
| `grade/` | release 1.3, the 1 GHz grade: make rules and design file of the grade's copy |
| `derivative/` | release 1.4, the narrow derivative: make rules and design file of the derivative's copy |
| `lowpower/` | releases 1.5 and 1.6, gated SRAM clocks: make rules of both (`lp.mk`, `1g_lp.mk`), patches and design file of 1.5's copy in `lp/`, design file of 1.6's in `1g_lp/` |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench and SRAM simulation models |
| `model/` | Python reference model and Murphi models |
| `tests/` | case generator, generated cases, mutant proofs, the read-data and gated clock benches, models of LVT kit cells |
| `constraints/` | SDC of the `func` and `shift` modes; the grade's `func` SDC in `constraints/1g/` |
| `flow/` | flow stages, settings by stage (the grade's in `settings_1g.mk`, the derivative's in `settings_compact.mk`, release 1.5's in `settings_lp.mk`, release 1.6's in `settings_1g_lp.mk`), stack reduction, hand-off views |
| `handoff/` | committed hand-off views of release 1.1: LEF, Liberty of each mode at SS and FF, SDC of each mode, pin order, base-layer and layer digests; those of release 1.2 in `handoff/eco1/`, of 1.3 in `handoff/1g/`, of 1.4 in `handoff/compact/` and of 1.5 in `handoff/lp/`, each with its layer digest, and those of 1.6 in `handoff/1g_lp/` |
| `scripts/` | the project's own sign-off scripts |
| `signoff/` | sign-off configurations of releases 1.1 to 1.6 (`price_index`, `price_index_eco1`, `_1g`, `_compact`, `_lp`, `_1g_lp`), locked limits of each level (the ECO reads the block's), feed points of the block and of the derivative, pending rows |
| `runs/` | table of runs, run records, pictures and report excerpts |
| `tools/` | tool-specific commands and scripts |
