.. ----------------------------------------------------------------------------
.. r31_drc_windows.rst
.. Run record: seeded sign-off DRC runs of releases 1.5, 1.4 and 1.3
.. ----------------------------------------------------------------------------

==================================================
R31: DRC Windows of Releases 1.5, 1.4 and 1.3
==================================================

1 Result
========

The sign-off DRC reads a sample of the die's windows a run, drawn with a bias
toward the logic channels, and ``--seed`` draws another sample. The runs below
went on in the background on 25 December 2026, beside the closure of release
1.5 (run R29) and the release run R30, up to three at a time on 3 cores each,
with the commands of run R26. Each ran drc alone on the final layout in the
main checkout's build.

.. table:: Windows read

   ==========================  ================  =====  ============  ==============  ==================
   Layout                      GDS (SHA-256)     Runs   Read          Judged markers  Stock markers a run
   ==========================  ================  =====  ============  ==============  ==================
   release 1.5, gated clocks   9e0212fb...       8      280 of 532    0               84,973 to 86,404
   release 1.4, derivative     2169a61a...       47     388 of 437    0               85,909 to 89,607
   release 1.3, 1 GHz grade    44308272...       52     507 of 532    0               98,245 to 102,592
   ==========================  ================  =====  ============  ==============  ==================

Every run passed drc with no judged marker. The GDS of release 1.5 is the one
that run R30 rebuilt from a clean checkout, and the others are those of runs
R24 and R19, which run R30 rebuilt byte for byte.

2 Release 1.5
=============

The default draw of the sign-off of run R29 and seeds 1 to 7 read 280 of the
532 windows. Of the 283 windows that lie mostly in the logic channels, 171
were read, and of the 249 that lie mostly over the SRAM columns, 109. The
other 252 are open. ``r31_lp_drc_windows.txt`` beside this record, which
``scripts/drc_windows.py`` generated, gives every run's windows, verdict and
markers, the union, a map and the windows never read.

3 Releases 1.4 and 1.3
======================

Seeds 36 to 46 were added to the derivative's runs of run R26, which read 388
of its 437 windows together, against 365 before; 49 are open. Seeds 37, 39,
42, 44, 46 and 48 were added to the grade's, which read 507 of its 532 windows
together, against 498 before; 25 are open. ``r31_compact_drc_windows.txt`` and
``r31_1g_drc_windows.txt`` give the same lists for all their runs. Most open
windows lie at the die's edges and over the SRAM columns, where the draws
seldom fall.

4 Not run
=========

The runs were stopped when the release landed, so the windows listed as never
read are open on all three layouts. SIGNOFF PASS does not need them.
