.. ----------------------------------------------------------------------------
.. r28_lp_one_bank.rst
.. Run record: one-bank record read, trial and first pass
.. ----------------------------------------------------------------------------

==================================================
R28: One-Bank Record Read, Trial and First Pass
==================================================

The second change of release 1.5 reads only the record bank of the best slot,
in cycle 12, instead of all sixteen in cycle 11 (specification, sections 4.1
and 6.10). This run tried it on top of the gates of run R27, in the main
checkout on 25 December 2026, first in a trial folder (``build/lpb``, 4
threads) and then in the release's own folder ``build/lp`` with the block's 8
threads. The patch is ``lowpower/lp/02_one_bank_read.patch`` (commits f73e9d1
and 4132339).

1 Function and model
====================

The locked testbench with the patch of release 1.2 and its cases passed on the
new copy, and coverage and mutants met their bars (``--only
lock,design,bench,coverage,mutants``). The mutants drawn in the changed lines
(a slot bit stuck, a bank enable inverted, the leaf found flag stuck) were
caught. The pipeline model's ``RECORD_READ`` constant moves the record read to
cycle 12. ``pipeline_one_bank`` passed with 654,500 states in 168 s, and the
fault variant that reads in cycle 13, the cycle of the next update's write,
failed with "record banks read and written in one cycle". The read-data bench
passed on the copy, where each record bank is now read 282 to 66,261 times in
the twelve runs, against 144,618 with the sixteen-bank read.

2 First form: a select decoded from the slot
============================================

The first form selected the record with the registered four-bit slot
(``rec_rd[slot_q]``). Placed in the trial folder it met the period with
+76.6 ps, and its new paths had room: LB's read through the encode to a
record gate's enable +347.1 ps, the registered slot to the hold register
+288.1 ps. In the release's folder the full flow failed twice:

* The clock tree stage stopped on a hold buffer that drove nothing
  (``hold3220``). A setup repair that was taken back had inserted it on the way
  and left it without a load. The stage now removes such buffers with their
  open nets after its repair (commit 9b7e39e).
* Synthesis gave 18,273 cells, about 800 more than the gates alone, and the
  global route left two gcell edges over at its first route and one after the
  full route, in channel mid2:leaf1 beside the pins of MP2, MP3 and REC0 to
  REC3 (x 130 to 138 um, y 93 to 96 um).

.. code-block:: text

   groute_first: 2 gcell edges over capacity
   groute_incremental: 2 gcell edges over capacity
   groute: 1 gcell edges over capacity
   Error: groute.tcl, 61 global route leaves 1 gcell edges over capacity

3 Second form: an AND-OR on a registered one-hot slot
=====================================================

Release 1.2 selected the record with an AND-OR on the encoder's one-hot form
and routed that channel clean. The second form registers the one-hot slot (16
flops) beside the four-bit slot and selects with the same AND-OR. Synthesis
gave 17,431 cells, 49 fewer than the gates alone, and the global route met its
capacity:

.. code-block:: text

   groute_first: 0 gcell edges over capacity
   groute_incremental: 1 gcell edges over capacity
   groute: 0 gcell edges over capacity
   final: 0 router violations
   final: setup WNS 72.1 ps, TNS 0.0 ps

The placed trial of this form, in the release's folder, met the period at SS
with ``place: setup WNS 55.6 ps`` (4.5% of the period). The table gives the
paths of the gates and of the change (``build/lp/reports/trial_paths.txt``).

.. table:: Placed trial timing at SS, second form

   ====================================================  =========
   Path                                                  Slack
   ====================================================  =========
   gate enables (ENA), 24 gates                          +270.6 to
                                                         +609.6 ps
   LB read, encode, record gate enable (worst REC15)     +270.6 ps
   LB read, encode, record bank ``ce_in`` (worst REC15)  +298.4 ps
   registered slot, select, hold register                +309.2 ps
   record bank read, select, hold register               +512.6 ps
   MB read into ``prefix_q``                             +118.3 ps
   ====================================================  =========

The release's layout is built from this form; run R29 gives its sign-off.
