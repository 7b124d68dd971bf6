.. ----------------------------------------------------------------------------
.. r29_lp_signoff.rst
.. Run record: release 1.5 sign-off and power record
.. ----------------------------------------------------------------------------

==================================================
R29: Release 1.5, Sign-off and Power Record
==================================================

This run built release 1.5 (the gates of run R27 and the one-bank record read
of run R28) in ``build/lp`` with the block's 8 threads (``make lp-layout
lp-handoff``) and signed it off with ``make lp-signoff-record``, in the main
checkout on 25 December 2026, at commit 4132339 and the flow of commit 9b7e39e.
A first sign-off run of this layout was stopped and repeated, because an own
check started with another thread count had rebuilt the folder under it; the
rebuild with 8 threads gave the committed views byte for byte. layout_lp.png
is the routed layout (M4 wiring over the SRAM macros).

1 Sign-off
==========

.. code-block:: text

   PASS  power        3 of 3 items passed, 190 s
   PASS  ir           2 of 2 items passed
         drop/VDD 1.8016 % (at most 3), 12.6 mV at u_lb_mem.u_macro (194.746, 157.008)
         drop/VSS 1.6853 % (at most 3), 11.8 mV at u_rb_mem.u_macro (46.268, 82.272)
   figures: synth_cells=17431 power_mw=100.24 setup_slack_ns=0.082133 hold_slack_ns=0.016133
   SIGNOFF PASS price_index_lp: 30 passed; not applicable: antenna, levels, faults, record

The mutant check passed its bars with the gated clock bench as an extra bench:
28 of 30 and 20 of 20 (93.3% and 100%, one mutant proved equivalent and one
set aside), and 90.0% and 95.0% with the locked testbench alone, which is what
binds at a release. Coverage was 100% of 381 lines and 173 branches. The
remaining survivors, ``d_instrument[3]`` inverted and ``phase[0]`` inverted in
the load of ``root_found_q``, lie outside the gating logic. The default draw of
the DRC deck read 107 of the die's 532 windows with no judged marker.

2 Own checks
============

``make lp-own-checks`` passed: clock tree at every corner and mode, layers,
utilization (53.12%) and Vt shares (SLVT 0%), spares (50 clusters, farthest
logic cell 28.5 um), scan shift of all 8 chains, reset on RTL and netlist, and
the timing models. Its first run failed the reset check on RTL, whose file
list had no model of the LVT gate; the check now reads
``tests/models/lvt_cells.sv``.

.. code-block:: text

   clock tree func SS clk: insertion 297.6 ps (at most 350), skew 38.1 ps (at most 80), worst slew 91.3 ps
   clock tree func FF clk: insertion 179.9 ps (at most 350), skew 32.2 ps (at most 80), worst slew 76.7 ps
   clock tree shift SS scan_clk: insertion 294.6 ps (at most 350), skew 38.1 ps (at most 80)
   SRAM clock slew    39.2 ps at g_rec[7].u_rec_mem.u_macro/clk    (SS)
   SRAM clock slew    26.1 ps at g_rec[9].u_rec_mem.u_macro/clk    (TT)

The gated nets' slew stays under the tree's 60 ps target at TT and far under
the macro's 227 ps. The macro pins' arrival lies within the registers'
spread. Hold at FF at every macro input, timed by the router on the final
layout with its extracted parasitics (``build/lp/reports/macro_hold_ff.txt``),
is +21.7 ps at the least (MP1 ``wd_in``) and +43.2 ps at the most; at the 24
gates' enables it is +147.3 to +209.7 ps.

3 Power record
==============

The table below compares each macro's Liberty power with release 1.2's
(sign-off's instance power report of run R18, rebuilt in run R25), with its
enabled share of the workload's cycles, taken as the transitions of its clock
pin against those of ``clk`` in sign-off's activity.

.. table:: Macro power on the workload

   =============  =============  ========================  =====================
   Macros         Enabled share  Internal, 1.2 / 1.5 (mW)  Total, 1.2 / 1.5 (mW)
   =============  =============  ========================  =====================
   RB             48.9%          2.176 / 1.069             2.322 / 1.210
   RP             49.9%          2.171 / 1.087             2.473 / 1.332
   MB             72.3%          2.176 / 1.575             2.338 / 1.727
   MP0            32.0%          2.171 / 0.699             2.414 / 0.891
   MP1            28.2%          2.171 / 0.616             2.351 / 0.775
   MP2            30.9%          2.171 / 0.676             2.432 / 0.875
   MP3            34.0%          2.171 / 0.741             2.403 / 0.935
   LB             72.2%          2.176 / 1.573             2.321 / 1.710
   REC0 to REC15  1.9 to 2.7%    2.171 / 0.043 to 0.060    2.31 to 2.36 / 0.173
                                 each                      to 0.190 each
   all 24                        52.12 / 8.89              56.42 / 12.39
   =============  =============  ========================  =====================

.. table:: Block power and drop

   ============================  ===============  ===============
   Figure                        Release 1.2      Release 1.5
   ============================  ===============  ===============
   power on the workload         144.65 mW        100.24 mW
   SRAM estimate (limits)        83.00 mW         83.00 mW
   macros' Liberty power         56.42 mW         12.39 mW
   logic and clock tree          5.23 mW          4.85 mW
   clock power (report)          1.55 mW          1.30 mW
   drop, VDD                     18.3 mV (2.61%)  12.6 mV (1.80%)
   drop, VSS                     16.3 mV (2.33%)  11.8 mV (1.69%)
   ============================  ===============  ===============

The block draws 31% less than release 1.2, 19.8 mW under the goal of at most
120.0 mW. The gates alone had measured 108.34 mW (run R27), and the one-bank
read took the record banks from 24.6% to about 2.4% of the cycles. The 24 gates
draw 0.07 mW, where the buffers that they replace drew 0.31 mW. The SRAM
estimate of the limits is the same in both releases, so the drop falls only
with the macros' Liberty power. Power and drop rest on the SRAMs' estimated
power and their Liberty views and are estimates.
