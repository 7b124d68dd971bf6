.. ----------------------------------------------------------------------------
.. integration.rst
.. Notes for the chip integration of price_index
.. ----------------------------------------------------------------------------

==============================================
Price-Level Index Engine: Integration Notes
==============================================

1 Views
=======

``make handoff`` builds the views below from the routed database into
``build/flow/handoff/``. Figures that rest on the SRAM macros' timing are
estimates, because the macros have a typical view only (derated by 10%).

.. table:: Hand-off views

   ========================  ====================================================
   View                      File
   ========================  ====================================================
   GDS on the M1-M7 stack    price_index.gds
   LEF abstract              price_index.lef
   Liberty, SS and FF        price_index_ss.lib, price_index_ff.lib
   Netlist                   price_index.v
   Parasitics                price_index.spef
   Constraints               price_index.sdc
   Pin order                 build/flow/price_index_pins.csv
   ========================  ====================================================

The stack-reduction script ``flow/reduce_stack.py`` derives the technology LEF,
the RC settings and the KLayout technology of the seven-metal stack from the
installed ASAP7 platform. It only removes V7, M8, V8 and M9, so the stock DRC
and LVS decks apply unchanged.

2 Placement in the chip
=======================

The block is a 3:2 rectangle, wider than tall. The update inputs are on the west
edge and abut the feed decoder. The record outputs are on the east edge, toward
the decision-tree engine. ``clk`` enters at the middle of the south edge, with
``rst_n`` and the test pins beside it. Pins are on M4 on the west and east edges
and on M5 on the south edge.

The chip has the same seven-metal stack as the block, M1 to M7, with no V7, M8,
V8 or M9. The block uses every one of these layers for signals or supplies, and
its LEF abstract obstructs the whole die on each of them. The chip can therefore
route no wire across the block on any layer. Its signals route around the block
and end on the pins, and its supplies connect only to the block's M7 straps,
which the abstract gives as the VDD and VSS pins.

3 Clocks and budgets
====================

.. table:: Interface timing

   ===========  =====  =========================================================
   Ports        Mode   Budget
   ===========  =====  =========================================================
   upd_*        func   input delay 560 ps (45%) from the mean clock arrival
   tob_*        func   output delay 620 ps (50%) from the mean clock arrival
   rst_n        func   input delay 45% of the period
   scan_*       shift  input 45%, output 50% of the 10 ns scan clock
   ===========  =====  =========================================================

The clock insertion delay inside the block is at most 350 ps and its skew at
most 80 ps, so the chip's tree can balance the block against the decoder and the
decision engine. The measured figures are in the README's table of results.

4 Power
=======

The grid is fed at M7 points on a 40 um pitch for each of VDD and VSS. The chip
grid must drop onto these points. The static drop inside the block is held to
3% of the supply for each rail, and the chip's own drop adds to it.

5 Test
======

The block has full scan in 8 chains (``scan_in[7:0]`` to ``scan_out[7:0]``),
shifted by ``scan_clk`` with ``scan_mode`` and ``scan_en`` high. The chains are
stitched by placement, so their order follows each build. The SDFH scan flops of
ASAP7 have an inverting output, so a chain may invert its data. During shift the
SRAMs are idle. ``scan_mode`` must be static in each mode.
