.. ----------------------------------------------------------------------------
.. r32_1g_lp.rst
.. Run record: release 1.6, trial, closure, sign-off and power record
.. ----------------------------------------------------------------------------

===========================================================
R32: Release 1.6, Trial, Closure, Sign-off and Power Record
===========================================================

Release 1.6 is the 1 GHz grade with release 1.5's gated SRAM clocks and
one-bank record read (specification, section 6.11). This run built it in
``build/1g_lp`` in the main checkout on 26 December 2026, from the level's
first commit (c3891b7) to the flow of commit 7df4566, with the grade's 8
threads, and signed it off with ``make 1g-lp-signoff-record`` and ``make
1g-lp-own-checks``. Trial builds of other settings ran in folders of their
own (``build/1g_lp*``) with 4 or 8 threads; the placement and global route of
the final settings gave the same figures with either. layout_1g_lp.png is the
routed layout (M4 wiring over the SRAM macros).

1 Function
==========

``make 1g-lp-function`` ran the locked testbench with the patch of release 1.2
and its cases on the copy at 1.0 ns: lock, design, bench (16 of 16), coverage
(100% of lines and branches) and mutants passed. The mutants reached 28 of 30
and 20 of 20 with the gated clock bench as an extra bench, and 27 of 30 and 19
of 20 (90.0% and 95.0%) with the locked testbench alone, as on release 1.5's
copy; the survivors are ``d_instrument[3]`` inverted and ``phase[0]`` inverted
in the load of ``root_found_q``. ``make read-data-1g-lp`` passed 12 runs with
the read data of every memory poisoned outside read cycles, and ``make
gating-1g-lp`` passed 6 runs, every macro clocked at exactly its enabled edges
and enabled only in its phases (record read in phase 0). The release's copy
equals release 1.5's file for file (no patch of its own), so the bad copies
of both benches, made from 1.5's copy, are the release's too; ``make
read-data-bad`` and ``make gating-bad`` fail on them in CI.

2 Placed trial
==============

``make 1g-lp-enable-paths`` timed the 24 gate enables and the grade's four
groups on the placed layout at SS with the gates' delay at the macros' clock
pins (40.6 ps late, 36.8 ps early). The one-bank form is the release's copy;
the sixteen-bank form is the copy with release 1.5's gates alone, in a trial
folder (``build/1g_lpg``).

.. table:: Placed timing at SS, slack (ps)

   ================================  ===================  =====================  ===================
   Path                              One-bank, first      One-bank, final        Sixteen-bank, final
                                     settings             settings               settings
   ================================  ===================  =====================  ===================
   worst record gate enable          +100.8 (REC1)        +124.4 (REC1)          +171.5 (REC15)
   worst other gate enable           +160.2 (RP)          +269.5 (MP2)           +190.8 (RP)
   decode into ``a_keyed``           +101.2               +81.0                  +51.2
   record select into hold register  +143.0               +207.0                 +120.0
   lowest-free search                +96.8                +82.4                  +41.1
   MB read into ``prefix_q``         +69.4                +86.0                  +61.1
   worst setup of the block          +41.4                +47.9                  +21.8
   ================================  ===================  =====================  ===================

The reports are committed beside this record:
``r32_1g_lp_enable_paths_6_place.txt`` (one-bank form, final settings) and
``r32_1g_lp_sixteen_bank_enable_paths_6_place.txt`` (sixteen-bank form). The
one-bank form was chosen. The first sixteen-bank trial, with the first
settings, read +192.5 ps at its worst gate enable and +27.0 ps of worst setup.
The place stage's own report, with ideal clocks and no clock slew, read
+72.2 ps on the first settings and +78.7 ps on the final ones.

3 Global route
==============

Each pass's global route (first route, repair, incremental route and, where
the settings ask and markers remain, a full route) gave the edges below. The
markers and the nets on them were read after each pass.

.. code-block:: text

   grade's placement, GROUTE_REROUTE      groute_first 1, groute_incremental 2, groute 3
   + anchor select's first cells padded   2, 2, 1 (MP1's pin edge, x 80.4 um)
   + MP read data's first cells padded    1, 1, 1 (anchor select, 131.1, 91.2 um)
   two levels padded                      0, 2, 1
   two levels, few-cell setup repair      groute_first 0, groute 0
   routability-driven placement           2, 5, 12
   two sites of padding                   5, 5, 6
   three levels padded                    7, 6, 4
   one level, few-cell setup repair       1, 1, 2

On the first pass every net on the overflowing edges (at x 129 to 133 um, y 95
to 96 um in channel B) was an anchor register's output into a first cell of
the anchor select, and no cell that MP read data feeds stood within 8 um. Of
the 504 cells that the four MP banks' read data feed (second attempt), all in
channel root:mid1, 135 AO332 cells take MP0's and MP3's data and 135 AO221
cells MP1's and MP2's, so no cell holds MP2's and MP3's select alone. With two levels padded the repair after the first
route resized 4,421 cells (1,932 up, 2,105 to another Vt) with setup at +18.0
ps before it against a margin of 10 ps.

4 First routed pass and grid
============================

For the drop that decides the grid, the layout of the third attempt (one
level of padding) was routed with one gcell edge allowed for this measurement
alone (those settings were not committed) and went through a whole sign-off
run on release 1.1's grid:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 514 s
   figures: power_mw=123.97 ir_drop_mv=15.716 setup_slack_ns=0.066608 hold_slack_ns=0.014625
   VDD 15.7 mV, VSS 14.6 mV (largest drop of each rail's voltage file)

Both rails stayed under 20 mV, so release 1.1's grid was kept. The flow's
drop estimate with the gated macro power read VDD 17.3 mV and VSS 15.5 mV on
the final placement (``flow: drop``), under its limit of 19.9 mV.

5 Final layout and sign-off
===========================

The final settings routed with 0 router violations (``route``, ``eco`` and
``final``). A first sign-off run failed only on rebuilt views, which were then
committed (handoff/1g_lp), and on the record; ``make 1g-lp-signoff-record``
then ran the whole sign-off with the record:

.. code-block:: text

   PASS  rebuilt      8 of 8 items passed, 1 s
   PASS  slack        33 of 33 items passed, 149 s
   PASS  power        3 of 3 items passed, 276 s
   PASS  mutants      2 of 2 items passed, 292 s
   PASS  ir           2 of 2 items passed, 570 s
   PASS  drc          3 of 3 items passed, 592 s
   PASS  goals        6 of 6 items passed, 0 s
   figures: synth_cells=17645 power_mw=123.85 setup_slack_ns=0.03954 hold_slack_ns=0.012669
   SIGNOFF PASS price_index_1g_lp: 30 passed; not applicable: antenna, levels, faults, record

The largest drops in the run's voltage files are VDD 15.7 mV and VSS 14.5 mV.
The port registers' clocks lie within 17.9 ps (SS) and 9.7 ps (FF) of their
mean, and the worst clock slew at TT is 41.3 ps (at most 60). The default draw
of the DRC deck read 107 of the die's 532 windows with no judged marker. The
GDS has SHA-256 9d1bb5f6...

The own checks passed on the layout (``make 1g-lp-own-checks``):

.. code-block:: text

   clock tree func SS clk: insertion 313.2 ps (at most 350), skew 36.7 ps (at most 80)
   clock tree func TT clk: insertion 232.2 ps, skew 30.0 ps; FF 187.6 ps, 26.8 ps
   SRAM clock slew 39.0 ps (SS), 26.1 ps (TT), 19.2 ps (FF)
   pass  SLVT share    0.00% of 23056 cells (at most 25%), L 9258, R 13798
   pass  reach          22256 logic cells, farthest 28.5 um (hold2375 to spare_c27), at most 30 um
   scan shift: 8 chains pass
   reset check rtl: PASS, reset check netlist: PASS
   timing models: func 1.3 ps (SS), 0.3 ps (FF); shift 1.3 ps, 0.4 ps; PASS
   own checks PASS

The SRAM pins arrive at 279.0 to 299.8 ps at SS, within the registers' 276.5
to 313.2 ps. ``make 1g-lp-enable-paths ENABLE_PATHS_STAGE=13_final`` timed the
enables and macro inputs on the extracted layout: setup at SS at the gates'
enables +82.6 ps at the least (REC3, from LB's read data), hold at FF at the
enables +118.3 ps and at the macro inputs +13.6 ps at the least (MP2
``wd_in[80]``); ``r32_1g_lp_enable_paths_13_final.txt`` beside this record
lists every gate's enable and every macro's worst input.

6 Power record
==============

``scripts/macro_power.py`` read sign-off's instance power reports of this
run and of release 1.3's layout (run R23, rebuilt in run R30):

.. code-block:: text

   group           count           share  1.3 total_mW  1.6 internal_mW  1.6 total_mW
   RB                  1           48.9%         2.851            1.327         1.477
   RP                  1           49.9%         3.032            1.350         1.607
   MB                  1           72.3%         2.879            1.957         2.113
   MP0 to MP3          4  28.2% to 34.0%        11.821            3.393         4.187
   LB                  1           72.2%         2.849            1.954         2.090
   REC0 to REC15      16    1.9% to 2.7%        45.916            1.060         3.137
   all macros         24                        69.348           11.042        14.611
   logic and tree                                6.498                          6.078

The block draws 123.85 mW on the workload (103.16 mW of SRAM estimate, 14.61
mW of macro Liberty power, 6.08 mW of logic and clock tree), 31% less than
release 1.3's 179.01 mW and 16.2 mW under the goal of at most 140.0 mW. The
drop is VDD 15.7 mV (2.24%) and VSS 14.5 mV (2.08%), against release 1.3's
20.1 and 18.5 mV. Power and drop rest on the SRAMs' estimated power and their
Liberty views and are estimates.
