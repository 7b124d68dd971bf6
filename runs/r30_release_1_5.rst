.. ----------------------------------------------------------------------------
.. r30_release_1_5.rst
.. Run record: release 1.5 from a clean checkout
.. ----------------------------------------------------------------------------

==============================================
R30: Release 1.5 from a Clean Checkout
==============================================

1 Run
=====

A clean clone of commit 3b715e0 was made beside the locked limits, with its
``build/`` linked to an empty folder, and ``make signoff`` was run in it on
25 December 2026. It rebuilt release 1.1 from the RTL, the release 1.2 ECO on
that layout, the 1 GHz grade, the narrow derivative and release 1.5, each to
GDS and its hand-off views, and ran the project's own scripts and the whole
sign-off on each. It exited 0 after 62 minutes, with seeded DRC runs of run
R31 sharing the machine. ``signoff run signoff/price_index_lp.toml --release``
then ran on the same build.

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
   own checks PASS
   SIGNOFF PASS price_index_lp: 31 passed; not applicable: antenna, levels, faults
   make signoff exit 0 after 62 min

``signoff run signoff/price_index_lp.toml --release --out
build/signoff/release_lp`` then passed in about 8 minutes, with
``signoff/pending`` holding no row. At a release only the locked testbench
counts for mutants and coverage, and it caught 27 of 30 and 19 of 20:

.. code-block:: text

   PASS  rebuilt      8 of 8 items passed
   PASS  frozen       4 of 4 items passed
   PASS  mutants      2 of 2 items passed
         all 90 % (at least 85), 27 of 30 caught (1 others proved equivalent, 1 set aside)
         control 95 % (at least 70), 19 of 20 caught
   PASS  goals        6 of 6 items passed
         power_mw 100.24 (at most 120)
   PASS  record       20 of 20 items passed
   SIGNOFF PASS price_index_lp: 31 passed; not applicable: antenna, levels, faults

2 Results
=========

The five GDS equal those of the runs that released them, byte for byte. The
changes to the shared flow scripts for release 1.5 (the gates put at their
macros' clock pins, the gate taking the place of the macro's clock buffer, the
full global route after repair with the old markers dropped, the removal of
buffers that drive nothing) leave releases 1.1 to 1.4 as they were.

.. table:: GDS of the five releases

   =======  =============================  ===========================
   Release  GDS (sha256, first 16 digits)  Equal to
   =======  =============================  ===========================
   1.1      5e17e5a5291c80f8               run R14
   1.2      82236e5a05985234               run R18
   1.3      44308272062b5079               run R19
   1.4      2169a61a343a4a79               run R24
   1.5      9e0212fb8a6ced1e               run R29
   =======  =============================  ===========================

Every figure of release 1.5 in the run's report equals run R29's: power on
the workload 100.24 mW, setup +82.1 ps, hold +16.1 ps at FF, static drop VDD
12.6 mV (1.80%) and VSS 11.8 mV (1.69%), mutants 28 of 30 and 20 of 20, and
the own clock check 297.6 ps of insertion and 38.1 ps of skew at SS, with the
SRAM clock pins' slew at 39.2 ps (SS) and 26.1 ps (TT).

Not run here: the seeded DRC draws (run R31) and the Murphi models
(``make model``, run R28), which ``make signoff`` does not include.
