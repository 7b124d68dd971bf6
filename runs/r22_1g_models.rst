.. ----------------------------------------------------------------------------
.. r22_1g_models.rst
.. Run record: the 1 GHz grade's timing models, timed as sign-off times them
.. ----------------------------------------------------------------------------

==============================================
R22: Timing Models of the 1 GHz Grade
==============================================

Runs R19 and R21 left one own check of the grade failing: the timing models
asked more than the block's flat timing at two ports. This run found the
cause, changed how the models are written, and ran the grade's own checks and
sign-off again, in the main checkout's build between 06:00 and 07:25 UTC on
25 December 2026, at commit ed6f9ef.

1 Cause
=======

The models are written by the router's timer, and the check times the block
flat in the open timer, which is the timer that sign-off runs. Loaded with the
same layout, parasitics and functional constraints at SS, the two timers gave
the same arcs for the AO32 ``_32264_`` (A2 and A3 both on the net of
``upd_valid``) when asked arc by arc, 81.7 to 91.9 ps. On the path, though, the
router's timer took 56.0 ps from A2 (58.8 ps from A3) where its own arcs give
at least 81.7 ps before derate:

.. code-block:: text

   router, path upd_valid to u_ingress.in_valid (min, SS)
     88.72   64.60  368.31 v rebuffer446/Y (BUFx3_ASAP7_75t_R)
     89.10    3.32  371.64 v _32264_/A2 (AO32x1_ASAP7_75t_R)
     64.44   55.97  427.61 v _32264_/Y (AO32x1_ASAP7_75t_R)
                           121.30   slack (MET)

The router times the inputs of a gate that carry one signal as switching
together, by default; the open timer takes each arc alone. With that setting
off, the hold slack of ``upd_valid`` in the router rose by 21.2 ps and the
setup slack of ``scan_en`` in mode shift by 10.0 ps, the two misses. In shift,
the ``scan_en`` path reaches the chip enable of SRAM ``u_lb_mem`` through an
AO332 (``_19678_``) that takes the inverted ``scan_en`` on B1 and C1: 104.4 ps
timed together, 94.5 ps one by one. Run R19's account, that the open timer
took a state-dependent arc of 80.5 ps, is replaced by this one.

2 Change
========

The flow's model sessions source a router script that a settings file names
(``HANDOFF_MODEL_TIMING``); the block's settings name none, so releases 1.1
and 1.2 write the same views as before. The grade's settings name the file in
``tools/`` that sets the one-by-one timing. The four Liberty models of
``handoff/1g`` were written again; the LEF, SDC, netlist, SPEF and GDS are
unchanged, the GDS byte for byte (SHA-256 44308272062b5079...).

3 Own checks and sign-off
=========================

``make 1g-signoff`` on the main checkout's build ran the grade's own scripts
and its whole sign-off in 18.2 minutes:

.. code-block:: text

   timing models func SS: PASS
   timing models func FF: PASS
   timing models shift SS: PASS
   timing models shift FF: PASS
   own checks PASS
   PASS  rebuilt      8 of 8 items passed, 1 s
   SIGNOFF PASS price_index_1g: 31 passed; not applicable: antenna, levels, faults

The largest differences between model and block are now 1.7 ps (func) and
1.8 ps (shift) at SS, and 0.3 and 0.4 ps at FF, against the 5 ps allowed:

.. code-block:: text

   FIGURE timing_model_difference_func_SS_ps 1.7
   FIGURE timing_model_difference_func_FF_ps 0.3
   FIGURE timing_model_difference_shift_SS_ps 1.8
   FIGURE timing_model_difference_shift_FF_ps 0.4

4 Not checked
=============

The models of releases 1.1 and 1.2 are still written with the router's
default; their checks pass within 2.1 ps, and they stay as released. Which of
the two ways of timing joint inputs is nearer to silicon was not studied; the
integration notes (section 10) give what a chip timer that times them
together should allow at the two ports.
