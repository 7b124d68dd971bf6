.. ----------------------------------------------------------------------------
.. r12_shift_models.rst
.. Run record: timing models of mode shift
.. ----------------------------------------------------------------------------

==============================================
R12: Timing Models of Mode Shift
==============================================

1 Result
========

The hand-off views now hold a Liberty model of mode shift at SS and at FF
(``price_index_shift_ss.lib`` and ``price_index_shift_ff.lib``), each written in
a router session of that mode and that corner only. They were built with
``make handoff-update`` on the layout of release 1.0 (the build of commit
1f84d8e), and ``make check-timing-models`` compared them with the block's flat
timing in shift mode. Every figure agreed within 2.2 ps, against the limit of
5 ps or 1% of the figure that holds for func. The figures will be taken again
on the layout of release 1.1.

.. code-block:: text

   timing models func SS: PASS
   timing models func FF: PASS
   timing models shift SS: PASS
   timing models shift FF: PASS
   timing models PASS
   FIGURE timing_model_difference_func_SS_ps 2.1
   FIGURE timing_model_difference_func_FF_ps 0.5
   FIGURE timing_model_difference_shift_SS_ps 2.2
   FIGURE timing_model_difference_shift_FF_ps 0.5

The six views of release 1.0 came out of the same run byte for byte unchanged,
and the func figures are those of run R08. The figure names now carry the mode.
Two rebuilds of the shift models, on 8 threads through make and on 4 threads by
hand, gave the same bytes, and the sign-off command's ``rebuilt`` check passed
all 8 committed views. Each model session took about 3 s, and the check took
90 s for both modes at both corners.

2 What was timed
================

Each mode and corner runs in two sessions of the open timer (sta), the block
flat from ``13_final.v`` with ``13_final.spef`` and the mode's SDC, and then a
wrapper around the model. The wrapper of mode shift takes the port budgets of
``constraints/shift.sdc`` and of Price-Level Index Engine: Specification,
section 5, as the table below gives. Driver, load and the 5% OCV derate are
those of func.

.. table:: Port budgets of the shift wrapper

   ===================================  =====================================================
   Item                                 Value
   ===================================  =====================================================
   clock                                ``scan_clk``, 10000 ps, uncertainty 37 ps setup and
                                        8 ps hold
   ``scan_in*``, ``scan_en``,           input delay 4500 ps (max) and 0 ps (min)
   ``upd_*``, ``rst_n``
   ``scan_out*``, ``tob_*``             output delay 5000 ps (max) and 0 ps (min)
   case analysis                        ``scan_mode`` at 1
   ===================================  =====================================================

The reference register's clock arrival was 306.1 ps late and 257.1 ps early at
SS, and 179.5 ps and 152.0 ps at FF. ``clk`` has no arc in the shift models and
is not compared.

3 Scan enable and the clock gates
=================================

The shift constraints hold ``scan_en`` at 1. A model written with that hold has
no arc on ``scan_en``, which is then a static pin like ``scan_mode``. The block
session of the first check, with the same hold, failed before any comparison:

.. code-block:: text

   Error: model_check.tcl, 177 no timed path through scan_in[7]
   timing models FAIL: shift/SS

The open timer passes no rising edge through a clock gate whose enable is held
at 1, the behaviour that the clock tree check already works around. With the
hold, it left 7,695 endpoints unconstrained and timed only 2 of the 8 chains.
The router's timer timed all 8 chains in either case. The hold of ``scan_en``
is now lifted in the sessions of the shift models (``flow/handoff.mk``) and in
the check's block session (``scripts/model_check.mk``). The models thereby get
setup and hold arcs on ``scan_en``, which the chip can use to time its scan
enable against ``scan_clk``. The other arcs changed by at most 0.05 ps (the
minimum pulse width of ``scan_clk`` at SS). The table below compares both
ways.

.. table:: Hold of scan_en kept and lifted

   ==============================================  =========  =========
   Item                                            Kept       Lifted
   ==============================================  =========  =========
   arcs of ``scan_en`` in the models               none       setup and hold
   ``scan_in`` and ``scan_out`` with arcs           8 and 8    8 and 8
   ``scan_in`` and ``scan_out`` timed flat (sta)    2 and 2    8 and 8
   ``upd_data`` and ``tob_data`` timed flat (sta)   0 and 0    96 and 128
   unconstrained endpoints flat (sta)              7,695      0
   ==============================================  =========  =========

4 Differences
=============

The figures of the final check in mode shift are given in the table below, in
ps. The last column of each corner is the largest difference of any single
port.

.. table:: Shift models against the block

   ================================  ======  ======  =====  =====  ======  ======  =====  =====
   Figure                            SS      SS      SS     SS     FF      FF      FF     FF
                                     block   model   diff   port   block   model   diff   port
   ================================  ======  ======  =====  =====  ======  ======  =====  =====
   scan_in* setup slack, least       5196.2  5196.2  -0.1   -0.1   5323.9  5324.0  +0.1   +0.1
   scan_in* hold slack, least        38.5    40.5    +2.0   +2.2   19.5    20.0    +0.4   +0.5
   scan_in* setup, most              -39.3   -39.2   +0.1   +0.1   -40.4   -40.5   -0.1   -0.1
   scan_in* hold, most               210.6   208.7   -2.0   -2.2   124.5   124.0   -0.4   -0.5
   scan_en setup slack, least        3476.2  3477.1  +0.9   +0.9   4472.2  4471.9  -0.3   -0.3
   scan_en hold slack, least         63.4    65.6    +2.2   +2.2   26.4    26.8    +0.3   +0.3
   scan_en setup, most               1680.7  1679.8  -0.9   -0.9   811.3   811.6   +0.3   +0.3
   scan_en hold, most                185.7   183.5   -2.2   -2.2   117.5   117.2   -0.3   -0.3
   upd_* setup slack, least          5081.3  5081.2  -0.1   +0.2   5258.5  5258.6  +0.1   +0.1
   upd_* hold slack, least           60.9    62.9    +2.0   +2.1   19.5    19.9    +0.4   +0.5
   upd_* setup, most                 75.6    75.7    +0.1   -0.2   25.0    24.9    -0.1   -0.1
   upd_* hold, most                  188.3   186.2   -2.0   -2.1   124.4   124.1   -0.4   -0.5
   rst_n setup slack, least          4965.2  4965.2  0.0    0.0    5191.6  5191.7  0.0    0.0
   rst_n hold slack, least           82.1    84.3    +2.2   +2.2   29.9    30.4    +0.5   +0.5
   rst_n setup, most                 191.7   191.7   0.0    0.0    91.9    91.8    0.0    0.0
   rst_n hold, most                  167.0   164.9   -2.2   -2.2   114.0   113.6   -0.5   -0.5
   scan_out* setup slack, least      4628.0  4629.7  +1.7   +1.8   4810.1  4810.3  +0.2   +0.2
   scan_out* hold slack, least       226.6   226.1   -0.5   -0.5   107.1   107.0   -0.1   -0.2
   scan_out* clock to output, most   641.1   639.3   -1.7   -1.8   332.4   332.2   -0.2   -0.2
   scan_out* clock to output, least  491.8   491.3   -0.5   -0.5   267.1   267.0   -0.1   -0.2
   tob_* setup slack, least          4629.8  4631.2  +1.3   +1.7   4815.9  4815.9  0.0    +0.2
   tob_* hold slack, least           133.8   133.7   -0.2   -0.3   56.7    56.8    +0.1   +0.2
   tob_* clock to output, most       639.2   637.9   -1.3   -1.7   326.6   326.6   0.0    -0.2
   tob_* clock to output, least      399.0   398.8   -0.2   -0.3   216.7   216.8   +0.1   +0.2
   ================================  ======  ======  =====  =====  ======  ======  =====  =====

The hold figures at SS differ by about 2 ps on every input, as in func. The
largest, 2.2 ps, is on ``scan_in[3]``, ``scan_en`` and ``rst_n``. The
``scan_en`` setup of 1.68 ns at SS is the delay of the scan enable buffer tree
to the scan flops.

5 Failing input
===============

The check was seen to fail on a copy of the SS shift model in which the late
clock-to-output arc of ``scan_out[2]`` (the timing group without
``sdf_cond``) was scaled by 1.02, given as
``MODEL_CHECK_MODEL_shift_SS=``. The worst figures stayed within the limit, and
the port-by-port comparison caught it, as the lines below show.

.. code-block:: text

   scan_out* clock to output, most        641.1     639.3        -1.7      6.4
     port by port, at scan_out[2]         575.9     585.3         9.5      5.8  MISS
   timing models shift SS: FAIL, 1 figures differ by more than allowed, see build/checks/timing_models_bad/shift_SS.txt
   timing models FAIL: shift/SS

The block session with the hold of ``scan_en`` kept failed as well (section 3).

6 On the layout of release 1.1
==============================

The check ran again in ``make signoff`` of run R14, on the layout with the
spare cells and the held scan enable tree. Every figure of both modes agreed
within the limits, the largest differences being 2.0 ps (func, SS), 0.5 ps
(func, FF), 2.1 ps (shift, SS) and 0.5 ps (shift, FF). The scan enable tree of
40 loads a buffer is faster than the one timed above: ``scan_en`` must settle
1.32 ns ahead of the ``scan_clk`` edge at SS, and its hold requirement is
-13.9 ps.

7 Unchecked
===========

The figures of sections 1 to 5 were taken on the layout of release 1.0, and
section 6 gives those of release 1.1. The clock tree arcs and the minimum period and pulse
width of ``scan_clk`` in the shift models were not compared. In shift the slack
figures are near 5 ns, so their 1% limit allows about 50 ps, and the setup,
hold and clock-to-output figures are the ones that bind. The scan and reset arcs
of the func models are not compared, because their budgets differ from those of
the update ports. Whether the sign-off's own timing of mode shift leaves the
flops behind the clock gates unclocked, as the open timer does with the hold of
``scan_en``, was not examined.
