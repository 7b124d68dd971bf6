.. ----------------------------------------------------------------------------
.. r05_signoff.rst
.. Run record: first whole sign-off run that passes
.. ----------------------------------------------------------------------------

==============================================
R05: Whole Sign-off Run
==============================================

1 Result
========

``make signoff-record`` built every stage to GDS from the RTL of commit 623a0cf
and the flow of commit 3e0060c, proved the final netlist equal to the RTL, and
ran the whole sign-off with ``--record``. The verdict was SIGNOFF PASS. The
project's own scripts (``make own-checks``) passed on the same layout. The run
wrote runs/signoff.csv.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  ir           (static drop within 3% on each rail)
   PASS  drc          (0 judged markers; 81789 in 12 rules that stock blocks break)
   PASS  lvs          7 of 7 items passed
   PASS  mutants      3 of 3 items passed
   PASS  gatesim      18 of 18 items passed
   SIGNOFF PASS price_index: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

2 Worst paths
=============

The worst setup path at SS in func mode runs from the input register through the
anchor select and the 33-bit offset subtract to the stage-A key flag, with
51.5 ps of slack (1,400 ps arrival against 1,451 ps required, clock arrivals
326 ps at the launch and 495 ps less one period at the capture). The worst hold
paths, at FF, are SRAM write data and input paths with 15.1 ps of slack, after
about 1,580 hold buffers, because the SRAMs need 55 ps of hold.

.. code-block:: text

   Startpoint: u_ingress.in_data[87]$_DFF_P_
   Endpoint:   u_ingress.a_keyed$_SDFFE_PP0P_
   ...  1.3999 ^ u_ingress.a_keyed$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R)
        1.3999   data arrival time
        1.4514   data required time
        0.0515   slack (MET)

3 Unchecked and weak
====================

Paths through the SRAMs rest on their typical-only view with a 10% derate, and
the SRAM power on estimated figures, so those slacks and the static
drop are estimates. The DRC deck ran on 107 of the die's 532 windows. ASAP7 has
no antenna rules and no device-level LVS deck. The margins are thin: 51.5 ps of
setup at SS, 15.1 ps of hold at FF and 0.44 points of static drop on VDD.
