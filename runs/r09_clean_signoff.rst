.. ----------------------------------------------------------------------------
.. r09_clean_signoff.rst
.. Run record: clean sign-off under the final limits
.. ----------------------------------------------------------------------------

==============================================
R09: Clean Sign-off with the Lock Checked
==============================================

``make signoff`` ran in a fresh clone of commit f333f5d with an empty build
folder and the locked limits beside it, so the lock check was applied. The
limits were those of the final lock: at most 1.5 x 36,000 synthesized cells and
a die of 48,653 to 48,654 um2. The run rebuilt every stage from the RTL to the
GDS and the hand-off views, proved the final netlist equal to the RTL, ran the
project's own scripts and then the whole sign-off.

.. code-block:: text

   own checks PASS
   PASS  lock         2 of 2 items passed
   PASS  rebuilt      6 of 6 items passed
   PASS  goals        5 of 5 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF PASS price_index: 30 passed; not applicable: frozen, antenna, levels, faults

The record check compared the figures with those of run R05 and found each
within 2%. Since several had moved with the new grid of run R07, a second
sign-off run with ``--record`` followed on the same build (also SIGNOFF PASS)
and wrote the current runs/signoff.csv. The two runs took 20.5 minutes
together.

.. table:: Recorded figures that moved

   ====================  ===========  ===========
   Figure                R05          R09
   ====================  ===========  ===========
   setup slack, func SS  +51.5 ps     +54.2 ps
   hold slack, FF        +15.1 ps     +14.6 ps
   cell area             3,467.8 um2  3,482.3 um2
   wire length           404,682 um   402,945 um
   power                 144.36 mW    144.39 mW
   ====================  ===========  ===========

The other figures of the run are in the release notes, section 2.
The layout, the drop, the clock tree figures and the own checks' figures equal
those of runs R07 and R08, and the mutant check caught 28 of 30 and 20 of 20,
as in run R03. The pictures runs/layout.png and runs/grid.png are those of this
build. The sign-off DRC read 107 of the die's 532 windows.
