.. ----------------------------------------------------------------------------
.. release_notes.rst
.. Releases of price_index, their figures and open items
.. ----------------------------------------------------------------------------

==============================================
Price-Level Index Engine: Release Notes
==============================================

``price_index`` is the price-level index engine of a trading ASIC, one of four
best-price engines, each behind one 25GbE market-data feed. It is a flat hard
block on the ASAP7 seven-metal stack (M1 to M7), closed at
805.66 MHz. Every figure below names the run that measured it. Figures that
rest on the SRAM macros' typical-only timing view or on their estimated power
are estimates.

1 Releases
==========

The RTL is frozen at commit 623a0cf. The outline is fixed, and the die and
core margin are settings of the floorplan stage. The RTL, testbench and
test cases are those of release 1.0 and are held by the lock. A later release
that changes them does so with a patch that make applies to a copy of the
sources. The table below lists the releases with their sign-off
configurations, which stand in ``signoff/``.

.. table:: Releases

   =======  =======  =======================  ==========  ========================================  ====================
   Release  Commit   Configuration            Clock       Content                                   Views
   =======  =======  =======================  ==========  ========================================  ====================
   1.0      3f059b6  ``price_index``          805.66 MHz  the first release, without spare cells    ``handoff/`` at
                                                                                                    3f059b6
   1.1      01ae85b  ``price_index``          805.66 MHz  release 1.0 with spare cells and timing   ``handoff/``
                                                          models of mode shift
   1.2      cfad222  ``price_index_eco1``     805.66 MHz  metal-only ECO on 1.1, removal flag in    ``handoff/eco1/``
                                                          record bit 112
   1.3      c52f245  ``price_index_1g``       1 GHz       1 GHz grade of 1.2                        ``handoff/1g/``
   1.4      a8c57b3  ``price_index_compact``  805.66 MHz  narrow derivative of 1.2 for a slot       ``handoff/compact/``
                                                          230 um wide
   1.5      3b715e0  ``price_index_lp``       805.66 MHz  1.2 with gated SRAM clocks and a record   ``handoff/lp/``
                                                          read of one bank a frame
   1.6      44b957e  ``price_index_1g_lp``    1 GHz       1.3 with the changes of 1.5               ``handoff/1g_lp/``
   =======  =======  =======================  ==========  ========================================  ====================

2 Release 1.0
=============

Release 1.0 is commit 3f059b6, the first release of the block, with the
configuration ``signoff/price_index.toml``. It has no spare cells, and its
timing models cover mode func only. Its settings are ``flow/settings.mk`` and
its build is under ``build/flow``. Its views were committed in ``handoff/`` at
that commit, and release 1.1's views have taken their place there.

The table below gives the figures of release 1.0 (runs R09 and R10).

.. table:: Figures of release 1.0 (runs R09 and R10)

   ==============================  ==============================
   Figure                          Value
   ==============================  ==============================
   setup slack, func, SS           +54.2 ps
   hold slack, FF                  +14.6 ps
   clock insertion delay, SS       298.2 ps
   clock skew, SS                  38.0 ps
   cells, placed                   22,164
   spare cells                     none
   timing models                   mode func only
   ==============================  ==============================

3 Release 1.1
=============

Release 1.1 is commit 01ae85b. It adds to release 1.0 50 clusters of spare
cells (800 cells), so that a later change can be made by metal and via
changes alone, and timing models of mode shift (integration notes, sections 1
and 8). Its configuration is ``signoff/price_index.toml``, with the locked
limits ``signoff/price_index.limits.toml`` and the feed points
``signoff/power_sources.toml``. Its settings are ``flow/settings.mk``, and its
build is under ``build/flow``. Its views are in ``handoff/``, with the
base-layer digest (``handoff/price_index_base.digest``) that an ECO checks
before it edits the base, and ``make handoff`` builds them with the GDS,
netlist and SPEF.

Releases 1.1 and 1.2 are signed off under the limits as they now stand (run
R18, commit cfad222), and they rebuild unchanged. Runs R23 and R25 rebuilt both
to the GDS of runs R14 and R18 byte for byte and compared each with its
committed layer digest. Release 1.1 rebuilds from a clean checkout of cfad222
to the GDS of run R14 byte for byte, and its layer digest
``handoff/price_index_layers.digest`` holds that GDS.

Release 1.1 equals release 1.2 in every figure of section 4 but those in the
table below (runs R14 and R18).

.. table:: Where release 1.1 differs from release 1.2 (runs R14 and R18)

   ==============================  ==============  ==============================
   Figure                          Release 1.1     Release 1.2
   ==============================  ==============  ==============================
   record bit 112                  reads 0         removal flag
   hold slack, FF                  +12.6 ps        +13.1 ps
   cells synthesized from its RTL  17,618          17,611
   spare cells used                none            7
   ==============================  ==============  ==============================

4 Release 1.2
=============

Release 1.2 is commit cfad222. It is a metal-only ECO on release 1.1 that sets
record bit 112 in a top-of-book record of an accepted removal (interface,
section 5.1). It uses seven spares of cluster ``spare_c26`` and reroutes 18
nets, adds, removes, moves and resizes no cell, and changes the masks M1 to M5
and V1 to V4 only (integration notes, section 8). Its change to the RTL, model,
case generator and testbench is a patch in ``eco/eco1/`` that make applies to a
copy in ``build/eco1/src``. Its make rules are ``eco/eco1.mk``, its build is
under ``build/eco1``, and its configuration ``signoff/price_index_eco1.toml``
reads the block's locked limits. Its views are in ``handoff/eco1/`` (LEF and
pin order equal to 1.1's, with its layer digest) and those that
``make eco1-handoff`` builds (GDS, netlist, SPEF). The views of release 1.1
stay in ``handoff/``.

The figures below come from run R18, ``make signoff`` from a clean checkout of
commit cfad222 with the locked limits beside it. That run rebuilt release 1.1
from the RTL to GDS and its hand-off views, applied the removal-flag ECO to
that layout, and ran the project's own scripts and the whole sign-off on both.

.. table:: Figures of release 1.2 (run R18)

   ==================================  ======================  ======================================  ==================
   Target                              Limit                   Measured                                Source
   ==================================  ======================  ======================================  ==================
   Power on the workload               none                    144.7 mW on 1.1 (run R14, estimate)     sign-off power
   Clock                               1241.2 ps               met in func at SS, TT, FF               sign-off slack
   Setup at SS, 0.63 V, 100 C, 5% OCV  slack >= 0              +80.5 ps (func), +4.63 ns (shift)       sign-off slack
   Hold at SS and FF                   slack >= 0              +43.4 ps at SS, +13.1 ps at FF          sign-off slack
   Uncertainty, setup and hold         37 ps, 8 ps             as constrained                          sign-off sdc
   Port budgets                        ``upd_*`` 560 ps,       as constrained                          sign-off sdc
                                       ``tob_*`` 620 ps
   Timing exceptions                   each with a reason      4, the case analyses of the test pins   sign-off
                                                                                                       exceptions
   Clock insertion delay               at most 350 ps          288.3 ps func, 287.3 ps shift (SS)      own clock script
   Clock skew                          at most 80 ps           34.9 ps (SS)                            own clock script
   Port registers' clock arrival       within 5% of the        8.5 ps (SS), 10.2 ps (FF)               sign-off clocks
                                       period of the mean
   SLVT cells                          at most 25%             0%                                      own utilization
                                                                                                       script
   Update-to-output latency            fixed, at most          20 cycles (24.8 ns)                     bench
                                       24 cycles
   Throughput                          one update per          4.0 cycles per update                   bench, workload
                                       4 cycles                                                        run
   Static IR drop                      at most 3% a rail       VDD 2.61%, VSS 2.33% (estimate)         sign-off ir
   Feed points                         M7, 40 um pitch a rail  35 a rail, all on a 40 um lattice       flow, sign-off ir
   Layers above M7 in the GDS          none                    0 shapes on V7, M8, V8, M9              own layer and mask
                                                                                                       checks
   Outline                             48,653 to 48,654 um2,   die 270.162 x 180.090 um, core 265.842  sign-off goals,
                                       3:2                     x 175.770 um                            frozen
   Starting utilization                52%                     51.9% at the floorplan, 53.2% final     flow, own script
   DRC, LVS, router                    clean                   0 judged markers, LVS pass, 0           sign-off drc, lvs,
                                                               violations; every window read on 1.1    routing
                                                               (run R13), every window of the ECO's
                                                               nets on 1.2 (run R17)
   Cells                               at most 1.5 x 36,000    17,611 synthesized, 23,349 placed       sign-off size
   Spare cells                         reach of 30 um          50 clusters, 800 cells, 7 used;         own spare check
                                                               farthest logic cell 29.3 um
   Coverage                            90% of lines and        100% and 100%                           sign-off coverage
                                       branches
   Mutants                             26 of 30, 14 of 20      28 of 30, 20 of 20                      sign-off mutants
   Timing models against the block     within 5 ps or 1%       func 2.0 ps (SS), 0.5 ps (FF); shift    own model check
                                                               2.1 ps, 0.5 ps
   ==================================  ======================  ======================================  ==================

Sign-off also holds the ECO to release 1.1 (run R18). It adds, removes, moves
or resizes 0 cells and reroutes 18 nets (sign-off frozen and goals). The base
layers, pins, outline and clock tree are equal to those of 1.1. The masks M1 to
M5 and V1 to V4 change, and every other layer and every cell are equal (own
mask check). The 24,789 untouched nets and both supply nets are wired as in
1.1 (own wiring check).

5 Release 1.3
=============

Release 1.3 is commit c52f245, the 1 GHz grade of release 1.2. It has the same
function, latency in cycles, ports, pins, pin order and outline, at a 1000 ps
clock with the port budgets of 450 ps (``upd_*``) and 500 ps (``tob_*``)
(integration notes, section 10). It is the RTL of release 1.2 with no patch of
its own, and synthesis at 1000 ps in LVT met the period at the trial placement
(run R19). Its configuration is ``signoff/price_index_1g.toml``, its make rules
and design file are in ``grade/``, its settings and functional SDC are
``flow/settings_1g.mk`` and ``constraints/1g/func.sdc``, and its build is under
``build/1g``. Its timing models are written with the router timing a gate's
inputs on one net one by one, as sign-off's timer does (run R22). Its views are
in ``handoff/1g/`` (LEF and pin order equal to 1.1's), and ``make 1g-handoff``
builds them with the GDS, netlist and SPEF. Its layer digest
(``handoff/1g/price_index_layers.digest``, from the GDS of run R19) is checked
by ``make signoff``, and run R25 rebuilt the grade to that GDS byte for byte.
Releases 1.1 and 1.2 stay as released.

Release 1.3 is signed off. It passes the whole sign-off, its release bars with
nothing open and every own check of the project (run R23, commit c52f245, from
a clean checkout). The figures below come from run R23, ``make signoff`` from a
clean checkout of commit c52f245, which built the grade after releases 1.1 and
1.2. They equal those of runs R19 and R21, but for the setup slack in mode
shift, which is taken from the report of run R25.

.. table:: Figures of release 1.3 (run R23)

   ==================================  ======================  ======================================  ==================
   Target                              Limit                   Measured                                Source
   ==================================  ======================  ======================================  ==================
   Power on the workload               none                    179.0 mW (estimate)                     sign-off power
   Clock                               1000.0 ps               met in func at SS, TT, FF               sign-off slack
   Setup at SS, 0.63 V, 100 C, 5% OCV  slack >= 0              +54.4 ps (func), +4.651 ns (shift,      sign-off slack
                                                               run R25)
   Hold at SS and FF                   slack >= 0              +33.1 ps at SS, +10.3 ps at FF          sign-off slack
   Uncertainty, setup and hold         37 ps, 8 ps             as constrained                          sign-off sdc
   Port budgets                        ``upd_*`` 450 ps,       as constrained                          sign-off sdc
                                       ``tob_*`` 500 ps
   Timing exceptions                   each with a reason      4, the case analyses of the test pins,  sign-off
                                                               as in 1.2                               exceptions
   Clock insertion delay               at most 350 ps          296.2 ps func, 297.2 ps shift (SS)      own clock script
   Clock skew                          at most 80 ps           37.1 ps (SS)                            own clock script
   Port registers' clock arrival       within 5% of the        15.1 ps (SS), 17.5 ps (FF)              sign-off clocks
                                       period of the mean
   SLVT cells                          at most 25%             0%                                      own utilization
                                                                                                       script
   Update-to-output latency            fixed, at most          20 cycles (20.0 ns)                     bench
                                       24 cycles
   Throughput                          one update per          4.0 cycles per update                   bench, workload
                                       4 cycles                                                        run
   Static IR drop                      at most 3%, SRAM power  VDD 2.88% (20.1 mV), VSS 2.65%          sign-off ir
                                       x 1000/805.66           (estimate)
   Feed points                         M7, 40 um pitch a rail  35 a rail, the points of release 1.1    flow, sign-off ir
   Layers above M7 in the GDS          none                    0 shapes                                own layer and mask
                                                                                                       checks
   Outline                             48,653 to 48,654 um2,   die 270.162 x 180.090 um, core 265.842  sign-off goals,
                                       3:2                     x 175.770 um (1.1's); ports, pins, pin  frozen
                                                               order and outline equal to 1.1
   Starting utilization                reported                51.9% at the floorplan, 53.2% final     flow, own script
   DRC, LVS, router                    clean                   0 judged markers, LVS pass, 0           sign-off drc, lvs,
                                                               violations; 512 of 532 windows read     routing
                                                               (runs R20, R22, R26, R31, R34)
   Cells                               at most 1.5 x 36,000    17,574 synthesized, 23,601 placed       sign-off size
   Spare cells                         reach of 30 um          50 clusters, 800 cells; 28.8 um         own spare check
   Coverage                            90% of lines and        100% and 100%                           sign-off coverage
                                       branches
   Mutants                             26 of 30, 14 of 20      28 of 30, 20 of 20                      sign-off mutants
   Timing models against the block     within 5 ps or 1%       func 1.7 ps (SS), 0.3 ps (FF); shift    own model check
                                                               1.8 ps, 0.4 ps (runs R22, R23)
   ==================================  ======================  ======================================  ==================

6 Release 1.4
=============

Release 1.4 is commit a8c57b3, the narrow derivative of release 1.2 for a slot
230 um wide. It has the same function, latency, ports, pin order, clocks, port
budgets and modes at 805.66 MHz in a die of 229.986 x 180.090 um (41,418 um2),
85% of the area of release 1.1. The west and east pins keep the layers and y
positions of release 1.1, the east edge moves 40.176 um west, and the south
group moves 20.112 um west with ``clk`` at the new middle (integration notes,
section 11). It is the RTL of release 1.2 with no patch of its own, laid out
with LB in the notch of the root column and channels derived from their logic
and the macro pins that face them (specification, section 6.9). Its
configuration is ``signoff/price_index_compact.toml``, with the feed points
``signoff/power_sources_compact.toml``, and its make rules and design file are
in ``derivative/``. Its settings are ``flow/settings_compact.mk`` over the
block's, it reads the block's SDC, and its build is under ``build/compact``.
Its views are in ``handoff/compact/``, and ``make compact-handoff`` builds them
with the GDS, netlist and SPEF. Its layer digest
(``handoff/compact/price_index_layers.digest``, from the GDS of run R24) is
checked by ``make signoff``. Releases 1.1, 1.2 and 1.3 stay as released.

Release 1.4 is signed off. It passes the whole sign-off, its release bars with
nothing open and every own check of the project (run R25, commit a8c57b3, from
a clean checkout). Its global route ends with no overflow edge. The commits
after a8c57b3 change documents, run records, pictures and one make function
that writes the same source copies, and CI passed on the last of them.

The figures below come from run R25, ``make signoff`` from a clean checkout of
commit a8c57b3, which built the derivative after releases 1.1 to 1.3. They
equal those of run R24.

.. table:: Figures of release 1.4 (run R25)

   ==================================  ======================  ======================================  ==================
   Target                              Limit                   Measured                                Source
   ==================================  ======================  ======================================  ==================
   Power on the workload               none                    144.5 mW (estimate)                     sign-off power
   Clock                               1241.2 ps               met in func at SS, TT, FF               sign-off slack
   Setup at SS, 0.63 V, 100 C, 5% OCV  slack >= 0              +72.3 ps (func), +4.586 ns (shift)      sign-off slack
   Hold at SS and FF                   slack >= 0              +37.5 ps at SS, +12.7 ps at FF          sign-off slack
   Uncertainty, setup and hold         37 ps, 8 ps             as constrained                          sign-off sdc
   Port budgets                        ``upd_*`` 560 ps,       as constrained                          sign-off sdc
                                       ``tob_*`` 620 ps
   Timing exceptions                   each with a reason      4, the case analyses of the test pins,  sign-off
                                                               as in 1.2                               exceptions
   Clock insertion delay               at most 350 ps          307.7 ps func, 302.2 ps shift (SS)      own clock script
   Clock skew                          at most 80 ps           40.4 ps (SS)                            own clock script
   Port registers' clock arrival       within 5% of the        19.2 ps (SS), 12.0 ps (FF)              sign-off clocks
                                       period of the mean
   SLVT cells                          at most 25%             0%                                      own utilization
                                                                                                       script
   Update-to-output latency            fixed, at most          20 cycles (24.8 ns)                     bench
                                       24 cycles
   Throughput                          one update per          4.0 cycles per update                   bench, workload
                                       4 cycles                                                        run
   Static IR drop                      at most 3% a rail       VDD 2.24% (15.7 mV), VSS 2.27%          sign-off ir
                                                               (estimate)
   Feed points                         M7, 40 um pitch a rail  30 a rail, all on a 40 um lattice       flow, sign-off ir
   Layers above M7 in the GDS          none                    0 shapes                                own layer and mask
                                                                                                       checks
   Outline                             the slot's, at most     die 229.986 x 180.090 um (41,418 um2,   sign-off goals,
                                       41,421 um2              85% of 1.1's), core 225.666 x           frozen
                                                               175.770 um; ports and pin order of 1.1
   Starting utilization                reported                61.1% at the floorplan, 62.5% final     flow, own script
   DRC, LVS, router                    clean                   0 judged markers, LVS pass, 0           sign-off drc, lvs,
                                                               violations; 401 of 437 windows read     routing
                                                               (runs R26, R31, R34)
   Cells                               at most 1.5 x 36,000    17,611 synthesized, 23,029 placed       sign-off size
   Spare cells                         reach of 30 um          46 clusters, 736 cells; 24.2 um         own spare check
   Coverage                            90% of lines and        100% and 100%                           sign-off coverage
                                       branches
   Mutants                             26 of 30, 14 of 20      28 of 30, 20 of 20                      sign-off mutants
   Timing models against the block     within 5 ps or 1%       func 1.8 ps (SS), 0.5 ps (FF); shift    own model check
                                                               2.1 ps, 0.9 ps
   ==================================  ======================  ======================================  ==================

7 Release 1.5
=============

Release 1.5 is commit 3b715e0, release 1.2 with gated SRAM clocks and a record
read of one bank a frame. It has the same function, latency, ports, pins, pin
order, outline, clocks, port budgets and modes at 805.66 MHz, and draws
100.2 mW on the workload against 144.7 mW (integration notes, section 12). It
is the RTL of release 1.2 with two patches of its own in ``lowpower/lp/``. The
first puts an LVT clock gate in front of each of the 24 SRAM clock pins,
enabled by the macro's ``ce_in``, and the second reads the records of one bank
a frame (specification, section 6.10). Its configuration is
``signoff/price_index_lp.toml`` and its make rules are ``lowpower/lp.mk``. Its
settings are ``flow/settings_lp.mk`` over the block's, it reads the block's
SDC, and its build is under ``build/lp``. Its views are in ``handoff/lp/`` (LEF
and pin order equal to 1.1's), and ``make lp-handoff`` builds them with the
GDS, netlist and SPEF. Its layer digest
(``handoff/lp/price_index_layers.digest``, from the GDS of run R29) is checked
by ``make signoff``. Releases 1.1 to 1.4 stay as released.

Release 1.5 is signed off. It passes the whole sign-off with the power goal,
its release bars with nothing open and every own check of the project (run
R30, commit 3b715e0, from a clean checkout). It draws 100.2 mW on the
workload, 31% less than release 1.2 and under the goal of at most 120.0 mW.

The figures below come from run R30, ``make signoff`` from a clean checkout of
commit 3b715e0, which built release 1.5 after releases 1.1 to 1.4. They equal
those of run R29. The setup slack in mode shift is taken from the sign-off of
the rebuilt release 1.5 in run R34, which reads +4.597 ns at SS, +4.709 ns at
TT and +4.767 ns at FF.

.. table:: Figures of release 1.5 (run R30)

   ==================================  ======================  ======================================  ==================
   Target                              Limit                   Measured                                Source
   ==================================  ======================  ======================================  ==================
   Power on the workload               at most 120.0 mW        100.2 mW (estimate), 31% under 1.2's    sign-off power
                                                               144.7 mW
   Clock                               1241.2 ps               met in func at SS, TT, FF               sign-off slack
   Setup at SS, 0.63 V, 100 C, 5% OCV  slack >= 0              +82.1 ps (func), +4.597 ns (shift,      sign-off slack
                                                               run R34)
   Hold at SS and FF                   slack >= 0              +34.2 ps at SS, +16.1 ps at FF          sign-off slack
   Uncertainty, setup and hold         37 ps, 8 ps             as constrained                          sign-off sdc
   Port budgets                        ``upd_*`` 560 ps,       as constrained                          sign-off sdc
                                       ``tob_*`` 620 ps
   Timing exceptions                   each with a reason      4, the case analyses of the test pins,  sign-off
                                                               as in 1.2                               exceptions
   Clock insertion delay               at most 350 ps          297.6 ps func, 294.6 ps shift (SS),     own clock script
                                                               SRAM pins included
   Clock skew                          at most 80 ps           38.1 ps (SS); SRAM clock pins' slew     own clock script
                                                               39.2 ps (SS), 26.1 ps (TT)
   Port registers' clock arrival       within 5% of the        13.4 ps (SS), 11.9 ps (FF)              sign-off clocks
                                       period of the mean
   SLVT cells                          at most 25%             0%                                      own utilization
                                                                                                       script
   Update-to-output latency            fixed, at most          20 cycles (24.8 ns)                     bench
                                       24 cycles
   Throughput                          one update per          4.0 cycles per update                   bench, workload
                                       4 cycles                                                        run
   Static IR drop                      at most 3% a rail       VDD 1.80% (12.6 mV), VSS 1.69%          sign-off ir
                                                               (estimate)
   Feed points                         M7, 40 um pitch a rail  the block's 35 a rail                   flow, sign-off ir
   Layers above M7 in the GDS          none                    0 shapes                                own layer and mask
                                                                                                       checks
   Outline                             release 1.1's die       die 270.162 x 180.090 um, core 265.842  sign-off goals,
                                                               x 175.770 um (1.1's); ports, pins, pin  frozen
                                                               order and outline equal to 1.1
   Starting utilization                52%                     51.9% at the floorplan, 53.1% final     flow, own script
   DRC, LVS, router                    clean                   0 judged markers, LVS pass, 0           sign-off drc, lvs,
                                                               violations; 427 of 532 windows read     routing
                                                               (runs R29, R31, R34)
   Cells                               at most 1.5 x 36,000    17,431 synthesized, 22,734 placed       sign-off size
   Spare cells                         reach of 30 um          50 clusters, 800 cells; 28.5 um         own spare check
   Coverage                            90% of lines and        100% and 100%                           sign-off coverage
                                       branches
   Mutants                             26 of 30, 14 of 20      28 of 30, 20 of 20 with the gated       sign-off mutants
                                                               clock bench; 27 and 19 by the locked
                                                               testbench alone
   Timing models against the block     within 5 ps or 1%       func 1.2 ps (SS), 0.3 ps (FF); shift    own model check
                                                               1.4 ps, 0.3 ps
   ==================================  ======================  ======================================  ==================

8 Release 1.6
=============

Release 1.6 is commit 44b957e, the 1 GHz grade of release 1.3 with gated SRAM
clocks and a record read of one bank a frame. It has the same function,
latency (20.0 ns), ports, pins, pin order, outline, clocks, port budgets and
modes at 1000 ps, and draws 123.8 mW on the workload against 179.0 mW
(integration notes, section 13). It is release 1.5's copy with no patch of its
own. Both forms of the record read met their gate enables at 1000 ps on the
placed trial, and the one-bank form was chosen (specification, section 6.11).
Its configuration is ``signoff/price_index_1g_lp.toml``, and its make rules and
design file are ``lowpower/1g_lp.mk`` and ``lowpower/1g_lp/design.json``. Its
settings are ``flow/settings_1g_lp.mk`` over the grade's, it reads the grade's
SDC on release 1.1's grid, and its build is under ``build/1g_lp``. Its views
are in ``handoff/1g_lp/`` (LEF and pin order equal to 1.3's), and
``make 1g-lp-handoff`` builds them with the GDS, netlist and SPEF.
``make 1g-lp-enable-paths`` reports the gate enables and the grade's groups,
and on the final layout also hold at FF at the enables and macro inputs. No
layer digest of release 1.6 is committed, and the five layer digests that
``make signoff`` checks are those of releases 1.1 to 1.5 (run R33). Releases
1.1 to 1.5 stay as released.

Release 1.6 is signed off. It passes the whole sign-off with the power goal,
its release bars with nothing open and every own check of the project (run
R33, commit 44b957e, from a clean checkout). It draws 123.8 mW on the
workload, 31% less than release 1.3 and under the goal of at most 140.0 mW,
and its global route ends with no gcell edge over the reserve. The commits
after 44b957e change documents, run records and report excerpts, and add the
mutant proofs on release 1.5's copy (``make formal-mutants-lp``), which run
outside CI. The release's RTL, patches, settings and flow scripts are
unchanged.

The figures below come from run R33, ``make signoff`` from a clean checkout of
commit 44b957e, which built release 1.6 after releases 1.1 to 1.5. They equal
those of run R32.

.. table:: Figures of release 1.6 (run R33)

   ==================================  ======================  ======================================  ==================
   Target                              Limit                   Measured                                Source
   ==================================  ======================  ======================================  ==================
   Power on the workload               at most 140.0 mW        123.8 mW (estimate), 31% under 1.3's    sign-off power
                                                               179.0 mW
   Clock                               1000.0 ps               met in func at SS, TT, FF               sign-off slack
   Setup at SS, 0.63 V, 100 C, 5% OCV  slack >= 0              +39.5 ps (func), +4.645 ns (shift)      sign-off slack
   Hold at SS and FF                   slack >= 0              +32.9 ps at SS, +12.7 ps at FF          sign-off slack
   Uncertainty, setup and hold         37 ps, 8 ps             as constrained                          sign-off sdc
   Port budgets                        ``upd_*`` 450 ps,       as constrained                          sign-off sdc
                                       ``tob_*`` 500 ps
   Timing exceptions                   each with a reason      4, the case analyses of the test pins,  sign-off
                                                               as in 1.2                               exceptions
   Clock insertion delay               at most 350 ps          313.2 ps func, 310.4 ps shift (SS),     own clock script
                                                               SRAM pins included
   Clock skew                          at most 80 ps           36.7 ps (SS); SRAM clock pins' slew     own clock script
                                                               39.0 ps (SS), 26.1 ps (TT)
   Port registers' clock arrival       within 5% of the        17.9 ps (SS), 9.7 ps (FF)               sign-off clocks
                                       period of the mean
   SLVT cells                          at most 25%             0%                                      own utilization
                                                                                                       script
   Update-to-output latency            fixed, at most          20 cycles (20.0 ns)                     bench
                                       24 cycles
   Throughput                          one update per          4.0 cycles per update                   bench, workload
                                       4 cycles                                                        run
   Static IR drop                      at most 3%, SRAM power  VDD 2.24% (15.7 mV), VSS 2.08%          sign-off ir
                                       x 1000/805.66           (estimate)
   Feed points                         M7, 40 um pitch a rail  the block's 35 a rail                   flow, sign-off ir
   Layers above M7 in the GDS          none                    0 shapes                                own layer and mask
                                                                                                       checks
   Outline                             release 1.1's die       die 270.162 x 180.090 um, core 265.842  sign-off goals,
                                                               x 175.770 um (1.1's); ports, pins, pin  frozen
                                                               order and outline equal to 1.1
   Starting utilization                reported                51.9% at the floorplan, 53.0% final     flow, own script
   DRC, LVS, router                    clean                   0 judged markers, LVS pass, 0           sign-off drc, lvs,
                                                               violations; 426 of 532 windows read     routing
                                                               (runs R32, R34)
   Cells                               at most 1.5 x 36,000    17,645 synthesized, 23,056 placed       sign-off size
   Spare cells                         reach of 30 um          50 clusters, 800 cells; 28.5 um         own spare check
   Coverage                            90% of lines and        100% and 100%                           sign-off coverage
                                       branches
   Mutants                             26 of 30, 14 of 20      28 of 30, 20 of 20 with the gated       sign-off mutants
                                                               clock bench; 27 and 19 by the locked
                                                               testbench alone
   Timing models against the block     within 5 ps or 1%       func 1.3 ps (SS), 0.3 ps (FF); shift    own model check
                                                               1.3 ps, 0.4 ps
   ==================================  ======================  ======================================  ==================

9 Sign-off runs
===============

The table below gives the sign-off runs of every release, with their commits,
commands and verdicts.

.. table:: Sign-off runs

   =========  ====  =======  ==============================================  ==============================================
   Release    Run   Commit   Command                                         Verdict
   =========  ====  =======  ==============================================  ==============================================
   1.0        R09   f333f5d  ``make signoff``, then ``--record``             SIGNOFF PASS, own checks PASS
   1.0        R10   3f059b6  ``make signoff``                                SIGNOFF PASS, own checks PASS
   1.0        R10   3f059b6  ``signoff run signoff/price_index.toml          SIGNOFF PASS, nothing open
                             --release``
   1.1        R11   b477c57  ``make signoff``, then ``--record``             SIGNOFF PASS with record renewed, own checks
                                                                             PASS
   1.1        R14   01ae85b  ``make signoff``                                SIGNOFF PASS, own checks PASS
   1.1        R14   01ae85b  ``signoff run signoff/price_index.toml          SIGNOFF PASS, nothing open
                             --release``
   after 1.1  R16   7c45b69  ``make signoff``                                SIGNOFF PASS, own checks PASS, GDS equal to
                                                                             R14's
   1.2        R18   cfad222  ``make signoff`` (1.1 and the ECO)              SIGNOFF PASS twice, own checks PASS on both
                                                                             layouts
   1.2        R18   cfad222  ``--release`` on both configurations            SIGNOFF PASS twice, nothing open
   1.3        R19   806784c  ``signoff run signoff/price_index_1g.toml       SIGNOFF PASS, own timing model check missed
                             --record``
   1.3        R21   2fc4ddf  ``make signoff`` (1.1, the ECO and the grade)   SIGNOFF PASS three times; own checks PASS on
                                                                             1.1 and 1.2, timing model check missed on the
                                                                             grade; GDS of 1.1 and 1.2 equal to R14's and
                                                                             R18's
   1.3        R21   2fc4ddf  ``signoff run signoff/price_index_1g.toml       SIGNOFF PASS, nothing open
                             --release``
   1.3        R22   ed6f9ef  ``make 1g-signoff`` (models timed as sign-off   SIGNOFF PASS, own checks PASS
                             times them)
   1.3        R23   c52f245  ``make signoff`` (1.1, the ECO and the grade)   SIGNOFF PASS three times, own checks PASS on
                                                                             all three; GDS of 1.1, 1.2 and the grade equal
                                                                             to R14's, R18's and R19's
   1.3        R23   c52f245  ``signoff run signoff/price_index_1g.toml       SIGNOFF PASS, nothing open
                             --release``
   1.4        R24   a8c57b3  ``signoff run signoff/price_index_compact.toml  SIGNOFF PASS, own checks PASS
                             --record``, ``make compact-own-checks``
   1.4        R25   a8c57b3  ``make signoff`` (1.1, the ECO, the grade and   SIGNOFF PASS four times, own checks PASS on
                             the derivative)                                 all four; GDS of 1.1, 1.2, 1.3 and 1.4 equal
                                                                             to R14's, R18's, R19's and R24's
   1.4        R25   a8c57b3  ``signoff run signoff/price_index_compact.toml  SIGNOFF PASS, nothing open
                             --release``
   1.4        R26   a8c57b3  seeded ``--only drc`` runs of the derivative    every run PASS; 365 of 437 and 498 of 532
                             and the grade                                   windows read
   1.5        R27   b04920c  gates alone: whole sign-off of a trial build    SIGNOFF FAIL on the scan_en tree's slew;
                                                                             electrical, slack and clocks PASS after the
                                                                             ECO; 108.3 mW
   1.5        R28   4132339  one-bank read: function, model, placed trial    function PASS; the decoded select 1 edge over
                             and first pass                                  at global route, the one-hot select none
   1.5        R29   4132339  ``make lp-signoff-record``,                     SIGNOFF PASS, own checks PASS, 100.2 mW
                             ``make lp-own-checks``
   1.5        R30   3b715e0  ``make signoff`` (1.1, the ECO, the grade, the  SIGNOFF PASS five times, own checks PASS on
                             derivative and 1.5)                             all five; GDS of 1.1 to 1.4 equal to R14's,
                                                                             R18's, R19's and R24's, and 1.5's to R29's
   1.5        R30   3b715e0  ``signoff run signoff/price_index_lp.toml       SIGNOFF PASS, nothing open
                             --release``
   1.5        R31   3b715e0  seeded ``--only drc`` runs of 1.5, the          every run PASS; 280 of 532, 388 of 437 and
                             derivative and the grade                        507 of 532 windows read
   1.6        R32   7df4566  placed trials of both record reads,             SIGNOFF PASS, own checks PASS, 123.85 mW, 0
                             ``make 1g-lp-signoff-record``,                  gcell edges over
                             ``make 1g-lp-own-checks``
   1.6        R33   44b957e  ``make signoff`` (1.1, the ECO, the grade, the  SIGNOFF PASS six times, own checks PASS on all
                             derivative, 1.5 and 1.6)                        six; GDS of 1.1 to 1.5 equal to R14's, R18's,
                                                                             R19's, R24's and R29's, and 1.6's to R32's
   1.6        R33   44b957e  ``signoff run signoff/price_index_1g_lp.toml    SIGNOFF PASS, nothing open
                             --release``
   1.6        R34   44b957e  seeded ``--only drc`` runs of 1.6, 1.5, the     every run PASS; 426 of 532, 427 of 532, 401 of
                             derivative and the grade                        437 and 512 of 532 windows read
   =========  ====  =======  ==============================================  ==============================================

10 State and open items
=======================

10.1 Closed
-----------

The work below is closed:

- the specification and review tables, both Murphi models and the reference
  model
- the RTL at full size with NUM_INSTRUMENTS = 64, and the testbench with ten
  runs (twelve on the patched copy)
- the constraints of both modes with their exceptions named, and the flow from
  synthesis to GDS with scan, spare cells, clock tree, routing, ECO and
  hand-off views
- the fixed outline, the feed lattice, and the timing models of both modes
  with their clock tree arcs held to the block (run R15)
- the base-layer and layer digests of 1.1 and 1.2, and the removal-flag ECO of
  release 1.2 with its own sign-off, masks and views (runs R17 and R18)
- every DRC window of the release 1.1 layout, read by seeded sign-off runs
  (run R13)
- the 1 GHz grade's trial, grid, layout, views, own checks and sign-off (runs
  R19, R22 and R23), and the layer digest of release 1.3 checked by
  ``make signoff``
- the narrow derivative's floorplan, grid, layout, views, own checks and
  sign-off (runs R24 and R25), and the layer digest of release 1.4
- release 1.5's gates, one-bank record read, read-data and gated clock
  benches, layout, views, own checks, power record and sign-off (runs R27 to
  R30), and the layer digest of release 1.5
- release 1.6's enable budgets of both record-read forms, layout with no
  global-route overflow, grid, views, own checks, power record and sign-off
  (runs R32 and R33)

The items in the rest of this section are still open, or are weak points of a
release, with their figures and the runs that measured them.

10.2 Every release
------------------

- The sign-off DRC reads 107 of the die's 532 windows a run, drawn with a
  strong bias toward the logic channels. Run R13 read all 532 windows of the
  release 1.1 layout over 186 runs, and run R17 the six windows that the ECO's
  nets cross on the 1.2 layout, each run with no judged marker. The ECO adds
  two markers of the stock rule M4.S.3 (tip-to-tip spacing) in window 18,13,
  between a new M4 via pad of net ``net2003`` and a pad of the VDD grid. The
  sign-off counts such markers in every stock block and does not judge them.
  ASAP7 has no antenna rules and no device-level LVS deck.
- Two mutants of the default draw are counted as survivors by the sign-off
  check (28 of 30 caught), on the released RTL, on the patched copy and on the
  grade's copy, which equals the patched one. Neither can be seen at the
  ports. The six survivors of the draws of the default and of seeds 3 and 4
  have a formal proof from reset that no output or macro pin changes, on the
  released RTL (``make formal-mutants``, run R03), on the patched copy
  (``make formal-mutants-eco1``) and on release 1.5's copy
  (``make formal-mutants-lp``, run R34). Among them is ``c_insert`` inverted,
  which ``d_insert`` now reads. The proofs hold the scan pins low.
- The LEF abstract obstructs the whole die on every layer from M1 to M7, so the
  chip routes nothing over the block.
- A full global route that finds no overflow writes no congestion markers, and
  its report then keeps those of the route before it (run R27). The global
  route stage now drops them before it routes again. The second full route
  that run R24 tried on the derivative's MP select levers may have read such
  old markers. Its logs are gone, so that lever's reading is not confirmed.

10.3 Releases 1.1 and 1.2
-------------------------

- The masks of release 1.2 include M1, because the vias onto the cells' M1
  pins carry their own M1 enclosures. No M1 wire or cell changes.
- The project's own proof of the 1.2 netlist against the patched RTL pairs the
  spare flop with ``u_ingress.d_insert`` by name, from the register list that
  the ECO writes. Without it the proof finds no partner for the flop and ends
  with no answer. Sign-off's equiv and rtl checks need no such help.
- Margins of the 805.66 MHz block are thin, with 13.1 ps of hold at FF
  (12.6 ps on 1.1), 0.39 points of static drop on VDD, and 0.7 um of spare
  reach at the north end of channel leaf2:leaf3 (runs R14 and R18). SRAM
  paths, power and drop are estimates.

10.4 Release 1.3
----------------

- The grade's models follow sign-off's timer, which times a gate's inputs on
  one net one by one. A timer that times them as switching together (the
  router's default) reads the hold of ``upd_valid`` 19.7 ps stricter at SS and
  the setup of ``scan_en`` in mode shift 10.7 ps stricter (integration notes,
  section 10). Which reading is nearer to silicon was not studied. The models
  of 1.1 and 1.2 were written with that default and agree with their blocks
  within 2.1 ps.
- The grade's global route stage accepts up to four gcell edges one track over
  the 25% reserve (three in the final layout, beside MP1's pin edge and in
  channel B), and the detailed route ends with 0 violations. The
  pointer-select logic of all four MP banks crowds channel A at MP1's pin edge.
- The grade's drop on VDD is 20.1 mV, 0.1 mV over the aim of 20 mV and within
  the limit of 21 mV, and its hold at FF is +10.3 ps. Sixty-one sign-off DRC
  runs (the default draw and 60 seeds) read 512 of the 532 windows of the
  grade's layout with no judged marker (runs R20, R22, R26, R31 and R34). The
  other 20, most at the die's edge and over the SRAM columns, are open.

10.5 Release 1.4
----------------

- The plan places the pointer-select logic of MP2 and MP3 in channel
  mid2:leaf1 of the derivative. It is not met. Every form tried (a region for
  the cells that only MP2 and MP3 feed, strips beside the MP pins, and the
  select split by bank pair in a derivative patch) left one to fifteen gcell
  edges over at global route, where the derivative accepts none, and without
  them the global route ends with none (run R24). The select of all four banks
  stays in channel root:mid1, which is not the derivative's tightest area.
- The derivative's margins are small. Hold at FF is +12.7 ps, its tightest
  global-route area (channel leaf2:leaf3) reads 113% of what detailed routing
  can fill, and small changes upstream, such as BUFx8 in the whole scan enable
  tree, left one edge over (run R24).
- Fifty-seven sign-off DRC runs (the default draw and 56 seeds) read 401 of
  the 437 windows of the derivative's layout with no judged marker (runs R26,
  R31 and R34). The other 36, most at the die's west and east edges and over
  the SRAM columns, are open.

10.6 Release 1.5
----------------

- Release 1.5's gated clock bench is an extra bench of its configuration, and
  an extra bench does not count at a release. The two mutants in the gating
  logic that only it catches (a gate's test pin inverted, an MP enable stuck
  at 1) are survivors for the locked testbench, which catches 27 of 30 and 19
  of 20 alone (run R29). The other two survivors of its draw,
  ``d_instrument[3]`` inverted and ``phase[0]`` inverted in the load of
  ``root_found_q``, are proved to change no output or macro pin on release
  1.5's copy, which release 1.6's equals (``make formal-mutants-lp``, run R34).
- The read-data bench of release 1.5 sees a stale take only when it changes a
  compared record. It misses a take whose effect is masked, a random value that
  happens to equal the held word, and a take two cycles late after another
  read of the same macro. It runs no scan shift. The gated clock bench does not
  check shift mode, and it keeps its own copy of the design's phase counter.
- Release 1.5's hold at FF at the macro inputs (+21.7 ps at the least) was
  timed by the router on the final layout, not by sign-off, whose hold check
  covers every end at once (+16.1 ps at FF, run R29). Its clock tree is 9 ps
  deeper than release 1.2's at SS (297.6 against 288.3 ps), and the trial
  layout of the gates alone read 329.4 ps (run R27), so the insertion delay
  follows the placement with about 50 ps to the limit. The chip balances it by
  the release's own models. Its flow's drop estimate still counts the SRAM
  power of release 1.1 and reads high.
- Twenty-six sign-off DRC runs (the default draw and seeds 1 to 25) read 427
  of the 532 windows of release 1.5's layout with no judged marker, 241 of the
  283 in the logic channels (runs R29, R31 and R34). The other 105 are open.

10.7 Release 1.6
----------------

- Release 1.6's margins at 1 GHz are small. Setup at SS is +39.5 ps and hold
  at FF +12.7 ps (sign-off), and hold at FF at the macro inputs, timed by the
  router on the final layout, is +13.6 ps at the least (MP2 ``wd_in[80]``, run
  R32).
- Its global route ends with no edge over the reserve only with the anchor
  select's and the MP read data's cells padded two levels deep and the setup
  repair after the first route in few-cell steps. Its tightest area, at MP1's
  pin edge, reads 109% of what detailed routing can fill. The plan's lever of
  placing MP2's and MP3's pointer select by their pins has no cells to place,
  since synthesis pairs MP0 with MP3 and MP1 with MP2 in every select cell (run
  R32).
- Its enable budgets on the placed trial rest on an estimate of the gates'
  delay at the macros' clock pins (40 ps of clock slew, placed loads). The
  final layout's enables meet setup by +82.6 ps at the least (run R32).
- The own clock check's worst clock slew is 116.9 ps at SS (107.3 ps at TT) at
  the input of a leaf buffer of the tree, a pin that sign-off's 60 ps limit at
  TT does not judge (41.3 ps at the sinks). Release 1.1 reads 93.1 ps
  (85.8 ps) there.
- Its gated clock bench and mutants stand as those of release 1.5
  (section 10.6).
- Twenty-three sign-off DRC runs (the default draw and seeds 1 to 22) read 426
  of the 532 windows of release 1.6's layout with no judged marker, 245 of the
  283 in the logic channels (runs R32 and R34). The other 106 are open.
