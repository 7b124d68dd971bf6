.. ----------------------------------------------------------------------------
.. r16_later_commits.rst
.. Run record: make signoff on a clean checkout after release 1.1
.. ----------------------------------------------------------------------------

==============================================
R16: Sign-off after Release 1.1
==============================================

Commits after release 1.1 changed no design file, but they changed the
project's own scripts: the timing model check gained the clock tree rows of
run R15, and the Makefile includes the rules of ``make drc-windows``. This run
shows that the release still builds and signs off with them. It started at
17:50 UTC on 24 December 2026 in a fresh clone of commit 7c45b69, with an empty
build folder and the locked limits beside it, and took 15.7 minutes.

.. code-block:: text

   make signoff

1 Result
========

Every stage was rebuilt from the RTL to the GDS. The GDS came out byte for
byte that of run R14 (SHA-256 5e17e5a5291c80f8...), the base digest matched the
committed one, and every own script passed. The lines below are taken from the
output.

.. code-block:: text

   clock tree func SS clk: insertion 288.3 ps (at most 350), skew 34.9 ps (at most 80), worst slew 93.1 ps, 13_final.spef
   pass  utilization   53.24% (starting target 52%, at least 51%)
   pass  reach          22549 logic cells, farthest 29.3 um (rebuffer2273 to spare_c27), at most 30 um, 0 beyond
   timing models func SS: PASS
   timing models func FF: PASS
   timing models shift SS: PASS
   timing models shift FF: PASS
   timing models PASS
   base digest PASS: 717916 instances, 701 lines equal to handoff/price_index_base.digest
   PASS  drc          3 of 3 items passed, 497 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS price_index: 30 passed; not applicable: frozen, antenna, levels, faults

The figures line of the run equals run R14's: setup slack +80.5 ps and hold
slack +12.6 ps, 17,618 synthesized cells, 3,607.7 um2 of cells and 144.65 mW.
The timing models' clock tree rows gave the figures of run R15, and the drc
check read the 107 windows of the default draw of run R13.

2 Not run
=========

- The release bars (``--release``): they were run on release 1.1 itself in run
  R14, and nothing that they judge has changed since.
- ``.ci/run``: not part of this run.
