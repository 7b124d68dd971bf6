.. ----------------------------------------------------------------------------
.. r27_lp_gates.rst
.. Run record: gated SRAM clocks, trial and first pass
.. ----------------------------------------------------------------------------

==================================================
R27: Gated SRAM Clocks, Trial and First Pass
==================================================

Release 1.5 puts a clock gate in front of each of the 24 SRAM clock pins
(specification, section 6.10). This run took the gates alone, without the
one-bank record read of run R28, from synthesis to a routed layout and a whole
sign-off run, in the main checkout on 25 December 2026. The sources were
release 1.2's copy with ``lowpower/lp/01_sram_clock_gates.patch``, built with
``flow/settings_lp.mk`` over the block's settings in a trial folder
(``build/lpg``) with a scratch copy of the sign-off configuration that pointed
there. The gate patch and the flow changes are in commit b04920c, the scan_en
ECO setting in commit 9b7e39e.

1 Placed trial
==============

The floorplan, grid, feed points and spare clusters are those of release 1.1.
After global placement the flow put each gate at its macro's clock pin and the
detailed placer set it beside the pin (``place: 24 macro clock gates put at
their clock pins``). The placed trial met the period at SS with scan flops,
OCV and uncertainty in and ideal clocks: ``place: setup WNS 57.5 ps``, 4.6% of
the period. A router session on the placed database timed the paths that the
gates add or change:

.. table:: Placed trial timing at SS

   ====================================================  =========  ===================
   Path                                                  Slack      Note
   ====================================================  =========  ===================
   gate enables (ENA), 24 gates                          +231.6 to  worst at REC15,
                                                         +597.6 ps  from the phase
                                                                    counter
   MB read into ``prefix_q``                             +91.1 ps   review: about 110
   RB read, worst end                                    +223.4 ps
   LB read, worst end                                    +191.7 ps
   RP read, worst end                                    +587.0 ps
   ====================================================  =========  ===================

Sign-off's power check needs routed nets ("extraction found no routed net" on
the placed layout), so the placed trial's power estimate is the specification's
table, 111.0 mW. The first pass below measured it.

2 First pass
============

The clock tree was built with the gates' clock inputs as sinks in place of the
macros' buffers. The first global route met its capacity, but the repair's
incremental route left one gcell edge one track over. The router's full route
of the repaired netlist then found none, yet its report still listed the old
edge (GRT-1279: a route that finds no overflow writes no markers, and the
report keeps the last ones). The global route stage therefore drops the old
markers before it routes again in full, when the settings ask for that route
(``GROUTE_REROUTE``, set for release 1.5 alone):

.. code-block:: text

   groute_first: 0 gcell edges over capacity
   groute_incremental: 1 gcell edges over capacity
   groute: 0 gcell edges over capacity

Detailed routing ended with 0 violations. The first sign-off run failed on the
slew of the scan_en tree, as the derivative's first pass did:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 93 s
         fail slew/func/SS: 42 pins over; worst scan_en_buffer_0_64/A 0.3632 ns (at most 0.32)

The ECO stage's sizing of the tree's upper level (``ECO_SCAN_EN_BUFFER``, four
buffers to BUFx8) cured it, and electrical, slack and clocks then passed.

.. table:: Figures of the first pass (gates alone)

   ==================================  ==============================
   Figure                              Value
   ==================================  ==============================
   power on the workload               108.34 mW (release 1.2: 144.65)
   macros' Liberty power               20.35 mW (release 1.2: 56.42)
   setup, hold at FF (sign-off)        +58.1 ps, +16.0 ps
   clock insertion, skew (own, SS)     329.4 ps, 33.8 ps, SRAMs 300.2
                                       to 322.5 ps
   worst clock slew (own, SS)          81.9 ps at a record gate's CLK
   synthesized cells                   17,480
   ==================================  ==============================

The gates alone met the power goal of at most 120.0 mW. Each gate's clock pin
(6.17 fF) loads the tree's leaf next to its macro, and the worst clock slew of
the own check was at one of them. The insertion delay was 41 ps above release
1.1's, for registers and SRAMs alike; the layouts of run R28 read 297 ps with
the same gates, so the tree's depth follows the placement more than the gates.

3 Mutants
=========

The mutant check passed its bars, with two survivors in the gating logic: a
gate's test pin inverted (so the gate passes every edge) and an MP bank's
enable stuck at 1. Both change only power. The gated clock bench
(``tests/gating``, an extra bench of the release's configuration) checks that
every macro is clocked exactly at its enabled edges and enabled only in its
phases, and catches both.
