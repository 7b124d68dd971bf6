.. ----------------------------------------------------------------------------
.. r24_compact_trial.rst
.. Run record: trial, first pass and closure of the narrow derivative
.. ----------------------------------------------------------------------------

==================================================
R24: The Narrow Derivative, Trial to Sign-off
==================================================

Release 1.4 is the narrow derivative of release 1.2 in a 230 um slot
(specification, section 6.9). This run took it from a floorplan and a placed
trial to SIGNOFF PASS of ``signoff/price_index_compact.toml``, in the main
checkout's build on 25 December 2026. Every flow stage ran with
``flow/settings_compact.mk`` over the block's settings (``make compact-layout``),
from the derivative's copy of the sources in ``build/compact/src``. The trial's
levers are in commit 81a67a4 and the settings of the signed-off layout in
commit a8c57b3.

1 Floorplan and trial placement
===============================

The floorplan script placed the die of 229.986 x 180.090 um with the core
margin of release 1.1, the macro columns in their order, and LB in the notch
of the root column. Its report:

.. code-block:: text

   die            229.986 x 180.090 um
   core           225.666 x 175.770 um, 39665 um2
   cell area      2999 um2 in 17611 cells
   macro area     21061 um2 in 24 macros
   utilization    0.612
   channel        west                 16.15 um
   channel        root:mid1            19.93 um
   channel        mid2:leaf1           23.00 um
   channel        leaf2:leaf3          16.15 um
   channel        east                 16.15 um
   macro          notch    u_lb_mem.u_macro             R0    26.244   40.272   34.604   82.272

The placed trial met the period at SS with ideal clocks (``place: setup WNS
112.5 ps``). The record-select path from LB's read to the descender's
``best_record`` was timed on it before LB's place was fixed:

.. code-block:: text

   Startpoint: u_lb_mem.u_macro (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_descender.best_record[9]$_DFF_P_
    239.8  239.8 v u_lb_mem.u_macro/rd_out[4] (fakeram7_256x32)
    118.8  898.1 ^ _23428_/Y (AO332x1_ASAP7_75t_R)
     72.2  970.3 ^ _23429_/Y (OR5x1_ASAP7_75t_R)
          970.4   data arrival time
          191.3   slack (MET)

The same path in the placement of release 1.1, with LB in channel leaf2:leaf3,
arrives at 937.4 ps with +224.4 ps. The worst path from LB, into the walker's
``root_final[14]``, arrives at 1,020.5 ps with +151.4 ps.

The trial global route (the flow's congestion target, 25% reserve on every
layer) left 16 gcell edges over, all on M6, against 57 for the placement of
release 1.1 with the same settings.

2 Grid
======

The flow's drop estimate counts each SRAM as sign-off does, scaled from the
1 GHz grade's figures to 805.66 MHz. On the placed trial it read as the table
gives. Sign-off's ir check needs routed nets, so for the grid of release 1.1 a
trial layout was routed with that grid (in ``build/cv6``, the global route
accepted with its 6 edges over for this measurement alone) and checked with
``signoff run signoff/price_index_compact.toml --only ir -D
layout=build/cv6/13_final``.

.. table:: Drop, mV

   ===============================================  ============  ============
   Grid                                             VDD           VSS
   ===============================================  ============  ============
   release 1.1, flow estimate on the placed trial   20.6          18.2
   release 1.1, sign-off on the routed trial        18.0 (2.57%)  17.5 (2.49%)
   M5 0.216 um, 1.35 um over SRAMs, estimate        16.7          16.3
   the same, sign-off on the final layout           15.7 (2.24%)  15.9 (2.27%)
   ===============================================  ============  ============

The estimate reads 2.6 mV above sign-off with the grid of release 1.1 and
1.0 mV above it with the derivative's. The plan expected about 21.5 mV with
the grid of release 1.2; sign-off read 18.0 mV, under the aim, so the M5
change adds margin that the grid of 1.1 would not have lacked by sign-off's
reading. M6 and M7 kept the pitch of release 1.1, so the tracks that cross the
macro columns on M6 are as many as in 1.1.

3 The MP select
===============

The plan places the pointer-select logic of MP2 and MP3 in channel
mid2:leaf1, beside their pins. Synthesis pairs the read data of MP0 with MP3
and of MP1 with MP2 in the walker's bank select (135 AO332 cells) and merges
the descender's AND-OR over all banks, so only 106 cells are fed by MP2 and
MP3 alone. The placer keeps every cell that is not a member out of a region.
The table gives each lever at global route (edges over the adjusted capacity
at the end of the stage, and the share of the die over 100% of what detailed
routing can fill) and the nets that join cells on both sides of the mid
columns at placement.

.. table:: Levers for the MP select

   =================================================================  ======  ===========  ==========  ==========
   Lever                                                              Cells   Nets across  Die > 100%  Edges over
   =================================================================  ======  ===========  ==========  ==========
   none                                                               0       766          0.8%        0
   region over channel mid2:leaf1                                     106     701          3.6%        7
   select split by bank pair (derivative patch), region over channel  240     674          2.1%        15
   split, 4.32 um strip beside MP2 and MP3                            240     683          1.8%        1
   split, strips beside both pairs                                    467     n/a          2.9%        1
   split alone                                                        0       n/a          1.7%        3
   split, 8.64 um strip beside MP2 and MP3                            240     n/a          4.1%        5
   split, 8.64 um strips beside both pairs                            467     n/a          6.6%        13
   =================================================================  ======  ===========  ==========  ==========

The region over the whole channel pushed the channel's other logic into
channel leaf2:leaf3, which overflowed. The split kept the MP2 and MP3 half of
the walker's select and of the descender's pointer OR apart by a keep
attribute (``derivative/compact/rtl.patch`` of commit 81a67a4), so 240 cells
moved, but the 128-bit half select then crosses the mid columns as logic
nets. Every form left one to three edges over at the MP pin edges, between
y = 83 and 95 um where the two stacked macros meet. A second full global
route after repair, M6 straps at 8.1 um and a 5% M6 reserve each left one
edge as well. Wider strips, which spread the cells of the half select over
twice the width, took that width from the channel's other logic and left 5
and 13 edges; these two forms were placed after the sign-off below, on the
settings of commit a8c57b3 with the trial's levers put back. Without any lever the global route ended with no overflow edge
and its tightest area lay in channel leaf2:leaf3 (113%), not at MP1's pin
edge. The levers, the patch and the second route were therefore taken out
(commit a8c57b3). The select of all four MP banks stays in channel
root:mid1, so that plan item is not met.

4 First full pass and closure
=============================

The first routed layout met timing, and sign-off failed on the slew of the
scan enable tree, as the 1 GHz grade's first pass did:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 44 pins over; worst scan_en_buffer_0_63/A 0.3509 ns (at most 0.32)
         fail slew/shift/SS: 44 pins over; worst scan_en_buffer_0_63/A 0.3509 ns (at most 0.32)

The five buffers of the tree's upper level each drive about 28 buffers of the
lower level across the die. BUFx8 for the whole tree, as in the grade, moved
every later stage and left one edge over at global route. The fix went into
the scripted ECO stage on the routed, extracted layout
(``ECO_SCAN_EN_BUFFER``): it counts the slew with scan_en's case analysis
lifted and sizes the buffers of the tree that drive other buffers of the tree.

.. code-block:: text

   eco_before: 0 setup, 3 hold, 0 slew, 0 capacitance, 0 fanout misses
   eco_before: 49 slew misses with scan_en free
   eco: 3 buffers of the scan_en tree sized to BUFx8_ASAP7_75t_R
   eco: 0 gcell edges over capacity
   eco: 0 router violations

The remaining misses that the flow's estimate counts after the ECO (14) lie
within sign-off's limit on the extracted layout: electrical passed 13 of 13.

5 Sign-off
==========

``signoff run signoff/price_index_compact.toml --record`` on this layout:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  frozen       2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        4 of 4 items passed
   SIGNOFF PASS price_index_compact: 30 passed; not applicable: antenna, levels, faults, record

.. table:: Figures of the signed-off layout

   ==============================  ==================
   Figure                          Value
   ==============================  ==================
   setup, func, SS                 +72.3 ps
   hold, func, FF and SS           +12.7 ps, +37.5 ps
   setup, shift, SS                +4.586 ns
   clock insertion, skew           294.1 ps, 40.0 ps
   port register skew              19.2 ps
   power                           144.5 mW
   static drop                     15.9 mV (2.27%)
   cells, synthesized and placed   17,611 and 23,029
   utilization                     62.5%
   SLVT share                      0%
   ==============================  ==================

The project's own checks passed on the layout (``make compact-own-checks``):
clock tree at every corner and mode (307.7 ps and 40.4 ps at SS), layers,
utilization and Vt shares, spares (farthest logic cell 24.2 um from a
cluster), scan shift of the eight chains, reset on the RTL and the netlist,
and the timing models of func and shift at SS and FF. The floorplan check
passed, and ``make compact-check-floorplan-wrong-die`` failed on a die of
230.000 um as it must:

.. code-block:: text

   FAIL  outline                die 230.000 x 180.090 um (exactly 229.986 x 180.090), as floorplanned
   floorplan check of a wrong die: FAIL as expected

6 Not run or not met
====================

- The plan's placement of the MP2 and MP3 select in channel mid2:leaf1 (section 3).
- Sign-off DRC reads a sample of windows a run; the windows of this layout that
  were read are counted in the release record.
