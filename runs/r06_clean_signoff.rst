.. ----------------------------------------------------------------------------
.. r06_clean_signoff.rst
.. Run record: make signoff from a clean checkout
.. ----------------------------------------------------------------------------

==============================================
R06: Sign-off from a Clean Checkout
==============================================

``make signoff`` ran in a fresh clone of commit dc9360d with an empty build
folder. It rebuilt every stage from the RTL to the GDS and the hand-off views,
proved the final netlist equal to the RTL, ran the project's own scripts and then
the whole sign-off. It took 836 s on 8 threads and wrote nothing outside build/.

.. code-block:: text

   PASS  record       20 of 20 items passed
   SIGNOFF PASS price_index: 28 passed; not applicable: lock, frozen, antenna,
   rebuilt, levels, faults
   own checks PASS

Every recorded figure of run R05 came out the same (setup slack 51.481 ps, hold
slack 15.119 ps, 17,618 synthesized cells, die 48,653 um2), so the flow repeats
exactly with its pinned thread count. The clone had no locked limits beside it,
so the lock check was not applicable there; it passed in run R05, in the project
itself.
