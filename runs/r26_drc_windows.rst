.. ----------------------------------------------------------------------------
.. r26_drc_windows.rst
.. Run record: seeded sign-off DRC runs of releases 1.4 and 1.3
.. ----------------------------------------------------------------------------

==============================================
R26: DRC Windows of Releases 1.4 and 1.3
==============================================

1 Result
========

The sign-off DRC reads a sample of the die's windows a run, and ``--seed``
draws another sample: 88 of the derivative's 437 windows and
107 of the grade's 532 a run. The runs below went on in the
background on 25 December 2026, beside the closure of run R24 and the release
run R25, three at a time on 3 cores each, about 15 minutes a run. Each ran drc
alone on the final layout in the main checkout's build, with the command below,
and ``scripts/drc_windows.py`` kept its windows, verdict and markers in a list.

.. code-block:: text

   signoff run CONFIG --only drc --seed K -j 3 --out build/DIR/signoff/drc_K
   scripts/drc_windows.py --die WIDTH HEIGHT list --lists build/DIR/drc_windows/lists build/DIR/signoff/drc_K
   scripts/drc_windows.py --die WIDTH HEIGHT union --report FILE build/DIR/drc_windows/lists/*.txt

.. table:: Windows read

   ==========================  ================  =====  ============  ==============  ==================
   Layout                      GDS (SHA-256)     Runs   Read          Judged markers  Stock markers a run
   ==========================  ================  =====  ============  ==============  ==================
   release 1.4, derivative     2169a61a...       36     365 of 437    0               86,057 to 89,607
   release 1.3, 1 GHz grade    44308272...       46     498 of 532    0               98,245 to 102,592
   ==========================  ================  =====  ============  ==============  ==================

Every run passed drc with no judged marker. The stock markers are those that
the sign-off counts in every stock block and does not judge. The derivative's
GDS is the one that run R25 rebuilt from a clean checkout, and the grade's the
one of runs R19, R23 and R25.

2 Release 1.4
=============

The 36 runs (the default draw and seeds 1 to 35) read 365 of the derivative's
437 windows. The other 72 are open. Most lie at the die's west and east edges
and over the SRAM columns, where the draws seldom fall.
``r26_compact_drc_windows.txt`` beside this record, which
``scripts/drc_windows.py`` generated, gives every run's windows, verdict and
markers, the union, a map and the windows never read.

3 Release 1.3
=============

Seeds 34, 35, 36, 38, 40, 41, 43, 45, 47, 49, 51 and 53 were added to the
grade's runs of records R20 and R22. Together the 46 runs read 498 of the
grade's 532 windows, against 473 before. The other 34 are open. ``r26_1g_drc_windows.txt`` gives the same lists for all 46 runs.

4 Not run
=========

Runs that were still going when the work was landed were stopped and are not
counted.
