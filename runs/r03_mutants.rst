.. ----------------------------------------------------------------------------
.. r03_mutants.rst
.. Run record: mutant baseline on the RTL as Yosys reads it
.. ----------------------------------------------------------------------------

==============================================
R03: Mutant Baseline
==============================================

The sign-off mutant check stopped before its first mutant:

.. code-block:: text

   error run: with no mutant on, run test=workload of price_index_tb does not
   pass on the RTL as Yosys reads it: BENCH FAIL, after: ERROR: cycle 286:
   record mismatch

The same bench passed on the RTL. The check rebuilds the design through Yosys,
which writes each variable-index field write (``word[index*8 +: 8] = value``)
as a part-select with a negative base. Verilator 5.046 places such a select at
bit 0 whatever the base, with only a SELRANGE warning, where the language and
Icarus shift it. Every root and mid pointer written to a field other than 0
became 0, and descents landed on node 0. A 16-bit example showed the same
result from the same steps, and the rebuilt design passed every run once those
three assignments were rewritten by hand.

The three writes (root pointer word, mid pointer merge and mid pointer forward)
were recoded as loops over constant field indices. Yosys's equivalence passes
proved the old and new modules equal. The bench passed on both readings, and the
mutant check then ran.

.. table:: Before and after

   ==========================  ===============  ==================
   Figure                      Before           After
   ==========================  ===============  ==================
   baseline runs passing       0 of 8           8 of 8
   mutants caught, all         not run          27 of 30
   mutants caught, control     not run          18 of 20
   ==========================  ===============  ==================

A ninth run (counters) was added afterwards for two survivors, a counter bit's
reset and a high sequence bit, which need 2^17 rejects and a 16-bit wrap.
