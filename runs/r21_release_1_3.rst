.. ----------------------------------------------------------------------------
.. r21_release_1_3.rst
.. Run record: make signoff of releases 1.1, 1.2 and 1.3 from a clean checkout
.. ----------------------------------------------------------------------------

==============================================
R21: Release 1.3 from a Clean Checkout
==============================================

The run started at 03:30 UTC on 25 December 2026 in a fresh clone of commit
2fc4ddf, with an empty build folder and the locked limits beside it. The two
commands below ran one after the other on the same build, in 58.1 and
11.5 minutes; DRC runs of run R20 shared the machine.

.. code-block:: text

   make signoff
   signoff run signoff/price_index_1g.toml --release --out build/signoff/release_1g

1 Releases 1.1 and 1.2
======================

``make signoff`` first rebuilt release 1.1 from the RTL to the GDS and its
views, and release 1.2 on that layout, as run R18 did. Both GDS equal those of
runs R14 and R18 byte for byte (SHA-256 5e17e5a5... and 82236e5a...), after the
flow changes that the grade brought, and each matched its committed layer
digest:

.. code-block:: text

   own checks PASS
   SIGNOFF PASS price_index: 30 passed; not applicable: frozen, antenna, levels, faults
   layer digest PASS: 37 layers, 185 cells of build/flow/13_final.gds equal to handoff/price_index_layers.digest
   layer digest PASS: 37 layers, 185 cells of build/eco1/13_final.gds equal to handoff/eco1/price_index_layers.digest
   own checks PASS
   SIGNOFF PASS price_index_eco1: 31 passed; not applicable: antenna, levels, faults

2 The 1 GHz grade
=================

It then built the grade from its copy of the sources to the GDS and its views,
proved the final netlist equal to the RTL, ran the project's own scripts on the
grade's layout and the grade's sign-off. The GDS (SHA-256 44308272062b5079...)
equals that of run R19 byte for byte.

.. code-block:: text

   ... Verdict: EQUIVALENT (exit 0)
   clock tree func SS clk: insertion 296.2 ps (at most 350), skew 37.1 ps (at most 80), worst slew 97.0 ps
   pass  reach          22801 logic cells, farthest 28.8 um (_19759_ to spare_c27), at most 30 um, 0 beyond
   pass  chain 0: 64 bits out after 589 cycles, inverted
   reset check netlist: PASS
   timing models func SS: FAIL, 2 figures differ by more than allowed
   timing models shift SS: FAIL, 3 figures differ by more than allowed
   own checks FAIL: check-timing-models
   PASS  frozen       4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF PASS price_index_1g: 31 passed; not applicable: antenna, levels, faults
   1g: own checks FAIL

Every own script of the grade passed but the timing model check, which
misses at ``upd_valid`` (hold, 19.7 ps at SS) and ``scan_en`` (setup in shift,
10.7 ps at SS) as in run R19, so ``make signoff`` ended in an error after the
grade's sign-off had passed. The miss stands in ``signoff/pending``; run R19
gives what was found of its cause.

3 Release bars
==============

The release bars of the grade's configuration passed with nothing open:

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  rebuilt      8 of 8 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS price_index_1g: 31 passed; not applicable: antenna, levels, faults

The row of ``signoff/pending`` has a key of the project's own, which the
release bars do not read.

4 Not checked
=============

The release bars of releases 1.1 and 1.2 were not run again; they passed in
run R18, and their GDS are unchanged. The DRC windows of the grade read by the
sign-off DRC are counted in run R20.
