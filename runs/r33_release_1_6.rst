.. ----------------------------------------------------------------------------
.. r33_release_1_6.rst
.. Run record: release 1.6 from a clean checkout
.. ----------------------------------------------------------------------------

==============================================
R33: Release 1.6 from a Clean Checkout
==============================================

1 Run
=====

A clean clone of commit 44b957e was made beside the locked limits, with its
``build/`` linked to an empty folder, and ``make signoff`` was run in it on
26 December 2026. It rebuilt release 1.1 from the RTL, the release 1.2 ECO on
that layout, the 1 GHz grade, the narrow derivative, release 1.5 and release
1.6, each to GDS and its hand-off views, and ran the project's own scripts and
the whole sign-off on each. It exited 0 after 111 minutes, with CI on a clean
clone of a later commit and the seeded DRC runs of run R34 sharing the
machine. A first start of the run was stopped after 3 minutes, when the disk
filled up with the build folders of earlier release runs; those were removed
and the run was started again from an empty folder. ``signoff run
signoff/price_index_1g_lp.toml --release`` then ran on the same build.

.. code-block:: text

   base digest PASS: 717916 instances, 701 lines equal to handoff/price_index_base.digest
   own checks PASS
   SIGNOFF PASS price_index: 30 passed; not applicable: frozen, antenna, levels, faults
   layer digest PASS: 37 layers, 185 cells of build/flow/13_final.gds equal to handoff/price_index_layers.digest
   layer digest PASS: 37 layers, 185 cells of build/eco1/13_final.gds equal to handoff/eco1/price_index_layers.digest
   own checks PASS
   SIGNOFF PASS price_index_eco1: 31 passed; not applicable: antenna, levels, faults
   layer digest PASS: 37 layers, 195 cells of build/1g/13_final.gds equal to handoff/1g/price_index_layers.digest
   own checks PASS
   SIGNOFF PASS price_index_1g: 31 passed; not applicable: antenna, levels, faults
   layer digest PASS: 37 layers, 170 cells of build/compact/13_final.gds equal to handoff/compact/price_index_layers.digest
   own checks PASS
   SIGNOFF PASS price_index_compact: 31 passed; not applicable: antenna, levels, faults
   layer digest PASS: 37 layers, 179 cells of build/lp/13_final.gds equal to handoff/lp/price_index_layers.digest
   own checks PASS
   SIGNOFF PASS price_index_lp: 31 passed; not applicable: antenna, levels, faults
   own checks PASS
   SIGNOFF PASS price_index_1g_lp: 31 passed; not applicable: antenna, levels, faults
   make signoff exit 0 after 111 min

``signoff run signoff/price_index_1g_lp.toml --release --out
build/signoff/release_1g_lp`` then passed in about 9 minutes, with
``signoff/pending`` holding no row. At a release only the locked testbench
counts for mutants and coverage, and it caught 27 of 30 and 19 of 20; the
gating survivor of the draw is a gate's test pin inverted, which the gated
clock bench catches and the locked testbench cannot see:

.. code-block:: text

   PASS  rebuilt      8 of 8 items passed
   PASS  frozen       4 of 4 items passed
   PASS  mutants      2 of 2 items passed
         all 90 % (at least 85), 27 of 30 caught (1 others proved equivalent, 1 set aside)
         control 95 % (at least 70), 19 of 20 caught
   PASS  goals        6 of 6 items passed
         power_mw 123.85 (at most 140)
   PASS  record       20 of 20 items passed
   SIGNOFF PASS price_index_1g_lp: 31 passed; not applicable: antenna, levels, faults

2 Results
=========

The six GDS equal those of the runs that released them, byte for byte. The
changes to the shared flow scripts for release 1.6 (placement padding of the
cells that named registers and macros drive, routability-driven placement as
a setting, options of the setup repair after the first global route, the
enable report) leave releases 1.1 to 1.5 as they were: each new setting is
empty or off in their settings.

.. table:: GDS of the six releases

   =======  =============================  ===========================
   Release  GDS (sha256, first 16 digits)  Equal to
   =======  =============================  ===========================
   1.1      5e17e5a5291c80f8               run R14
   1.2      82236e5a05985234               run R18
   1.3      44308272062b5079               run R19
   1.4      2169a61a343a4a79               run R24
   1.5      9e0212fb8a6ced1e               run R29
   1.6      9d1bb5f6206a14a5               run R32
   =======  =============================  ===========================

Every figure of release 1.6 in the run's report equals run R32's: power on
the workload 123.85 mW, setup +39.5 ps at SS, hold +12.7 ps at FF, setup in
mode shift +4.645 ns, static drop VDD 15.7 mV, 17,645 synthesized and 23,056
placed cells, mutants 28 of 30 and 20 of 20, and the own clock check 313.2 ps
of insertion and 36.7 ps of skew at SS, with the SRAM clock pins' slew at
39.0 ps (SS).

The layer digest of release 1.5 (``handoff/lp/price_index_layers.digest``,
written from run R29's GDS by ``make lp-layer-digest-update``) is new in this
run's ``make signoff``. ``make lp-check-layer-digest-bad`` was seen to fail on
the main checkout's build of release 1.5, on a copy with a moved cell and on a
copy with an M3 wire moved by 0.072 um:

.. code-block:: text

   layer digest FAIL: 16 findings in build/eco_checks/bad/lp_layers/moved_cell.gds against handoff/lp/price_index_layers.digest
   layer digest of a moved cell: FAIL as expected
   layer digest FAIL: 1 finding in build/eco_checks/bad/lp_layers/m3_wire.gds against handoff/lp/price_index_layers.digest
   layer digest of a moved M3 wire: FAIL as expected

Not run here: the seeded DRC draws (run R34) and the Murphi models
(``make model``, run R28), which ``make signoff`` does not include. The
release has no change of the pipeline, so the models are those of release
1.5.
