.. ----------------------------------------------------------------------------
.. r04_first_route.rst
.. Run record: first routed layouts and sign-off runs
.. ----------------------------------------------------------------------------

==============================================
R04: First Routed Layouts
==============================================

1 Routing
=========

The first global routes overflowed on M6 at the west edge of the mid-pointer
column, where more than 500 nets cross the SRAM columns: the four banks share
the write data and return their read data to channel A. No channel mouth was
crowded, so no blockage was added. Placement density went from 0.62 to 0.50,
the global router's reserve on M6 and M7 from 25% to 10% (M2 to M5 keep 25%),
and the router got 100 rounds. Global routing then had no overflow and the
detailed route no violation.

2 Sign-off failures
===================

The first full sign-off runs on the routed layout failed on the items below,
each fixed at its cause before the next run.

.. table:: Failures of the first sign-off runs

   ===============================  ===============================================
   Failure                          Fix
   ===============================  ===============================================
   DEF not read: the tree's         tree built without non-default rules
   non-default rule named layers
   above M7
   names of nets equal to names     the flow names new cells and nets apart and
   of instances (389)               checks it
   rst_n without a port buffer      port buffers held dont_touch through repair
   three tree buffers driving       a check after the tree
   nothing
   gate-level runs: tob_data not    the output register's clock gate also opens on
   zero in cycle 1 after power-up   rst_n itself (RTL)
   static drop 3.2% on VDD          denser M5 over the narrow leaf-bitmap SRAM,
                                    equal 35-point feed lattices for both rails
   ===============================  ===============================================

.. table:: Before and after

   ===================  ========  ========
   Figure               Before    After
   ===================  ========  ========
   M6 overflow          yes       none
   static drop, VDD     3.2%      2.56%
   gate-level runs      fail      pass
   ===================  ========  ========
