.. ----------------------------------------------------------------------------
.. r15_clock_tree_arcs.rst
.. Run record: clock tree arcs of the timing models against the block
.. ----------------------------------------------------------------------------

==============================================
R15: Clock Tree Arcs of the Timing Models
==============================================

1 Result
========

Each Liberty model gives the block's clock tree as two arcs of its clock pin,
``min_clock_tree_path`` and ``max_clock_tree_path``, with a rising and a falling
table over the slew at the pin. A chip's tree builder can balance the block by
them, and the integration notes tell the chip to. Until this run,
``make check-timing-models`` compared only the port figures and left these arcs
out. It now also compares them, and on release 1.1 they agree with the block
within 1.8 ps at SS and 0.4 ps at FF, in both modes, against the limit of 5 ps
or 1% that holds for every figure of the check. The largest difference of each
model is unchanged, since the port figures stay the larger.

.. code-block:: text

   timing models func SS: PASS
   timing models func FF: PASS
   timing models shift SS: PASS
   timing models shift FF: PASS
   timing models PASS
   FIGURE timing_model_difference_func_FF_ps 0.5
   FIGURE timing_model_difference_func_SS_ps 2.0
   FIGURE timing_model_difference_shift_FF_ps 0.5
   FIGURE timing_model_difference_shift_SS_ps 2.1

The run used the build of the working copy at commit 43302e9, whose layout is
that of release 1.1: its GDS is byte for byte run R14's, and its four built
models equal the committed ones. The check took 88 s for both modes at both
corners.

2 What is compared
==================

In each mode and corner, the block's session reads the final netlist, its
parasitics and the mode's constraints, and the model's session the model in a
wrapper, as in run R08. For the clock tree both sessions then take the OCV
derate off, because the model's arcs are nominal, and read the timer's clock
latency report: the earliest and the latest arrival of the clock at its sinks,
from the clock edge at the source, for rising and for falling edges. In the
block the sinks are the registers, latches and SRAMs. In the model the only
sink is the block's clock pin, and the arc's table, read at the slew that the
pin sees, is added to the pin's arrival. Both arrivals hold the same BUFx2
driver of the clock port.

.. table:: Clock tree arrivals in ps, block against model

   =====  ======  =====================  =====================  =====================  =====================
   Mode   Corner  earliest rising        latest rising          earliest falling       latest falling
   =====  ======  =====================  =====================  =====================  =====================
   func   SS      245.0 / 245.3 (+0.2)   300.1 / 298.3 (-1.8)   253.3 / 253.5 (+0.2)   312.5 / 311.1 (-1.4)
   func   FF      144.2 / 144.4 (+0.2)   176.2 / 175.8 (-0.3)   146.9 / 147.1 (+0.2)   185.4 / 185.2 (-0.3)
   shift  SS      243.9 / 244.0 (+0.1)   299.2 / 297.5 (-1.8)   253.0 / 253.1 (+0.1)   313.9 / 312.5 (-1.4)
   shift  FF      143.2 / 143.4 (+0.2)   174.5 / 174.1 (-0.4)   147.0 / 147.1 (+0.2)   187.2 / 187.0 (-0.2)
   =====  ======  =====================  =====================  =====================  =====================

The differences in brackets are rounded from the unrounded figures. The
latest falling arrival at SS is that of an SRAM's clock pin. These arrivals
are not the insertion delay of the integration notes' table, which the own
clock tree script measures in its own way (288.3 ps at SS in func).

3 Failing inputs
================

.. table:: Failing inputs

   ==========================================  ==============================================
   Input                                       Result
   ==========================================  ==============================================
   SS model copy with the rising table of      FAIL, latest rising arrival 12.7 ps over the
   the max clock tree arc of ``clk`` scaled    block's, the other three models PASS
   by 1.05
   SS model copy whose max clock tree arc of   FAIL, "the model's pin clk has no max clock
   ``clk`` is renamed combinational            tree arc"
   ==========================================  ==============================================

4 Not checked
=============

- The arcs at other slews than the one that the check's driver gives the pin.
- A chip's tree builder reading these arcs: no chip top exists here.
