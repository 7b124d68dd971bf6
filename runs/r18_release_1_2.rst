.. ----------------------------------------------------------------------------
.. r18_release_1_2.rst
.. Run record: the removal-flag ECO, sign-off and release bars of release 1.2
.. ----------------------------------------------------------------------------

==============================================
R18: Release 1.2
==============================================

Release 1.2 is commit cfad222. The run started at 22:49 UTC on 24 December
2026 in a fresh clone of that commit, with an empty build folder and the locked
limits beside it. The released RTL, testbench and test cases equal the locked
copies, and the removal flag is a patch in ``eco/eco1/`` applied to a copy. The
three commands below ran one after the other on the same build, in 24.9, 6.9
and 7.9 minutes.

.. code-block:: text

   make signoff
   signoff run signoff/price_index.toml --release --out build/signoff/release
   signoff run signoff/price_index_eco1.toml --release --out build/signoff/release_eco1

1 make signoff
==============

The first command rebuilt release 1.1 from the RTL to the GDS and its views,
proved its final netlist equal to the RTL, ran the project's own scripts and
its sign-off. It then made the ECO on that layout, wrote the views of 1.2,
synthesised the patched RTL with the released settings, proved the ECO's
netlist equal to the patched RTL, ran the same scripts on the 1.2 files and the
ECO's sign-off. The lines below are taken from its output.

.. code-block:: text

   flow: 6_spares
   ... Verdict: EQUIVALENT (exit 0)
   clock tree func SS clk: insertion 288.3 ps (at most 350), skew 34.9 ps (at most 80), worst slew 93.1 ps
   pass  reach          22549 logic cells, farthest 29.3 um (rebuffer2273 to spare_c27), at most 30 um, 0 beyond
   pass  chain 0: 64 bits out after 588 cycles, true
   timing models shift FF: PASS
   base digest PASS: 717916 instances, 701 lines equal to handoff/price_index_base.digest
   own checks PASS
   PASS  rebuilt      8 of 8 items passed
   PASS  lock         3 of 3 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF PASS price_index: 30 passed; not applicable: frozen, antenna, levels, faults

The rebuilt 1.1 GDS has SHA-256 5e17e5a5291c80f8..., byte for byte that of
run R14, so the layer digest and the base digest both match before the ECO
edits anything. The ECO's lines follow.

.. code-block:: text

   layer digest PASS: 37 layers, 185 cells of build/flow/13_final.gds equal to handoff/price_index_layers.digest
   eco1: spares and rewiring
   eco1: untouched nets held
   eco1: route of the touched nets
   eco1: new wiring of the touched nets
   eco1: splice into the released database
   eco1: final layout and checks
   eco1: synthesis of the patched RTL
   eco1: equivalence of the final netlist
   ... Verdict: EQUIVALENT (exit 0)
   clock tree func SS clk: insertion 288.3 ps (at most 350), skew 34.9 ps (at most 80), worst slew 93.1 ps
   pass  reach          22549 logic cells, farthest 29.3 um (rebuffer2273 to spare_c27), at most 30 um, 0 beyond, to 50 clusters with unused spares
   pass  spare gates    644 unused gates, 0 inputs untied, 0 outputs in use
   pass  spare flops    50 flops, 0 off a chain, off the ungated clock or with D not tied low (D of the 1 used ones not read)
   used  spares         7 of 800 used by the ECO: 1 AO21x1, 1 AOI22x1, 2 NAND2x1, 2 NOR2x1, 1 SDFHx1
   pass  chain 0: 64 bits out after 588 cycles, true
   timing models shift FF: PASS
   base digest PASS: 717916 instances, 701 lines equal to handoff/price_index_base.digest
   mask comparison PASS: 37 layers, 185 cells of build/eco1/13_final.gds, 9 routing layers changed
   net wiring PASS: every untouched net and special net of build/eco1/13_final.def is wired as in build/flow/13_final.def
   own checks PASS
   PASS  frozen       6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  goals        9 of 9 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF PASS price_index_eco1: 31 passed; not applicable: antenna, levels, faults

2 The ECO
=========

``flow/eco1.py`` found its taps by query: the QN outputs of ``c_insert``,
``d_status[2:0]`` and, through their inverters, ``d_kind[1:0]``, and the two
selects of ``d_look``'s phase-3 mux (``_31529_``, an AO32). It took seven
spares of cluster ``spare_c26``, 9.0 um from ``hold_record[112]``, and logged
each connection, as in the excerpt below.

.. code-block:: text

   eco1: tap phase 3: net net2009
   eco1: tap not phase 3: net net2003
   eco1: spare spare_c26_sdfhx1_0 (SDFHx1_ASAP7_75t_R) at (186.327, 134.595) um, 9.0 um from u_formatter.hold_record\[112\]$_DFF_P_
   eco1: spare_c26_aoi22x1_0/A1: spare_c26_low -> net2009
   eco1: spare_c26_aoi22x1_0/A2: spare_c26_low -> _04361_
   eco1: spare_c26_aoi22x1_0/B1: spare_c26_low -> net2003
   eco1: spare_c26_aoi22x1_0/B2: spare_c26_low -> scan_spare_c26_sdfhx1_0_QN
   eco1: spare_c26_sdfhx1_0/D: spare_c26_low -> eco1_d_insert_next
   eco1: spare_c26_ao21x1_0/Y: open -> eco1_removal
   eco1: u_formatter.hold_record\[112\]$_DFF_P_/D: net2775 -> eco1_removal
   eco1: 7 spares used, 18 nets touched, patched layout written

The spares used are the flop, the AOI22, both NAND2, both NOR2 and the AO21 of
``spare_c26`` (specification, section 6.7). The 18 touched nets are the six new
nets ``eco1_*``, the nine tapped nets (``_00449_``, ``_00450_``,
``_00451_``, ``_04361_``, ``_10513_``, ``_10514_``, ``net2003``,
``net2009`` and the spare flop's ``scan_spare_c26_sdfhx1_0_QN``), the two
tie nets of the cluster and ``net2775``, which keeps its TIELO with no load.
24,770 other nets were held as special wiring with 563,196 shapes, and the
router routed the 16 touched nets with more than one pin in 201 um of M2 to M5
with 0 violations, moving nothing else. No net had to be released from the
hold.

No hold buffer was needed, so no spare BUFx2 is used. The table below gives the
slack of the ECO's paths in the flow's own timing of the same 1.2 layout, on
the flow's parasitics, in the working build before this run (all met).

.. table:: Slack of the ECO's paths

   =================================================  ===========  ==========
   Path                                               Setup, SS    Hold, FF
   =================================================  ===========  ==========
   ``phase`` to the spare flop through the AOI22      +603.0 ps    --
   ``c_insert`` to the spare flop                     --           +38.8 ps
   ``d_status[1]`` to ``hold_record[112]``            +924.5 ps    --
   spare flop to ``hold_record[112]``                 --           +51.0 ps
   scan path into the spare flop                      --           +25.8 ps
   =================================================  ===========  ==========

3 Release bars
==============

Both release runs printed the same list of checks as the runs of ``make
signoff``, and each report gives the release flag set and no check left unrun.
No check was on the pending list, and neither configuration has one.

.. code-block:: text

   $ signoff run signoff/price_index.toml --release --out build/signoff/release
   PASS  rebuilt      8 of 8 items passed, 1 s
   PASS  lock         3 of 3 items passed, 1 s
   PASS  mutants      2 of 2 items passed, 283 s
   PASS  drc          3 of 3 items passed, 409 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS price_index: 30 passed; not applicable: frozen, antenna, levels, faults
   $ signoff run signoff/price_index_eco1.toml --release --out build/signoff/release_eco1
   PASS  rebuilt      8 of 8 items passed, 1 s
   PASS  lock         2 of 2 items passed, 1 s
   PASS  frozen       6 of 6 items passed, 150 s
   PASS  drc          3 of 3 items passed, 470 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS price_index_eco1: 31 passed; not applicable: antenna, levels, faults

The record check of the ECO compared its figures with the rows of
``price_index_eco1`` in runs/signoff.csv and found every one within 2%. Those
rows were written with ``--record`` in the working build at commit 06dc16e, on
a 1.2 GDS byte for byte equal to this run's (SHA-256 82236e5a05985234...).

4 Figures
=========

Both layouts gave the figures in the table below in the sign-off and the own
scripts of this run.

.. table:: Figures of releases 1.1 and 1.2

   =======================================  =======================  =======================
   Figure                                   Release 1.1              Release 1.2
   =======================================  =======================  =======================
   setup slack, func, SS                    +80.5 ps                 +80.5 ps
   setup slack, shift, SS                   +4.63 ns                 +4.63 ns
   hold slack, SS and FF                    +43.4 ps, +12.6 ps       +43.4 ps, +13.1 ps
   clock insertion, func and shift, SS      288.3 ps, 287.3 ps       288.3 ps, 287.3 ps
   clock skew, SS                           34.9 ps                  34.9 ps
   IR drop, VDD                             2.61%                    2.61%
   power                                    144.65 mW                144.65 mW
   synthesized cells                        17,618                   17,611
   placed cells                             23,349                   23,349
   cells added, removed, moved, resized     --                       0, 0, 0, 0
   nets rerouted                            --                       18
   spares used                              0                        7
   wire length                              405,339 um               405,432 um
   vias                                     275,059                  275,114
   DRC stock markers (default draw)         83,767                   83,769
   timing models, largest difference        func 2.0 / 0.5 ps,       func 2.0 / 0.5 ps,
   (SS / FF)                                shift 2.1 / 0.5 ps       shift 2.1 / 0.5 ps
   =======================================  =======================  =======================

The worst hold path at FF is the same in both, from ``upd_data[74]`` to
``u_ingress.in_data[74]``. Its slack rose by 0.5 ps because the port budgets
take their reference register at the mean clock arrival. The ECO's wires move
clock arrivals by hundredths of a ps through coupling, and another register
(``hold_record[103]`` in place of ``hold_record[97]``, as the SDC views show)
becomes the reference. The 17,611 cells are those of the patched RTL's
own synthesis, which only the equivalence check reads; the layout keeps the
cells of 1.1.

5 Masks, wiring and clock tree arcs
===================================

The masks that release 1.2 needs are M1 to M5 and V1 to V4. Every layer below
M1, every cell's own layout and V5, M6, V6 and M7 equal the released 1.1 GDS, as
the check of the 1.2 GDS against ``handoff/price_index_layers.digest`` shows.
M1 changes because each via onto a cell's M1 pin carries its own M1 enclosure.

.. code-block:: text

   masks: mask M1  changed  19/0
   masks: mask V1  changed  21/0
   masks: mask M2  changed  20/0
   ...
   masks: mask V4  changed  45/0
   masks: mask M5  changed  50/0
   masks: unchanged and equal to the release: V5 M6 V6 M7
   net wiring: nets compared   24801
   net wiring: equal           24789
   net wiring: touched         18 listed, 12 changed, 6 new, 0 removed
   net wiring: special nets    2 of 2 equal

The clock tree arcs of the 1.2 timing models equal those of 1.1 within 0.01 ps
in every model (func and shift, SS and FF), and every arc of the func models
within 0.01 ps but the arcs of ``tob_data[112]``, which 1.1 held constant. The
views of 1.2 are in ``handoff/eco1/``. The LEF abstract and the pin order equal
those of 1.1 byte for byte, and the SDC views differ only in the register that
the port budgets take as reference.

6 Seen to fail
==============

On the same build, the targets below showed that each new check fails on a
bad input. Each edits a copy of the released GDS or DEF, or of the list of used
spares, and passes only when the check fails as it must.

.. code-block:: text

   $ make check-layer-digest-bad check-masks-bad check-net-wiring-bad check-spares-eco-bad
   edit: moved an instance of INVx1_ASAP7_75t_R from (253.692, 90.180) um east by 0.054 um
   layer digest of a moved cell: FAIL as expected
   edit: moved a shape on M3 at (0.036, 9.828) um north by 0.072 um
   layer digest: layer 30/0 M3: 280291 shapes committed, 280291 built, hash differs
   layer digest of a moved M3 wire: FAIL as expected
   masks of a moved cell: FAIL as expected
   mask comparison: cell INVx1_ASAP7_75t_R: geometry differs
   masks of a changed cell: FAIL as expected
   mask comparison: layer 80/0 M8: 1 shapes on a removed layer
   masks with a box on M8: FAIL as expected
   net wiring with one path moved: FAIL as expected
   fail  spare_c26_sdfhx1_0: D is not tied low in its cluster
   spare check with spare_c26_sdfhx1_0 left off the list: FAIL as expected
   spare check with u_clock_mux.u_mux on the list: FAIL as expected

The final proof of the ECO fails too where its input is wrong: the 1.1 netlist
against the patched RTL ends with no answer (exit 2), which the proof's script
counts as a failure. CI (``.ci/run``) passed on a clean clone of the same
commit in 314 s, with the summary line ``ci: 8 passed, 0 failed``.

7 What went unchecked
=====================

- The DRC deck ran on 107 of the die's 532 windows in each sign-off. Run R17
  read the six windows that the ECO's nets cross, with no judged marker; the
  ECO adds two markers of the stock rule M4.S.3 in window 18,13, which the
  sign-off does not judge.
- ASAP7 has no antenna rules and no LVS deck. LVS traced the GDS's metal and
  vias to the cells' pins and extracted no device. The SRAMs are black boxes.
- Paths through the SRAMs rest on typical-only views, and the SRAM power is the
  specification's figure, so those slacks, power and drop are estimates.
- Equivalence, the RTL comparison and the final proof held scan_en and
  scan_mode at 0. The final proof of the 1.2 netlist pairs the spare flop with
  ``u_ingress.d_insert`` by name; without that, it ends with no answer.
- The mutant check of the patched copy counted two survivors (28 of 30 on the
  default draw, 28 of 30 on seed 3), none on the ECO's new lines. After this
  run, ``make formal-mutants-eco1`` (commit 7b67753) proved all six
  survivors of the released RTL's draws unobservable on the patched copy too,
  ``c_insert`` inverted among them, and refuted the observable control, as
  ``make formal-mutants`` still does on the released RTL.
- dont_touch is not in the DEF, so no check reads it. The splice cleared it
  on the seven used spares of the released database and on no other cell.
