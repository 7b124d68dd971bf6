.. ----------------------------------------------------------------------------
.. r08_timing_models.rst
.. Run record: timing models against the block's timing
.. ----------------------------------------------------------------------------

==============================================
R08: Timing Models against the Block
==============================================

1 Result
========

The hand-off views were rebuilt with ``make handoff`` on the final layout of
run R07, and ``make check-timing-models`` compared the Liberty models
at SS and FF with the block's flat timing. After the check was given the OCV
derate that a chip applies around the block (section 3), every figure agreed
within 2.1 ps, against a limit of 5 ps or 1% of the figure, whichever is more.

.. code-block:: text

   timing models SS: PASS
   timing models FF: PASS
   FIGURE timing_model_difference_SS_ps 2.1
   FIGURE timing_model_difference_FF_ps 0.5

Two rebuilds of the views, on 4 and on 2 threads, gave the same bytes for all
six committed views. Each session took about 2 s, and the check took 42 s for
both corners.

2 What was timed
================

Each corner runs in two sessions of the open timer (sta). The first times the
block flat, from ``13_final.v`` with ``13_final.spef`` and ``constraints/func.sdc``.
The second times a wrapper that holds the block as one cell of its Liberty
model, with the port budgets of the specification given in the table below.

.. table:: Port budgets of the wrapper

   ==================  =========================================================
   Item                Value
   ==================  =========================================================
   clock               ``clk``, 1241.2 ps, uncertainty 37 ps setup and 8 ps hold
   ``upd_*``           input delay 560 ps (max) and 0 ps (min)
   ``tob_*``           output delay 620 ps (max) and 0 ps (min)
   ports               driven by BUFx2_ASAP7_75t_R, outputs loaded with 4 fF
   derate              5% OCV on cell and net delays
   ==================  =========================================================

The budgets count from the mean clock arrival, which lies inside the model.
The block's session therefore measures the reference register's clock arrival
(313.8 ps late and 257.9 ps early at SS, 178.2 and 149.9 ps at FF), and the
wrapper sets its port delays from it, so that both views see the same external
events. The block's session also confirms that its constraints hold exactly
these budgets. Setup and hold of an input and clock to output are taken from
the clock edge at the ``clk`` pin. Each figure is compared for the worst port
and port by port, where the largest difference counts.

3 First run and diagnosis
=========================

The first run, on a copy of the layout of run R06, had no derate in the
wrapper. Every output figure missed by exactly 5% of
the clock-to-output time, while the inputs agreed within 2.5 ps.

.. code-block:: text

   figure                                 block     model  difference  allowed
   tob_* setup slack, least               276.7     307.7        31.0      5.0  MISS
   tob_* clock to output, most            622.6     591.6       -31.0      6.2  MISS
   tob_* clock to output, least           399.4     420.1        20.8      5.0  MISS
   timing models SS: FAIL, 8 figures differ by more than allowed

The models' clock-to-output arcs are nominal (591.6 x 1.05 = 621.2 ps, and
420.1 x 0.95 = 399.1 ps), while their setup and hold arcs already hold the
block's derates. This is the form that a chip needs when its sign-off derates
every cell by 5%: the block's delay arcs then take the derate once, and its
check arcs, which no cell-delay derate touches, are not derated twice. Nothing
was changed in flow/handoff.tcl. The wrapper now takes the specification's 5%
OCV like any design around the block, and handoff/README.rst states the
convention for integration. The outputs before and after are compared in the
table below (ps, model less block).

.. table:: Differences at the outputs before and after

   ===============================  =========  =========  =========  =========
   Figure                           SS before  SS after   FF before  FF after
   ===============================  =========  =========  =========  =========
   tob_* setup slack, least         +31.0      +1.5       +15.2      +0.1
   tob_* hold slack, least          +20.8      -0.2       +11.5      +0.1
   tob_* clock to output, most      -31.0      -1.5       -15.2      -0.1
   tob_* clock to output, least     +20.8      -0.2       +11.5      +0.1
   ===============================  =========  =========  =========  =========

4 Differences
=============

The figures of the final check are given in the table below, in ps. The last
column of each corner is the largest difference of any single port.

.. table:: Model against block

   ===============================  ======  ======  =====  =====  ======  ======  =====  =====
   Figure                           SS      SS      SS     SS     FF      FF      FF     FF
                                    block   model   diff   port   block   model   diff   port
   ===============================  ======  ======  =====  =====  ======  ======  =====  =====
   upd_* setup slack, least         252.5   252.5   -0.1   +0.2   439.4   439.5   +0.1   +0.1
   upd_* hold slack, least          64.4    66.4    +2.0   +2.1   19.5    19.9    +0.4   +0.5
   upd_* setup, most                77.8    77.9    +0.1   -0.2   26.6    26.6    -0.1   -0.1
   upd_* hold, most                 185.5   183.5   -2.0   -2.1   122.4   122.0   -0.4   -0.5
   tob_* setup slack, least         261.6   262.8   +1.3   +1.7   437.8   437.8   0.0    +0.2
   tob_* hold slack, least          130.9   130.7   -0.2   -0.3   57.1    57.3    +0.1   +0.2
   tob_* clock to output, most      636.5   635.2   -1.3   -1.7   324.6   324.6   0.0    -0.2
   tob_* clock to output, least     396.8   396.6   -0.2   -0.3   215.0   215.2   +0.1   +0.2
   ===============================  ======  ======  =====  =====  ======  ======  =====  =====

No difference is above the limit. The largest, 2.1 ps on the hold of
``upd_data[78]`` at SS, was not analysed further.

5 Failing inputs
================

The check was seen to fail on the bad inputs listed in the table below, each a
copy of the SS model with one arc scaled.

.. table:: Failing inputs

   ==========================================  ==============================================
   Input                                       Result
   ==========================================  ==============================================
   setup arc of ``upd_valid`` scaled by 1.2    FAIL, setup slack 15.8 ps under the block's
   early clock-to-output arc of                FAIL port by port only, 8.5 ps at
   ``tob_data[104]`` scaled by 1.02            ``tob_data[104]``; the worst figures held
   wrapper without the OCV derate              FAIL, 31.0 ps at SS and 15.2 ps at FF
   ==========================================  ==============================================

The second case shows why each figure is also compared port by port. Before the
timer was made to search the design ahead of its first arrival query, the
wrapper's session crashed, and the check failed on the missing PASS line.

6 Unchecked
===========

The models were checked on the layout of run R07. The check is one of the
project's own scripts in ``make signoff``, so it runs again on every layout. The
clock tree arcs of the models (``min_clock_tree_path``
and ``max_clock_tree_path``) were not compared, and neither was mode shift,
which the models do not cover. Figures that rest on
the SRAM macros are estimates, because the macros have a typical view only.
