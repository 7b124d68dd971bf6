# price_index

`price_index` is the price-level index engine of a trading ASIC: one of four
best-price engines, one for each 25GbE market-data feed. It keeps the price
levels of 128 books (64 instruments, bid and ask) in a three-level bitmap trie
held in 24 SRAM macros, and answers every update with the top of the updated book
exactly 20 cycles later, at one update every four cycles. It is implemented flat
in ASAP7 on a reduced stack of seven metals (M1 to M7) at 805.66 MHz. From
release 1.2 each top-of-book record also flags whether its update was a removal
(record bit 112), a change made as a metal-only ECO on release 1.1. Release 1.3
is a 1 GHz grade of release 1.2 for the same place on the chip, with the same
20-cycle latency (20.0 ns). Release 1.4 is a narrow derivative of release 1.2
at 805.66 MHz, laid out anew for a slot 230 um wide: a die of 229.986 x 180.090
um (41,418 um2), 85% of the area of release 1.1. Release 1.5 is a drop-in for
release 1.2 that gates each SRAM macro's clock with its own enable and reads
one record bank a frame instead of sixteen: 100.2 mW on the workload against
144.7 mW. Release 1.6 brings both changes to the 1 GHz grade as a drop-in for
release 1.3: 123.8 mW on the workload against 179.0 mW.

![routed layout of release 1.2, M4 wiring over the SRAM macros](runs/layout.png)

## Targets and results

The 805.66 MHz block's figures come from run R18: `make signoff` from a clean
checkout of commit cfad222 (release 1.2), with the locked limits beside it,
which rebuilt release 1.1 from the RTL to GDS and its hand-off views, applied
the removal-flag ECO to that layout, and ran the project's own scripts and the
whole sign-off on both. The column gives release 1.2; release 1.1's figures are
equal but where the Release section says otherwise. The 1 GHz grade's figures
come from run R23 (`make signoff` from a clean checkout of commit c52f245),
which built the grade after 1.1 and 1.2, and equal those of runs R19 and R21,
but for the grade's setup slack in mode shift, which is taken from the report
of run R25. The narrow derivative's figures come from run R25 (`make signoff`
from a clean checkout of commit a8c57b3, which built the derivative after the
three releases above), and equal those of run R24. The figures of release 1.5
(gated SRAM clocks) come from run R30 (`make signoff` from a clean checkout of
commit 3b715e0, which built it after the four releases above), and equal
those of run R29. The figures of release 1.6 (the 1 GHz grade with gated SRAM
clocks) come from run R33 (`make signoff` from a clean checkout of commit
44b957e, which built it after the five releases above), and equal those of
run R32. Figures that rest on the SRAMs' typical-only timing view or
on their estimated power are estimates.

| Target | Limit, 805.66 MHz | Measured, 805.66 MHz | Limit, 1 GHz | Measured, 1 GHz | Limit, derivative | Measured, derivative | Limit, gated SRAM clocks | Measured, gated SRAM clocks | Limit, 1 GHz gated | Measured, 1 GHz gated | Source |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| Power on the workload | none | 144.7 mW on 1.1 (run R14, estimate) | none | 179.0 mW (estimate) | none | 144.5 mW (estimate) | at most 120.0 mW | 100.2 mW (estimate), 31% under 1.2's 144.7 mW | at most 140.0 mW | 123.8 mW (estimate), 31% under 1.3's 179.0 mW | sign-off power |
| Clock | 1241.2 ps | met in func at SS, TT, FF | 1000.0 ps | met in func at SS, TT, FF | 1241.2 ps | met in func at SS, TT, FF | 1241.2 ps | met in func at SS, TT, FF | 1000.0 ps | met in func at SS, TT, FF | sign-off slack |
| Setup at SS, 0.63 V, 100 C, 5% OCV | slack >= 0 | +80.5 ps (func), +4.63 ns (shift) | slack >= 0 | +54.4 ps (func), +4.651 ns (shift) | slack >= 0 | +72.3 ps (func), +4.586 ns (shift) | slack >= 0 | +82.1 ps (func), +4.779 ns (shift) | slack >= 0 | +39.5 ps (func), +4.645 ns (shift) | sign-off slack |
| Hold at SS and FF | slack >= 0 | +43.4 ps at SS, +13.1 ps at FF | slack >= 0 | +33.1 ps at SS, +10.3 ps at FF | slack >= 0 | +37.5 ps at SS, +12.7 ps at FF | slack >= 0 | +34.2 ps at SS, +16.1 ps at FF | slack >= 0 | +32.9 ps at SS, +12.7 ps at FF | sign-off slack |
| Uncertainty, setup and hold | 37 ps, 8 ps | as constrained | 37 ps, 8 ps | as constrained | 37 ps, 8 ps | as constrained | 37 ps, 8 ps | as constrained | 37 ps, 8 ps | as constrained | sign-off sdc |
| Port budgets | `upd_*` 560 ps, `tob_*` 620 ps | as constrained | `upd_*` 450 ps, `tob_*` 500 ps | as constrained | `upd_*` 560 ps, `tob_*` 620 ps | as constrained | `upd_*` 560 ps, `tob_*` 620 ps | as constrained | `upd_*` 450 ps, `tob_*` 500 ps | as constrained | sign-off sdc |
| Timing exceptions | each with a reason | 4, the case analyses of the test pins | each with a reason | the same 4 | each with a reason | the same 4 | each with a reason | the same 4 | each with a reason | the same 4 | sign-off exceptions |
| Clock insertion delay | at most 350 ps | 288.3 ps func, 287.3 ps shift (SS) | at most 350 ps | 296.2 ps func, 297.2 ps shift (SS) | at most 350 ps | 307.7 ps func, 302.2 ps shift (SS) | at most 350 ps | 297.6 ps func, 294.6 ps shift (SS), SRAM pins included | at most 350 ps | 313.2 ps func, 310.4 ps shift (SS), SRAM pins included | own clock script |
| Clock skew | at most 80 ps | 34.9 ps (SS) | at most 80 ps | 37.1 ps (SS) | at most 80 ps | 40.4 ps (SS) | at most 80 ps | 38.1 ps (SS); SRAM clock pins' slew 39.2 ps (SS), 26.1 ps (TT) | at most 80 ps | 36.7 ps (SS); SRAM clock pins' slew 39.0 ps (SS), 26.1 ps (TT) | own clock script |
| Port registers' clock arrival | within 5% of the period of the mean | 8.5 ps (SS), 10.2 ps (FF) | the same | 15.1 ps (SS), 17.5 ps (FF) | the same | 19.2 ps (SS), 12.0 ps (FF) | the same | 13.4 ps (SS), 11.9 ps (FF) | the same | 17.9 ps (SS), 9.7 ps (FF) | sign-off clocks |
| SLVT cells | at most 25% | 0% | at most 25% | 0% | at most 25% | 0% | at most 25% | 0% | at most 25% | 0% | own utilization script |
| Update-to-output latency | fixed, at most 24 cycles | 20 cycles (24.8 ns) | the same | 20 cycles (20.0 ns) | the same | 20 cycles (24.8 ns) | the same | 20 cycles (24.8 ns) | the same | 20 cycles (20.0 ns) | bench |
| Throughput | one update per 4 cycles | 4.0 cycles per update | the same | 4.0 cycles per update | the same | 4.0 cycles per update | the same | 4.0 cycles per update | the same | 4.0 cycles per update | bench, workload run |
| Static IR drop | at most 3% a rail | VDD 2.61%, VSS 2.33% (estimate) | at most 3%, SRAM power x 1000/805.66 | VDD 2.88% (20.1 mV), VSS 2.65% (estimate) | at most 3% a rail | VDD 2.24% (15.7 mV), VSS 2.27% (estimate) | at most 3% a rail | VDD 1.80% (12.6 mV), VSS 1.69% (estimate) | at most 3%, SRAM power x 1000/805.66 | VDD 2.24% (15.7 mV), VSS 2.08% (estimate) | sign-off ir |
| Feed points | M7, 40 um pitch a rail | 35 a rail, all on a 40 um lattice | the same | the same points | the same | 30 a rail, all on a 40 um lattice | the same | the block's 35 a rail | the same | the block's 35 a rail | flow, sign-off ir |
| Layers above M7 in the GDS | none | 0 shapes on V7, M8, V8, M9 | none | 0 shapes | none | 0 shapes | none | 0 shapes | none | 0 shapes | own layer and mask checks |
| Outline | 48,653 to 48,654 um2, 3:2 | die 270.162 x 180.090 um, core 265.842 x 175.770 um | the same | the same; ports, pins, pin order and outline equal to 1.1 | the slot's, at most 41,421 um2 | die 229.986 x 180.090 um (41,418 um2, 85% of 1.1's), core 225.666 x 175.770 um; ports and pin order of 1.1 | release 1.1's die | the same; ports, pins, pin order and outline equal to 1.1 | release 1.1's die | the same; ports, pins, pin order and outline equal to 1.1 | sign-off goals, frozen |
| Starting utilization | 52% | 51.9% at the floorplan, 53.2% final | reported | 51.9% at the floorplan, 53.2% final | reported | 61.1% at the floorplan, 62.5% final | 52% | 51.9% at the floorplan, 53.1% final | reported | 51.9% at the floorplan, 53.0% final | flow, own script |
| DRC, LVS, router | clean | 0 judged markers, LVS pass, 0 violations; every window read on 1.1 (run R13), every window of the ECO's nets on 1.2 (run R17) | clean | 0 judged markers, LVS pass, 0 violations; 507 of 532 windows read (runs R20, R22, R26, R31) | clean | 0 judged markers, LVS pass, 0 violations; 388 of 437 windows read (runs R26, R31) | clean | 0 judged markers, LVS pass, 0 violations; 280 of 532 windows read (runs R29, R31) | clean | 0 judged markers, LVS pass, 0 violations; 107 of 532 windows read (run R32) | sign-off drc, lvs, routing |
| Cells | at most 1.5 x 36,000 | 17,611 synthesized, 23,349 placed | the same | 17,574 synthesized, 23,601 placed | the same | 17,611 synthesized, 23,029 placed | the same | 17,431 synthesized, 22,734 placed | the same | 17,645 synthesized, 23,056 placed | sign-off size |
| Spare cells | reach of 30 um | 50 clusters, 800 cells, 7 used; farthest logic cell 29.3 um | the same | 50 clusters, 800 cells; 28.8 um | the same | 46 clusters, 736 cells; 24.2 um | the same | 50 clusters, 800 cells; 28.5 um | the same | 50 clusters, 800 cells; 28.5 um | own spare check |
| Coverage | 90% of lines and branches | 100% and 100% | the same | 100% and 100% | the same | 100% and 100% | the same | 100% and 100% | the same | 100% and 100% | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | the same | 28 of 30, 20 of 20 | the same | 28 of 30, 20 of 20 | the same | 28 of 30, 20 of 20 with the gated clock bench; 27 and 19 by the locked testbench alone | the same | 28 of 30, 20 of 20 with the gated clock bench; 27 and 19 by the locked testbench alone | sign-off mutants |
| Timing models against the block | within 5 ps or 1% | func 2.0 ps (SS), 0.5 ps (FF); shift 2.1 ps, 0.5 ps | the same | func 1.7 ps (SS), 0.3 ps (FF); shift 1.8 ps, 0.4 ps (runs R22, R23) | the same | func 1.8 ps (SS), 0.5 ps (FF); shift 2.1 ps, 0.9 ps | the same | func 1.2 ps (SS), 0.3 ps (FF); shift 1.4 ps, 0.3 ps | the same | func 1.3 ps (SS), 0.3 ps (FF); shift 1.3 ps, 0.4 ps | own model check |

Release 1.2 also holds its ECO to release 1.1: 0 cells added, removed, moved
or resized and 18 nets rerouted (sign-off frozen and goals), base layers, pins,
outline and clock tree equal, the masks M1 to M5 and V1 to V4 changed, every
other layer and every cell equal (own mask check), and 24,789 untouched nets and
both supply nets wired as in 1.1 (own wiring check).

## State

Releases 1.1 and 1.2 are signed off under the limits as they now stand (run
R18, commit cfad222), and they rebuild unchanged: runs R23 and R25 rebuilt
both to the GDS of runs R14 and R18 byte for byte and compared each with its
committed layer digest. The RTL, testbench and test cases are those of release 1.0 and
are held by the lock. Release 1.2's change to them is a patch in `eco/eco1/`
that make applies to a copy in `build/eco1/src`.

Release 1.3, the 1 GHz grade (`signoff/price_index_1g.toml`), is signed off:
it passes the whole sign-off, its release bars with nothing open and every own
check of the project (run R23, commit c52f245, from a clean checkout). It is the RTL of release
1.2 with no patch of its own: synthesis at 1000 ps in LVT met the period at the
trial placement (run R19). Its settings and functional SDC are files of its own
(`flow/settings_1g.mk`, `constraints/1g/func.sdc`), and its build is under
`build/1g`. Its timing models are written with the router timing a gate's
inputs on one net one by one, as sign-off's timer does (run R22). Its layer
digest (`handoff/1g/price_index_layers.digest`, from the GDS of run R19) is
checked by `make signoff`, and run R25 rebuilt the grade to that GDS byte for
byte.

Release 1.4, the narrow derivative (`signoff/price_index_compact.toml`), is
signed off: it passes the whole sign-off, its release bars with nothing open
and every own check of the project (run R25, commit a8c57b3, from a clean
checkout). It is the RTL of release 1.2 with no patch of its own, laid out in
a die of 229.986 x 180.090 um with LB in the notch of the root column and
channels derived from their logic and the macro pins that face them
(specification, section 6.9). The commits after a8c57b3 change documents, run
records, pictures and one make function that writes the same source copies;
CI passed on the last of them. Its settings are `flow/settings_compact.mk`
over the block's, it reads the block's SDC, and its build is under
`build/compact`. Its global route ends with no overflow edge.

Release 1.5, gated SRAM clocks (`signoff/price_index_lp.toml`), is signed off:
it passes the whole sign-off with the power goal, its release bars with
nothing open and every own check of the project (run R30, commit 3b715e0,
from a clean checkout). It is the RTL of release 1.2 with two patches of its
own in `lowpower/lp/`: an LVT clock gate in front of each of the 24 SRAM clock
pins, enabled by the macro's `ce_in`, and the record read of one bank a frame
(specification, section 6.10). Its settings are `flow/settings_lp.mk` over the
block's, it reads the block's SDC, and its build is under `build/lp`. It draws
100.2 mW on the workload, 31% less than release 1.2 and under the goal of at
most 120.0 mW. The layer digest of release 1.4
(`handoff/compact/price_index_layers.digest`, from the GDS of run R24) is
checked by `make signoff`.

Release 1.6, the 1 GHz grade with gated SRAM clocks
(`signoff/price_index_1g_lp.toml`), is signed off: it passes the whole
sign-off with the power goal, its release bars with nothing open and every own
check of the project (run R33, commit 44b957e, from a clean checkout). It is
release 1.5's copy with no patch of its own: both forms of the record read met
their gate enables at 1000 ps on the placed trial, and the one-bank form was
chosen (specification, section 6.11). Its settings are `flow/settings_1g_lp.mk`
over the grade's, it reads the grade's SDC on release 1.1's grid, and its
build is under `build/1g_lp`. It draws 123.8 mW on the workload, 31% less than
release 1.3 and under the goal of at most 140.0 mW, and its global route ends
with no gcell edge over the reserve. The layer digest of release 1.5
(`handoff/lp/price_index_layers.digest`, from the GDS of run R29) is checked
by `make signoff`. The commits after 44b957e change only run records, report
excerpts and this README.

Closed: the specification and review tables, both Murphi models, the reference
model, the RTL at full size with NUM_INSTRUMENTS = 64, the testbench with ten
runs (twelve on the patched copy), constraints of both modes with their
exceptions named, the flow from synthesis to GDS with scan, spare cells, clock
tree, routing, ECO and hand-off views, the fixed outline, the feed lattice,
timing models of both modes with their clock tree arcs held to the block (run
R15), the base-layer and layer digests of 1.1 and 1.2, the removal-flag ECO of
release 1.2 with its own sign-off, masks and views (runs R17 and R18), every
DRC window of the release 1.1 layout read by seeded sign-off runs (run R13),
the 1 GHz grade's trial, grid, layout, views, own checks and sign-off
(runs R19, R22 and R23), the layer digest of release 1.3 checked by
`make signoff`, and the narrow derivative's floorplan, grid, layout, views,
own checks and sign-off (runs R24 and R25), the layer digest of release 1.4,
release 1.5's gates, one-bank record read, read-data and gated clock
benches, layout, views, own checks, power record and sign-off (runs R27 to
R30), the layer digest of release 1.5, and release 1.6's enable budgets of
both record-read forms, layout with no global-route overflow, grid, views,
own checks, power record and sign-off (runs R32 and R33).

Open, and weak points:

- Release 1.6's margins at 1 GHz: setup at SS is +39.5 ps and hold at FF
  +12.7 ps (sign-off), and hold at FF at the macro inputs, timed by the
  router on the final layout, +13.6 ps at the least (MP2 `wd_in[80]`, run
  R32). Its global route ends with no edge over the reserve only with the
  anchor select's and the MP read data's cells padded two levels deep and the
  setup repair after the first route in few-cell steps; its tightest area,
  at MP1's pin edge, reads 109% of what detailed routing can fill. The plan's
  lever of placing MP2's and MP3's pointer select by their pins has no cells
  to place, since synthesis pairs MP0 with MP3 and MP1 with MP2 in every
  select cell (run R32). Its enable budgets on the placed trial rest on an
  estimate of the gates' delay at the macros' clock pins (40 ps of clock slew,
  placed loads); the final layout's enables meet setup by +82.6 ps at the
  least. The own clock check's worst clock slew is 116.9 ps at SS (107.3 ps
  at TT) at the input of a leaf buffer of the tree, a pin that sign-off's
  60 ps limit at TT does not judge (41.3 ps at the sinks); release 1.1 reads
  93.1 ps (85.8 ps) there. Its gated clock bench and mutants stand as release
  1.5's below.
- Release 1.5's gated clock bench is an extra bench of its configuration, and
  an extra bench does not count at a release. The two mutants in the gating
  logic that only it catches (a gate's test pin inverted, an MP enable stuck
  at 1) are survivors for the locked testbench, which catches 27 of 30 and 19
  of 20 alone (run R29). The other two survivors of its draw,
  `d_instrument[3]` inverted and `phase[0]` inverted in the load of
  `root_found_q`, are proved to change no output or macro pin on release
  1.5's copy, which release 1.6's equals (`make formal-mutants-lp`, run R34).
- The read-data bench of release 1.5 sees a stale take only when it changes a
  compared record: a take whose effect is masked, a random value that happens
  to equal the held word, or a take two cycles late after another read of the
  same macro passes. It runs no scan shift. The gated clock bench does not
  check shift mode, and it keeps its own copy of the design's phase counter.
- Release 1.5's hold at FF at the macro inputs (+21.7 ps at the least) was
  timed by the router on the final layout, not by sign-off, whose hold check
  covers every end at once (+16.1 ps at FF, run R29). Its clock tree is 9 ps
  deeper than release 1.2's at SS (297.6 against 288.3 ps), and the trial
  layout of the gates alone read 329.4 ps (run R27), so the insertion delay
  follows the placement with about 50 ps to the limit; the chip balances it by
  the release's own models. Its flow's drop estimate still counts the
  SRAM power of release 1.1 and reads high.
- A full global route that finds no overflow writes no congestion markers, and
  its report then keeps those of the route before it (run R27). The global
  route stage now drops them before it routes again. The second full route
  that run R24 tried on the derivative's MP select levers may have read such
  old markers; its logs are gone, so that lever's reading is not confirmed.
- Eight seeded sign-off DRC runs read 280 of the 532 windows of release 1.5's
  layout with no judged marker, 171 of the 283 in the logic channels (runs
  R29 and R31), and more seeded runs are going on. The default draw of
  release 1.6's sign-off read 107 of its 532 windows (run R32). The other
  windows of both layouts are open.
- The plan places the pointer-select logic of MP2 and MP3 in channel
  mid2:leaf1 of the derivative. It is not met: every form tried (a region for
  the cells that only MP2 and MP3 feed, strips beside the MP pins, and the
  select split by bank pair in a derivative patch) left one to fifteen gcell
  edges over at global route, where the derivative accepts none, and without
  them the global route ends with none (run R24). The select of all four banks
  stays in channel root:mid1, which is not the derivative's tightest area.
- The derivative's margins: hold at FF is +12.7 ps, its tightest global-route
  area (channel leaf2:leaf3) reads 113% of what detailed routing can fill, and
  small changes upstream, such as BUFx8 in the whole scan enable tree, left one
  edge over (run R24).
- Forty-seven seeded sign-off DRC runs read 388 of the 437 windows of the
  derivative's layout with no judged marker (runs R26 and R31). The other 49,
  most at the die's west and east edges and over the SRAM columns, are open.
- The grade's models follow sign-off's timer, which times a gate's inputs on
  one net one by one. A timer that times them as switching together (the
  router's default) reads the hold of `upd_valid` 19.7 ps stricter at SS and
  the setup of `scan_en` in mode shift 10.7 ps stricter (integration notes,
  section 10). Which reading is nearer to silicon was not studied. The models
  of 1.1 and 1.2 were written with that default and agree with their blocks
  within 2.1 ps.
- The grade's global route stage accepts up to four gcell edges one track over
  the 25% reserve (three in the final layout, beside MP1's pin edge and in
  channel B); the detailed route ends with 0 violations. The pointer-select
  logic of all four MP banks crowds channel A at MP1's pin edge.
- The grade's drop on VDD is 20.1 mV, 0.1 mV over the aim of 20 mV and within
  the limit of 21 mV, and its hold at FF is +10.3 ps. Fifty-two seeded sign-off
  DRC runs read 507 of the 532 windows of the grade's layout with no judged
  marker (runs R20, R22, R26 and R31); the other 25, most at the die's edge and
  over the SRAM columns, are open.
- The sign-off DRC reads 107 of the die's 532 windows a run, drawn with a
  strong bias toward the logic channels. Run R13 read all 532 windows of the
  release 1.1 layout over 186 runs, and run R17 the six windows that the ECO's
  nets cross on the 1.2 layout, each run with no judged marker. The ECO adds two
  markers of the stock rule M4.S.3 (tip-to-tip spacing) in window 18,13, between
  a new M4 via pad of net `net2003` and a pad of the VDD grid; the sign-off
  counts such markers in every stock block and does not judge them. ASAP7 has
  no antenna rules and no device-level LVS deck.
- The masks of release 1.2 include M1, because the vias onto the cells' M1 pins
  carry their own M1 enclosures. No M1 wire or cell changes.
- Two mutants of the default draw are counted as survivors by the sign-off
  check (28 of 30 caught), on the released RTL, on the patched copy and on the
  grade's copy, which equals the patched one. Neither can be seen at the
  ports. The six survivors of the draws of the default and of seeds 3 and 4
  have a formal proof from reset that no output or macro pin changes, on the
  released RTL (`make formal-mutants`, run R03), on the patched copy
  (`make formal-mutants-eco1`) and on release 1.5's copy (`make
  formal-mutants-lp`, run R34), among them `c_insert` inverted, which
  `d_insert` now reads. The proofs hold the scan pins low.
- The project's own proof of the 1.2 netlist against the patched RTL pairs the
  spare flop with `u_ingress.d_insert` by name, from the register list that the
  ECO writes; without it the proof finds no partner for the flop and ends with
  no answer. Sign-off's equiv and rtl checks need no such help.
- Margins of the 805.66 MHz block are thin: 13.1 ps of hold at FF (12.6 ps on
  1.1), 0.39 points of static drop on VDD, and 0.7 um of spare reach at the
  north end of channel leaf2:leaf3. SRAM paths, power and drop are estimates.
- The LEF abstract obstructs the whole die on every layer from M1 to M7, so the
  chip routes nothing over the block.

RTL freeze: the RTL is frozen at commit 623a0cf. The outline is fixed: the die
and core margin are settings of the floorplan stage.

## Release

Release 1.6 is commit 44b957e, the 1 GHz grade of release 1.3 with gated SRAM
clocks and a record read of one bank a frame: the same function, latency
(20.0 ns), ports, pins, pin order, outline, clocks, port budgets and modes at
1000 ps, at 123.8 mW on the workload against 179.0 mW (integration notes,
section 13). Its views are in `handoff/1g_lp/` (LEF and pin order equal to
1.3's), and `make 1g-lp-handoff` builds them with the GDS, netlist and SPEF.
Releases 1.1 to 1.5 stay as released.

Release 1.5 is commit 3b715e0, release 1.2 with gated SRAM clocks and a record
read of one bank a frame: the same function, latency, ports, pins, pin order,
outline, clocks, port budgets and modes at 805.66 MHz, at 100.2 mW on the
workload against 144.7 mW (integration notes, section 12). Its views are in
`handoff/lp/` (LEF and pin order equal to 1.1's), and `make lp-handoff` builds
them with the GDS, netlist and SPEF. Releases 1.1 to 1.4 stay as released.

Release 1.4 is commit a8c57b3, the narrow derivative of release 1.2 for a slot
230 um wide: the same function, latency, ports, pin order, clocks, port
budgets and modes at 805.66 MHz in a die of 229.986 x 180.090 um. The west and
east pins keep the layers and y positions of release 1.1, the east edge moves
40.176 um west, and the south group moves 20.112 um west with `clk` at the new
middle (integration notes, section 11). Its views are in `handoff/compact/`,
and `make compact-handoff` builds them with the GDS, netlist and SPEF.
Releases 1.1, 1.2 and 1.3 stay as released.

Release 1.3 is commit c52f245, the 1 GHz grade of release 1.2: the same
function, latency in cycles, ports, pins, pin order and outline, at a
1000 ps clock with the port budgets of 450 ps (`upd_*`) and 500 ps (`tob_*`)
(integration notes, section 10). Its views are in `handoff/1g/` (LEF and pin
order equal to 1.1's), and `make 1g-handoff` builds them with the GDS, netlist
and SPEF. Releases 1.1 and 1.2 stay as released.

Release 1.2 is commit cfad222. It is a metal-only ECO on release 1.1 that sets
record bit 112 in a top-of-book record of an accepted removal (interface,
section 5.1). It uses seven spares of cluster `spare_c26` and reroutes 18 nets,
adds, removes, moves and resizes no cell, and changes the masks M1 to M5 and V1
to V4 only. Its views are in `handoff/eco1/` (LEF and pin order equal to 1.1's)
and those that `make eco1-handoff` builds (GDS, netlist, SPEF). The views of
release 1.1 stay in `handoff/`.

| Release | Run | Commit | Command | Verdict |
|---|---|---|---|---|
| 1.0 | R09 | f333f5d | `make signoff`, then `--record` | SIGNOFF PASS, own checks PASS |
| 1.0 | R10 | 3f059b6 | `make signoff` | SIGNOFF PASS, own checks PASS |
| 1.0 | R10 | 3f059b6 | `signoff run signoff/price_index.toml --release` | SIGNOFF PASS, nothing open |
| 1.1 | R11 | b477c57 | `make signoff`, then `--record` | SIGNOFF PASS with record renewed, own checks PASS |
| 1.1 | R14 | 01ae85b | `make signoff` | SIGNOFF PASS, own checks PASS |
| 1.1 | R14 | 01ae85b | `signoff run signoff/price_index.toml --release` | SIGNOFF PASS, nothing open |
| after 1.1 | R16 | 7c45b69 | `make signoff` | SIGNOFF PASS, own checks PASS, GDS equal to R14's |
| 1.2 | R18 | cfad222 | `make signoff` (1.1 and the ECO) | SIGNOFF PASS twice, own checks PASS on both layouts |
| 1.2 | R18 | cfad222 | `--release` on both configurations | SIGNOFF PASS twice, nothing open |
| 1.3 | R19 | 806784c | `signoff run signoff/price_index_1g.toml --record` | SIGNOFF PASS, own timing model check missed |
| 1.3 | R21 | 2fc4ddf | `make signoff` (1.1, the ECO and the grade) | SIGNOFF PASS three times; own checks PASS on 1.1 and 1.2, timing model check missed on the grade; GDS of 1.1 and 1.2 equal to R14's and R18's |
| 1.3 | R21 | 2fc4ddf | `signoff run signoff/price_index_1g.toml --release` | SIGNOFF PASS, nothing open |
| 1.3 | R22 | ed6f9ef | `make 1g-signoff` (models timed as sign-off times them) | SIGNOFF PASS, own checks PASS |
| 1.3 | R23 | c52f245 | `make signoff` (1.1, the ECO and the grade) | SIGNOFF PASS three times, own checks PASS on all three; GDS of 1.1, 1.2 and the grade equal to R14's, R18's and R19's |
| 1.3 | R23 | c52f245 | `signoff run signoff/price_index_1g.toml --release` | SIGNOFF PASS, nothing open |
| 1.4 | R24 | a8c57b3 | `signoff run signoff/price_index_compact.toml --record`, `make compact-own-checks` | SIGNOFF PASS, own checks PASS |
| 1.4 | R25 | a8c57b3 | `make signoff` (1.1, the ECO, the grade and the derivative) | SIGNOFF PASS four times, own checks PASS on all four; GDS of 1.1, 1.2, 1.3 and 1.4 equal to R14's, R18's, R19's and R24's |
| 1.4 | R25 | a8c57b3 | `signoff run signoff/price_index_compact.toml --release` | SIGNOFF PASS, nothing open |
| 1.4 | R26 | a8c57b3 | seeded `--only drc` runs of the derivative and the grade | every run PASS; 365 of 437 and 498 of 532 windows read |
| 1.5 | R27 | b04920c | gates alone: whole sign-off of a trial build | SIGNOFF FAIL on the scan_en tree's slew; electrical, slack and clocks PASS after the ECO; 108.3 mW |
| 1.5 | R28 | 4132339 | one-bank read: function, model, placed trial and first pass | function PASS; the decoded select 1 edge over at global route, the one-hot select none |
| 1.5 | R29 | 4132339 | `make lp-signoff-record`, `make lp-own-checks` | SIGNOFF PASS, own checks PASS, 100.2 mW |
| 1.5 | R30 | 3b715e0 | `make signoff` (1.1, the ECO, the grade, the derivative and 1.5) | SIGNOFF PASS five times, own checks PASS on all five; GDS of 1.1 to 1.4 equal to R14's, R18's, R19's and R24's, and 1.5's to R29's |
| 1.5 | R30 | 3b715e0 | `signoff run signoff/price_index_lp.toml --release` | SIGNOFF PASS, nothing open |
| 1.5 | R31 | 3b715e0 | seeded `--only drc` runs of 1.5, the derivative and the grade | every run PASS; 280 of 532, 388 of 437 and 507 of 532 windows read |
| 1.6 | R32 | 7df4566 | placed trials of both record reads, `make 1g-lp-signoff-record`, `make 1g-lp-own-checks` | SIGNOFF PASS, own checks PASS, 123.85 mW, 0 gcell edges over |
| 1.6 | R33 | 44b957e | `make signoff` (1.1, the ECO, the grade, the derivative, 1.5 and 1.6) | SIGNOFF PASS six times, own checks PASS on all six; GDS of 1.1 to 1.5 equal to R14's, R18's, R19's, R24's and R29's, and 1.6's to R32's |
| 1.6 | R33 | 44b957e | `signoff run signoff/price_index_1g_lp.toml --release` | SIGNOFF PASS, nothing open |
| 1.6 | R34 | 44b957e | seeded `--only drc` runs of 1.6 and 1.5 | every run PASS so far; going on |

Release 1.0 (commit 3f059b6) had no spare cells. Its figures were +54.2 ps of
setup at SS, +14.6 ps of hold at FF, 298.2 ps of insertion delay and 38.0 ps
of skew at SS, 22,164 placed cells and timing models of mode func only (runs
R09 and R10). Release 1.1 (commit 01ae85b) equals release 1.2 in every figure
of the table above but these: bit 112 reads 0, hold at FF is +12.6 ps, 17,618
cells are synthesized from its RTL, and no spare is used (runs R14 and R18).
Release 1.1 rebuilds from a clean checkout of cfad222 to the GDS of run R14
byte for byte, and its layer digest `handoff/price_index_layers.digest` holds
that GDS.

## Test

The command that CI runs, and the one to run before a landing:

    make ci

It checks that the committed test cases equal the reference model's, runs the
sign-off command's lock, design, bench, coverage and mutant checks on the
released sources, on the patched copy of release 1.2, on the 1 GHz grade's
copy, on release 1.5's copy and on release 1.6's at 1.0 ns, runs the
read-data bench on the copies of 1.2, 1.5 and 1.6 and the gated clock bench on
1.5's and 1.6's (and sees both fail on their bad copies), takes the flow of
the block, of the grade, of the narrow derivative, of release 1.5 and of
release 1.6 through global placement, holds each placed design to its floorplan targets
(and sees the derivative's check fail on a wrong die), proves each placed
netlist equal to its RTL, and runs the early sign-off on each placed DEF.
`make signoff` rebuilds every stage from a clean checkout to GDS and the
hand-off views, runs the project's own scripts and the full sign-off, does the
same for the release 1.2 ECO on that layout (`make eco1-signoff`, with the
1.2 layer digest), then for the 1 GHz grade (`make 1g-signoff`, with the 1.3
layer digest), for the narrow derivative (`make compact-signoff`, with the 1.4
layer digest), for release 1.5 (`make lp-signoff`, with the 1.5 layer digest)
and for release 1.6 (`make 1g-lp-signoff`). Any flow or check target runs on
the grade as `make 1g-TARGET`, on the derivative as `make compact-TARGET`, on
release 1.5 as `make lp-TARGET` and on release 1.6 as `make 1g-lp-TARGET`;
`make 1g-lp-enable-paths` reports the gate enables, the grade's groups and,
on the final layout, hold at FF at the enables and macro inputs.
`make model` runs the Murphi models, and `make formal-mutants`,
`make formal-mutants-eco1` and `make formal-mutants-lp` the mutant proofs on
the released RTL, on the patched copy and on release 1.5's copy (all outside
CI).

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
| `eco/` | release 1.2: patches of the RTL, model, case generator and testbench, design file of the patched copy, make rules of the ECO |
| `grade/` | release 1.3, the 1 GHz grade: make rules and design file of the grade's copy |
| `derivative/` | release 1.4, the narrow derivative: make rules and design file of the derivative's copy |
| `lowpower/` | release 1.5, gated SRAM clocks: make rules, patches and design file of its copy |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench and SRAM simulation models |
| `model/` | Python reference model and Murphi models |
| `tests/` | case generator, generated cases, mutant proofs, the read-data and gated clock benches, models of LVT kit cells |
| `constraints/` | SDC of the `func` and `shift` modes; the grade's `func` SDC in `constraints/1g/` |
| `flow/` | flow stages, settings by stage (the grade's in `settings_1g.mk`, the derivative's in `settings_compact.mk`), stack reduction, hand-off views |
| `handoff/` | committed hand-off views of release 1.1: LEF, Liberty of each mode at SS and FF, SDC of each mode, pin order, base-layer and layer digests; those of release 1.2 in `handoff/eco1/` with its layer digest, those of the grade in `handoff/1g/` with its layer digest, those of the derivative in `handoff/compact/` |
| `scripts/` | the project's own sign-off scripts |
| `signoff/` | sign-off configurations of releases 1.1 to 1.4, locked limits of both grades and of the derivative, feed points of the block and of the derivative, pending rows |
| `runs/` | table of runs, run records, pictures and report excerpts |
| `tools/` | tool-specific commands and scripts |
