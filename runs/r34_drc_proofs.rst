.. ----------------------------------------------------------------------------
.. r34_drc_proofs.rst
.. Run record: DRC windows, mutant proofs and release 1.5's shift slack
.. ----------------------------------------------------------------------------

==============================================================
R34: DRC Windows, Mutant Proofs and Release 1.5's Shift Slack
==============================================================

1 Runs
======

The runs below were made on 26 December 2026 on commit 44b957e's sources,
after release 1.6 was signed off in run R33. The build folder was empty at the
start, and ``make 1g-lp-gds``, ``lp-gds``, ``compact-gds``, ``1g-gds`` and
``layout`` rebuilt the layouts of releases 1.6, 1.5, 1.4, 1.3 and 1.1 to the
GDS of runs R32, R29, R24, R19 and R14, byte for byte:

.. code-block:: text

   1.1 build/flow/13_final.gds     5e17e5a5...
   1.3 build/1g/13_final.gds       44308272...
   1.4 build/compact/13_final.gds  2169a61a...
   1.5 build/lp/13_final.gds       9e0212fb...
   1.6 build/1g_lp/13_final.gds    9d1bb5f6...

Seeded DRC runs of earlier layouts that had been started on the same day
before the machine was replaced were lost with its build folder. They are
not counted here.

2 DRC windows
=============

The sign-off DRC reads 107 of a die's windows a run, drawn with a bias toward
the logic channels, and ``--seed`` draws another sample. The runs used the
commands of run R26, four or five at a time on 3 cores each, about 21 minutes
a run. ``scripts/drc_windows.py union`` joined the new window lists with the
runs of the earlier records, which it reads from their committed reports.

.. code-block:: text

   signoff run CONFIG --only drc --seed K -j 3 --out build/DIR/signoff/drc_K
   scripts/drc_windows.py --die WIDTH HEIGHT list --lists build/DIR/drc_windows/lists build/DIR/signoff/drc_K
   scripts/drc_windows.py --die WIDTH HEIGHT union --report FILE EARLIER_REPORT build/DIR/drc_windows/lists/*.txt

The table below gives the windows read by every run of each layout so far.
A window counts as over the SRAM columns when more than half of its area lies
inside the macros' boxes in the final DEF, and as a logic window otherwise.

.. table:: Windows read

   ==========================  =============  ================  ============  =============  =============  ==================
   Layout                      GDS (SHA-256)  Runs              Read          Logic windows  Over the SRAM  Stock markers a run
                                                                                             columns
   ==========================  =============  ================  ============  =============  =============  ==================
   release 1.6, 1 GHz gated    9d1bb5f6...    23, all new       426 of 532    245 of 283     181 of 249     87,050 to 90,957
   release 1.5, gated clocks   9e0212fb...    26, 18 new        427 of 532    241 of 283     186 of 249     84,756 to 87,427
   release 1.4, derivative     2169a61a...    57, 10 new        401 of 437    211 of 219     190 of 218     85,339 to 89,607
   release 1.3, 1 GHz grade    44308272...    61, 9 new         512 of 532    277 of 283     235 of 249     98,245 to 102,648
   ==========================  =============  ================  ============  =============  =============  ==================

Every run passed drc with no judged marker.

Release 1.6's runs were the default draw of its sign-off and seeds 1 to 22.
The first ten read 360 windows and the last thirteen 66 more, so each new
seed now adds about five. Release 1.5's seeds 8 to 25 joined the eight runs
of runs R29 and R31, which had read 280 windows, and the derivative's seeds 47
to 56 and the grade's seeds 50, 52 and 54 to 60 joined the runs of runs R26
and R31. Beside this record, ``r34_1g_lp_drc_windows.txt``,
``r34_lp_drc_windows.txt``, ``r34_compact_drc_windows.txt`` and
``r34_1g_drc_windows.txt``, which ``scripts/drc_windows.py`` generated, give
every run's windows, verdict and markers, the union, a map and the windows
never read. The windows still open are 106 of release 1.6, 105 of release 1.5,
36 of the derivative and 20 of the grade. Most lie at the die's edges and
over the SRAM columns, where the draws seldom fall.

3 Mutant proofs on release 1.5's copy
=====================================

``make formal-mutants-lp`` ran the mutant proofs of ``make formal-mutants`` on
release 1.5's source copy, which release 1.6's equals, one proof at a time, in
75 minutes. The proofs' cell file gives the LVT clock gate in front of each
SRAM clock pin a cycle model, since the pin it drives is compared as a port.
The six survivors of the sign-off draws are proved to change no output or
macro pin from reset, with the scan pins held low, and the mutant that is seen
at the ports is refuted:

.. code-block:: text

   d_instrument_q3: PASS, no output or macro pin changes
   d_status_q2: PASS, no output or macro pin changes
   d_delay_phase2: PASS, no output or macro pin changes
   c_insert_q: PASS, no output or macro pin changes
   root_found_phase2: PASS, no output or macro pin changes
   mid_fresh_reset: PASS, no output or macro pin changes
   d_instrument_out3: FAIL as expected, counterexample in build/formal_lp/d_instrument_out3/proof
   formal-mutants: 6 proved, 1 refuted as expected

Two of them, ``d_instrument[3]`` inverted (``d_instrument_q3``) and
``phase[0]`` inverted in the load of ``root_found_q``
(``root_found_phase2``), are the survivors of release 1.5's draw that the
gated clock bench does not catch.

4 Release 1.5's setup slack in mode shift
=========================================

``make lp-signoff`` signed off the rebuilt release 1.5 again, with its layer
digest and own checks, in 24 minutes:

.. code-block:: text

   layer digest PASS: 37 layers, 179 cells of build/lp/13_final.gds equal to handoff/lp/price_index_layers.digest
   own checks PASS
   SIGNOFF PASS price_index_lp: 31 passed; not applicable: antenna, levels, faults

Its report gives the setup slack of mode shift as +4.597 ns at SS, +4.709 ns
at TT and +4.767 ns at FF:

.. code-block:: text

   "setup_slack_shift_SS_ns": 4.596597,
   "setup_slack_shift_TT_ns": 4.708596,
   "setup_slack_shift_FF_ns": 4.767359,

The README and the release notes gave +4.779 ns, which no sign-off report
holds, and now quote +4.597 ns. The other figures equal those of run R29.

5 Not run
=========

The runs were stopped when the release notes were written, so the windows
listed as never read are open on all four layouts. SIGNOFF PASS does not need the windows that are still open.
