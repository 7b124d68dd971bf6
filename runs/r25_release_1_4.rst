.. ----------------------------------------------------------------------------
.. r25_release_1_4.rst
.. Run record: release 1.4 from a clean checkout
.. ----------------------------------------------------------------------------

==============================================
R25: Release 1.4 from a Clean Checkout
==============================================

1 Run
=====

A clean clone of commit a8c57b3 was made beside the locked limits, with its
``build/`` linked to an empty folder, and ``make signoff`` was run in it on
25 December 2026. It rebuilt release 1.1 from the RTL, the release 1.2 ECO on
that layout, the 1 GHz grade and the narrow derivative, each to GDS and its
hand-off views, and ran the project's own scripts and the whole sign-off on
each. It exited 0 after 63.1 minutes, with seeded DRC runs of runs R20 and R26
sharing the machine. ``signoff run signoff/price_index_compact.toml --release``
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
   own checks PASS
   SIGNOFF PASS price_index_compact: 31 passed; not applicable: antenna, levels, faults
   make signoff rc=0

``signoff run signoff/price_index_compact.toml --release --out
build/signoff/release_compact`` then passed in about 8 minutes, with
``signoff/pending`` holding no row:

.. code-block:: text

   PASS  rebuilt      8 of 8 items passed
   PASS  lock         3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF PASS price_index_compact: 31 passed; not applicable: antenna, levels, faults

2 Results
=========

The four GDS equal those of the runs that released them, byte for byte, so the
changes to the shared scripts for the derivative (the notch macro of the
floorplan, the outline and pin checks, the ECO stage's scan enable sizing)
leave releases 1.1 to 1.3 as they were.

.. table:: GDS of the four releases

   =======  ====================================  ========================
   Release  Layout                                SHA-256 of the GDS
   =======  ====================================  ========================
   1.1      ``build/flow/13_final.gds``           5e17e5a5..., as R14
   1.2      ``build/eco1/13_final.gds``           82236e5a..., as R18
   1.3      ``build/1g/13_final.gds``             44308272..., as R19
   1.4      ``build/compact/13_final.gds``        2169a61a..., as R24
   =======  ====================================  ========================

The derivative's sign-off now also compared its figures with the rows that run
R24 recorded (record 20 of 20). Its figures are those of run R24, and the
table gives the main ones of each release from this run's reports.

.. table:: Sign-off figures of run R25

   ==========================  ===========  ===========  ===========  ===========
   Figure                      1.1          1.2          1.3          1.4
   ==========================  ===========  ===========  ===========  ===========
   setup, func, SS             +80.5 ps     +80.5 ps     +54.4 ps     +72.3 ps
   setup, shift, SS            +4.632 ns    +4.633 ns    +4.651 ns    +4.586 ns
   hold, func, FF              +12.6 ps     +13.1 ps     +10.3 ps     +12.7 ps
   hold, func, SS              +43.4 ps     +43.4 ps     +33.1 ps     +37.5 ps
   static drop                 18.3 mV      18.3 mV      20.1 mV      15.9 mV
   power                       144.7 mW     144.7 mW     179.0 mW     144.5 mW
   placed cells                23,349       23,349       23,601       23,029
   ==========================  ===========  ===========  ===========  ===========

The grade's setup slack in mode shift is +4.651 ns at SS, where the README
had given +4.82 ns; the README now quotes this report.

3 Not run
=========

The release bars of releases 1.1 to 1.3 were not run again; they passed in
runs R14, R18 and R23, and their GDS are unchanged. The sign-off DRC reads a
sample of windows a run. The windows of the derivative's layout that seeded
runs read are counted in run R26.
