.. ----------------------------------------------------------------------------
.. r23_release_1_3.rst
.. Run record: make signoff of releases 1.1, 1.2 and 1.3 from a clean checkout
.. ----------------------------------------------------------------------------

==============================================
R23: Release 1.3 from a Clean Checkout, Closed
==============================================

The run started at 07:22 UTC on 25 December 2026 in a fresh clone of commit
c52f245, with an empty build folder and the locked limits beside it. The two
commands below ran one after the other on the same build, in 51.6 and
6.4 minutes; seeded DRC runs of the grade (run R22) shared the machine.

.. code-block:: text

   make signoff
   signoff run signoff/price_index_1g.toml --release --out build/signoff/release_1g

``make signoff`` ended with exit 0: every own check passed on all three
layouts, and each sign-off passed.

1 Releases 1.1 and 1.2
======================

Both GDS equal those of runs R14 and R18 byte for byte (SHA-256 5e17e5a5...
and 82236e5a...), and each matched its committed layer digest:

.. code-block:: text

   own checks PASS
   SIGNOFF PASS price_index: 30 passed; not applicable: frozen, antenna, levels, faults
   layer digest PASS: 37 layers, 185 cells of build/flow/13_final.gds equal to handoff/price_index_layers.digest
   layer digest PASS: 37 layers, 185 cells of build/eco1/13_final.gds equal to handoff/eco1/price_index_layers.digest
   own checks PASS
   SIGNOFF PASS price_index_eco1: 31 passed; not applicable: antenna, levels, faults

2 The 1 GHz grade
=================

The grade's GDS (SHA-256 44308272062b5079...) equals that of runs R19 and R21.
Its models are those of run R22, and the own timing model check now passes:

.. code-block:: text

   ... Verdict: EQUIVALENT (exit 0)
   clock tree func SS clk: insertion 296.2 ps (at most 350), skew 37.1 ps (at most 80), worst slew 97.0 ps
   pass  reach          22801 logic cells, farthest 28.8 um (_19759_ to spare_c27), at most 30 um, 0 beyond
   reset check netlist: PASS
   timing models PASS
   own checks PASS
   SIGNOFF PASS price_index_1g: 31 passed; not applicable: antenna, levels, faults

The largest differences between the grade's models and its flat timing are
1.7 ps (func) and 1.8 ps (shift) at SS, and 0.3 and 0.4 ps at FF. The sign-off
figures equal run R19's: setup +54.4 ps at SS, hold +10.3 ps at FF, 179.0 mW,
17,574 cells synthesized.

3 Release bars
==============

.. code-block:: text

   PASS  rebuilt      8 of 8 items passed
   PASS  lock         3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS price_index_1g: 31 passed; not applicable: antenna, levels, faults

``signoff/pending`` holds no row.

4 Not checked
=============

The release bars of releases 1.1 and 1.2 were not run again; they passed in
run R18, and their GDS are unchanged. The DRC windows of the grade are counted
in runs R20 and R22.
