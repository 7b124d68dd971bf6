.. ----------------------------------------------------------------------------
.. integration.rst
.. Notes for the chip integration of price_index
.. ----------------------------------------------------------------------------

==============================================
Price-Level Index Engine: Integration Notes
==============================================

``price_index`` is a flat hard block on the ASAP7 seven-metal stack (M1 to M7),
closed at 805.66 MHz. These notes give what the chip needs to place, connect,
time, power and test it. Every figure names the run that measured it. Figures
that rest on the SRAM macros' timing or power are estimates, because the macros
have a typical timing view only (derated by 10% at every corner) and their power
is the specification's figure.

Sections 1 to 9 give the 805.66 MHz block (releases 1.1 and 1.2). Section 10
gives what differs in the 1 GHz grade (release 1.3), section 11 what differs
in the narrow derivative (release 1.4), section 12 what differs in the
release with gated SRAM clocks (release 1.5), and section 13 what differs in
the 1 GHz grade with gated SRAM clocks (release 1.6).

1 Views
=======

The views in the table below come from the routed database. ``make handoff``
rebuilds all of them into ``build/flow/handoff/``. The small text views are also
committed in ``handoff/``, and sign-off holds each committed view equal to the
one it rebuilds. GDS, netlist and parasitics are build outputs only.

.. table:: Hand-off views

   ========================  =================================  ==============================
   View                      Committed                          Built
   ========================  =================================  ==============================
   GDS on the M1-M7 stack    (not committed)                    price_index.gds
   LEF abstract              handoff/price_index.lef            price_index.lef
   Liberty, func, SS         handoff/price_index_ss.lib         price_index_ss.lib
   Liberty, func, FF         handoff/price_index_ff.lib         price_index_ff.lib
   Liberty, shift, SS        handoff/price_index_shift_ss.lib   price_index_shift_ss.lib
   Liberty, shift, FF        handoff/price_index_shift_ff.lib   price_index_shift_ff.lib
   Constraints, func         handoff/price_index_func.sdc       price_index_func.sdc
   Constraints, shift        handoff/price_index_shift.sdc      price_index_shift.sdc
   Pin order                 handoff/price_index_pins.csv       price_index_pins.csv
   Netlist                   (not committed)                    price_index.v
   Parasitics                (not committed)                    price_index.spef
   ========================  =================================  ==============================

Release 1.2 (section 8) has its own set of the same views, written from its
database by ``make eco1-handoff`` into ``build/eco1/handoff/`` and committed
in ``handoff/eco1/``, while ``handoff/`` keeps the views of release 1.1. The
LEF abstract and the pin order of 1.2 equal those of 1.1 byte for byte. The
clock tree arcs of its timing models differ from 1.1's by at most 0.01 ps, so a
chip balanced to 1.1 needs no new clock balancing (run R18). Its SDC views
differ only in the register that the port budgets take as reference, whose
clock arrival equals that of 1.1's within 0.01 ps. Releases 1.3 and 1.4 have
separate sets too, in ``handoff/1g/`` and ``handoff/compact/`` (sections 10
and 11).

Each Liberty model is written in a session of its own with one mode and one
corner loaded, so that the fast model never takes the slow clock-to-output. The
models come from the constraints of their mode without ``set_driving_cell``,
which would otherwise be counted into every arc of the clock port. The delay
arcs of a model (clock to output) are nominal, and the chip applies its 5% OCV
to them as to any other cell. The setup and hold arcs of the inputs already hold
the block's own derates, so the block's cell must take no ``-cell_check``
derate in the chip. On these terms the models of release 1.1 agree with the
block's own timing on its parasitics within 2.0 ps at SS and 0.5 ps at FF in
func, and within 2.1 ps at SS and 0.5 ps at FF in shift (run R14).

The func and shift models of a corner hold the same cell, so the chip's timing
of mode func reads the func models and its timing of scan shift reads the shift
models in their place. In the shift models every arc starts at the ``scan_clk``
pin. ``scan_mode`` has no arc in either model and is held by the case analysis
of each mode's constraints. ``scan_en`` keeps setup and hold arcs against
``scan_clk`` in the shift models, which the shift constraints switch off by
holding it at 1. The chip uses them where it times its scan enable against
``scan_clk``, as at the change from shift to capture. With a BUFx2 driver at SS,
``scan_en`` must settle 1.32 ns ahead of the ``scan_clk`` edge at the pin, and
its hold requirement is negative (-14 ps) (run R14). Section 3 of Price-Level Index Engine:
Hand-off Views gives how each test pin is treated in each model.

2 Technology stack
==================

The product has no V7, M8, V8 or M9. ``flow/reduce_stack.py`` derives the
seven-metal views from the installed ASAP7 platform: the technology LEF, the RC
settings, the routing tracks, the extraction rules and the KLayout technology.
It only removes the layers V7, M8, V8 and M9 and the vias and via rules on them,
and writes the list of what it removed beside its output. Nothing is added or
resized, so the stock DRC and LVS decks apply unchanged. The project's layer
check finds no shape on a removed layer in the GDS.

3 Placement in the chip
=======================

The block is a 3:2 rectangle, wider than tall. Its outline is fixed since RTL
freeze.

.. table:: Outline

   ======  ====================  ==========
   Area    Size (um)             Area (um2)
   ======  ====================  ==========
   die     270.162 x 180.090     48,653
   core    265.842 x 175.770     46,727
   ======  ====================  ==========

The update inputs are on the west edge and abut the feed decoder. The record
outputs are on the east edge, toward the decision-tree engine. ``clk`` enters
at the middle of the south edge, with ``rst_n`` and the test pins beside it.
Pins are on M4 on the west and east edges and on M5 on the south edge.
``handoff/price_index_pins.csv`` gives each port's edge, order along the edge
from the south-west corner, layer and position in um.

The chip has the same seven-metal stack as the block. The block uses every
layer from M1 to M7 for signals or supplies, and its LEF abstract obstructs the
whole die on each of them. The chip can therefore route no wire across the
block on any layer. Its signals route around the block and end on the pins, and
its supplies connect only to the block's M7 straps, which the abstract gives as
the VDD and VSS pins.

4 Clocks and budgets
====================

``clk`` drives the block's own tree from a clock mux at its root, which selects
``scan_clk`` when ``scan_mode`` is high. The tree's measured insertion delay and
skew in run R14 are given in the table below. The chip's tree balances the
block against the decoder and the decision engine with these figures.

.. table:: Clock tree as measured (run R14)

   ======  ======  ===============  ========
   Mode    Corner  Insertion (ps)   Skew (ps)
   ======  ======  ===============  ========
   func    SS      288.3            34.9
   func    TT      212.6            24.2
   func    FF      170.8            21.7
   shift   SS      287.3            34.9
   ======  ======  ===============  ========

The limits are 350 ps of insertion and 80 ps of skew. Each Liberty model also
gives the tree as the ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of
its clock pin: the earliest and latest arrival at the block's sinks, nominal,
over the slew at the pin. ``make check-timing-models`` holds them to the block's
own arrivals, and in run R15 they agreed within 1.8 ps at SS and 0.4 ps at FF in
both modes, so a chip tree that balances the block by these arcs balances it to
the routed tree. The port budgets below are taken from the mean clock arrival at
the port registers.

.. table:: Interface timing

   ===========  =====  =========================================================
   Ports        Mode   Budget
   ===========  =====  =========================================================
   upd_*        func   input delay 560 ps (45%) from the mean clock arrival
   tob_*        func   output delay 620 ps (50%) from the mean clock arrival
   rst_n        func   input delay 45% of the period
   scan_*       shift  input 45%, output 50% of the 10 ns scan clock
   ===========  =====  =========================================================

The inputs are timed with a BUFx2 driver and the outputs with a 4 fF load.
Setup slack in func mode at SS is +80.5 ps and hold slack at FF is +12.6 ps
(run R14).

5 Reset
=======

``rst_n`` is a synchronous reset, active low, sampled on the rising edge of
``clk``. It must be held low for at least 4 consecutive cycles. It clears the
control state, the valid bits, the book-valid and anchor-valid registers, the
node pools and the counters, and restarts the frame phase. The SRAMs are not
cleared, and the engine never reports a memory word that was not written since
the last reset. No packet is accepted while ``rst_n`` is low, and a packet in
the first cycle in which ``rst_n`` is sampled high is accepted. ``tob_valid`` is
low from the second cycle of reset until the first record after it. Section 3
of the interface document, Price-Level Index Engine: Interface, gives the full
behaviour.

6 Power
=======

The grid has M1 and M2 rails, M5 straps that also reach the SRAMs' M4 supply
pins, and M6 and M7 straps. The chip feeds each rail at 35 points of a 40 um
lattice, all on the middle of that rail's M7 straps. The VDD and VSS lattices
share rows and stand 17.5 um apart along them. ``signoff/power_sources.toml``
lists every point (layer, x and y in um), and ``runs/grid.png`` shows them.

The static drop inside the block, with ideal supplies at the feed points and the
workload's power, is VDD 2.61% and VSS 2.33% of the 0.7 V supply in run R14.
That is the block's share of the 3% limit. The chip's own drop to the feed
points adds to it. Of the 144.7 mW of the workload, 139.4 mW is the SRAMs'
estimated power.

7 Test
======

The block has full scan in 8 chains (``scan_in[7:0]`` to ``scan_out[7:0]``),
shifted by ``scan_clk`` with ``scan_mode`` and ``scan_en`` high. In run R14 each
chain has 588 flops (4,704 in all, 50 of them spare flops), with 77 lockup
latches where a chain passes from one clock gate's flops to another's. The
chains are stitched by placement, so their order follows each build. The SDFH
scan flops of ASAP7 have an inverting output, so a chain may invert its data
(none does in run R14). During shift the SRAMs are idle. The scan enable
reaches the flops through a held tree of 133 buffers, at most 40 loads each.

In shift mode the constraints hold ``scan_mode`` and ``scan_en`` at 1 and time
``scan_clk`` at 10 ns, with every other input at 45% and every output at 50% of
that period. ``scan_mode`` must be static in each mode. A scan shift leaves
every register with chain data, so a reset must follow before functional use.

8 Spare cells and metal-only ECOs
=================================

From release 1.1 the block holds 50 clusters of spare cells (800 cells), so
that a later change can be made by metal and via changes alone. Each cluster
holds two INVx1, two NAND2x1, two NOR2x1, one each of AO21x1, OA21x2, AOI22x1
and XOR2x1, three BUFx2, one SDFHx1 scan flop and a TIEHIx1 and TIELOx1, all
RVT. The clusters stand in lines on a 25 um pitch down the west and east bands
and the three channels (two staggered lines in the channel between the leaf
columns), in the strips south of the columns and under the root column, so
that every logic cell lies within 30 um of a cluster. ``build/flow/reports/spares.txt``
lists each cluster's place, and the picture ``runs/spares.png`` shows them.

The spares change no port, arc or function of the block. Their gate inputs are
tied by the cluster's tie cells and their outputs are open, so they draw leakage
only. Each spare flop has D tied low, is a sink of the ungated clock tree and
sits on a scan chain, so the chains count 50 flops more than before. Instance
names begin with ``spare_c`` and the cluster's number.

An ECO on the released database uses the spares as follows. It connects them by
wiring on M2 to M7 and vias V1 to V6, cuts and reroutes the nets that it changes,
clears dont_touch only on the spares that it uses, and leaves every cell, tap,
fill cell and M1 rail in place. A new register takes a spare flop, whose D and
output alone are rewired, and an enable without a clock gate becomes a
recirculation mux on D (AOI22 and INV). A path into a macro pin joins ahead of
the existing hold buffers or takes spare BUFx2 as delay. Before any edit the ECO
flow rebuilds the base with ``make`` and runs ``make check-base-digest``, which
compares it with ``handoff/price_index_base.digest``: tool versions, kit file
hashes and a SHA-256 of every placement row. A rebuild that differs fails there,
because metal masks made on another base fit no wafer of the release.

Release 1.2 is the first such ECO. It gives record bit 112 its meaning, the
removal flag of Price-Level Index Engine: Interface, section 5.1, which reads 0
in every record of releases 1.0 and 1.1. Ports, pins, latency, throughput and
every other field are unchanged. It uses seven spares of cluster 26 (the flop,
the AOI22, both NAND2, both NOR2 and the AO21), adds, moves, removes and
resizes no cell, and reroutes 18 nets over about 200 um on M2 to M5. The masks
that change are M1 to M5 and V1 to V4: the vias onto the cells' M1 pins carry
their own M1 enclosures. Every layer below M1 and V5, M6, V6 and M7 are those
of release 1.1, so a 1.2 wafer takes the base and upper masks of 1.1 (run R18).
The other 49 spare flops and 644 spare gates stay free for later ECOs.

9 Known limits
==============

- The SRAM macros have a typical timing view only. Paths through them are timed
  with a 10% derate at every corner and are estimates.
- The SRAMs' power is the specification's estimate, so the power and drop figures
  are estimates.
- The sign-off DRC reads a sample of 107 of the die's 532 windows a run. Run R13
  read every window of the release 1.1 layout at least once over 186 runs, with
  no judged marker; no single run reads them all.
- Release 1.2 adds two markers of the stock rule M4.S.3 (tip-to-tip spacing)
  in DRC window 18,13, between a new M4 via pad of net ``net2003`` and a via pad
  of the VDD grid. The sign-off does not judge that rule, which stock blocks
  break too, and the router does not model it (run R17).
- The kit has no antenna rules and no device-level LVS deck. LVS compares the
  pins of every instance with the database.
- The LEF abstract obstructs the whole die on M1 to M7, as section 3 says.
- In run R24 the sign-off DRC of release 1.4 judged no violation. The 87,175
  markers of stock rules that it also reports are not judged. Seeded runs of
  the DRC read 401 of the derivative's 437 windows, 512 of the grade's 532,
  427 of release 1.5's 532 and 426 of release 1.6's 532, none with a judged
  marker (runs R26, R31 and R34). The other windows are open.

10 The 1 GHz grade (release 1.3)
================================

Release 1.3 is the block for chips that clock the feed decoders and engines
from a 1 GHz core PLL. It has the function of release 1.2, removal flag
included, and the same 20-cycle latency, which is now 20.0 ns, at one update
every four cycles. It drops into the place of release 1.1: the die, core,
signal pins, pin order, port names, clock entry and test pins are those of
sections 3 and 7. In general the abstract's implant layers and supply pins may
differ from 1.1's, since SLVT cells bring their own implants and a denser M7
grid moves the supply pins along the feed lattice. This release uses no SLVT
and keeps the M7 straps, so its LEF abstract and pin order equal those of 1.1
byte for byte. Its views are in ``handoff/1g/`` (``make 1g-handoff``, renewed by
``make 1g-handoff-update``), and ``signoff/price_index_1g.toml`` holds them to
the grade's build.

The table below gives the grade's interface timing. The feed decoder must
present ``upd_*`` 450 ps before the ``clk`` edge, and the decision engine
receives ``tob_*`` 500 ps before the edge, both from the mean clock arrival at
the port registers, with the BUFx2 driver and 4 fF load of section 4.

.. table:: Interface timing of the 1 GHz grade

   ===========  =====  ==========================================================
   Ports        Mode   Budget
   ===========  =====  ==========================================================
   clk          func   1000.0 ps, uncertainty 37 ps setup and 8 ps hold
   upd_*        func   input delay 450 ps (45%) from the mean clock arrival
   tob_*        func   output delay 500 ps (50%) from the mean clock arrival
   rst_n        func   input delay 45% of the period
   scan_*       shift  input 45%, output 50% of the 10 ns scan clock
   ===========  =====  ==========================================================

Sign-off of the grade (run R19) measures the figures below. The clock tree
figures come from the project's own clock script at SS, and power and drop
rest on the SRAMs' estimated power.

.. table:: Measured figures of the 1 GHz grade (run R19)

   ==============================  ==========================================
   Figure                          Value
   ==============================  ==========================================
   setup slack, func, SS           +54.4 ps
   hold slack, SS and FF           +33.1 ps, +10.3 ps
   clock insertion, skew (SS)      296.2 ps, 37.1 ps
   clock insertion, skew (FF)      177.6 ps, 27.3 ps
   power on the workload           179.0 mW, of which 172.5 mW the SRAMs'
   static drop                     VDD 20.1 mV (2.88%), VSS 18.5 mV (2.65%)
   cells, placed                   23,601, SLVT 0%
   ==============================  ==========================================

The drop is the block's share of the 3% limit, and the chip's own drop to the
feed points adds to it. The feed points are those of section 6. The grid adds
wider and denser M5 straps to that of release 1.1, which the chip does not see.

The grade's Liberty models are written as in section 1, with one setting of
their own: the router times the inputs of a gate that carry one signal one by
one, as sign-off's timer does. By default it times them as switching together,
and at two ports that changes the models. One AO32 takes the net of
``upd_valid`` on two inputs (A2 and A3), and timed together it reads 59 ps at SS
where its Liberty arcs give 82 to 92 ps. In mode shift an AO332 before the chip
enable of SRAM ``u_lb_mem`` takes the inverted ``scan_en`` on two inputs (B1
and C1): timed together its rise reads 104.4 ps at SS, one by one 94.5 ps.
Models written with the default asked 19.7 ps more hold at ``upd_valid`` at SS
(up to 10.4 ps at FF) and 10.7 ps more setup at ``scan_en`` in mode shift at SS
(5.5 ps at FF) than sign-off's timing of the block. The committed models agree
with the block within 1.8 ps at SS and 0.4 ps at FF (own model check, run R22).
A chip timer that times such inputs together should allow the hold of
``upd_valid`` those 19.7 ps (SS) more, and the setup of ``scan_en`` in shift
10.7 ps more. The models of releases 1.1 and 1.2 were written with the default
and agree with their blocks within 2.1 ps.

11 The narrow derivative (release 1.4)
======================================

Release 1.4 is the block for the cost-down version of the chip, whose slots for
the four engines are 230 um wide instead of 270 um, at the same height. It has
the function of release 1.2, removal flag included, at 805.66 MHz, with the
same ports, 20-cycle latency, throughput, modes and test pins. The outline, the
positions of the east and south pins, the supply pins and the layout inside
differ from release 1.1. Its level is ``price_index_compact``, and the figures
of this section come from run R24.

The table below compares the derivative's slot and outline with release 1.1.

.. table:: Outline of the derivative against release 1.1

   ======================  ==========================  ==========================
   Item                    Release 1.1                 Release 1.4
   ======================  ==========================  ==========================
   die (um)                270.162 x 180.090           229.986 x 180.090
   die area (um2)          48,653                      41,418 (85%)
   core (um)               265.842 x 175.770           225.666 x 175.770
   shape                   3:2                         the slot's, 1.277:1
   feed points a rail      35                          30
   ======================  ==========================  ==========================

The die is the widest on the 0.054 um site grid that fits the 230 um slot with
the block's height and core margin. The west edge stays at x = 0, and the east
edge moves 40.176 um west. The pins stay on their edges and layers, on M4 on the
west and east edges and on M5 on the south edge. The table below gives which
pins keep their positions of release 1.1 and which move.

.. table:: Pins of the derivative against release 1.1

   ======  ======================================  =============================================
   Edge    Ports                                   Position
   ======  ======================================  =============================================
   west    ``upd_valid``, ``upd_data[95:0]``       kept, with the same order, x = 0 and y
   east    ``tob_valid``, ``tob_data[127:0]``      same order and y, x = 229.986 (40.176 um
                                                   further west)
   south   ``scan_in[7:0]``, ``scan_clk``,         same order and 2.16 um pitch, the group
           ``scan_mode``, ``scan_en``, ``rst_n``,  20.112 um further west (x 89.052 to 132.252)
           ``clk``, ``scan_out[7:0]``
   ======  ======================================  =============================================

The feed decoder and the decision engine therefore meet the update and record
pins at the heights of release 1.1. ``clk`` is at x = 114.972 um, against
135.084 um in release 1.1, and stays at the middle of the south edge (114.993
um). ``handoff/compact/price_index_pins.csv`` gives each port's edge, order,
layer and position.

The clock, the modes and the port budgets are those of section 4, and the
derivative reads the block's SDC unchanged. Its clock tree is built for the
narrower layout, so the chip balances it by the clock tree arcs of the
derivative's Liberty models. Sign-off of the derivative (run R24) measures
the figures below. Power and drop rest on the SRAMs' estimated power.

.. table:: Measured figures of the derivative (run R24)

   ==============================  ==========================================
   Figure                          Value
   ==============================  ==========================================
   setup slack, func, SS           +72.3 ps
   setup slack, shift, SS          +4.586 ns
   hold slack, SS and FF           +37.5 ps, +12.7 ps
   clock insertion, skew (SS)      307.7 ps, 40.4 ps (project's clock check)
   clock insertion, skew           294.1 ps, 40.0 ps (sign-off)
   skew at the port registers      19.2 ps
   power on the workload           144.5 mW, of which 139.4 mW the SRAMs'
   static drop                     VDD 15.7 mV (2.24%), VSS 15.9 mV (2.27%)
   cells                           17,611 synthesized, 23,029 placed, SLVT 0%
   utilization                     62.5%
   ==============================  ==========================================

The derivative has a separate set of the views of section 1, written from its
database by ``make compact-handoff`` into ``build/compact/handoff/`` and
committed in ``handoff/compact/`` (renewed by ``make compact-handoff-update``).
The sign-off configuration ``signoff/price_index_compact.toml`` holds each
committed view equal to the one it rebuilds. The table below gives the views.

.. table:: Hand-off views of the derivative

   ========================  =========================================  ==============================
   View                      Committed                                  Built
   ========================  =========================================  ==============================
   GDS on the M1-M7 stack    (not committed)                            price_index.gds
   LEF abstract              handoff/compact/price_index.lef            price_index.lef
   Liberty, func, SS         handoff/compact/price_index_ss.lib         price_index_ss.lib
   Liberty, func, FF         handoff/compact/price_index_ff.lib         price_index_ff.lib
   Liberty, shift, SS        handoff/compact/price_index_shift_ss.lib   price_index_shift_ss.lib
   Liberty, shift, FF        handoff/compact/price_index_shift_ff.lib   price_index_shift_ff.lib
   Constraints, func         handoff/compact/price_index_func.sdc       price_index_func.sdc
   Constraints, shift        handoff/compact/price_index_shift.sdc      price_index_shift.sdc
   Pin order                 handoff/compact/price_index_pins.csv       price_index_pins.csv
   Netlist                   (not committed)                            price_index.v
   Parasitics                (not committed)                            price_index.spef
   ========================  =========================================  ==============================

The Liberty models are written as in section 1, and the project's model check
passed on all four of them in run R24. The LEF abstract and the pin order
follow the new outline, so they differ from those of release 1.1. As in section
3, the abstract obstructs the whole die on M1 to M7.

The supply pins are the VDD and VSS straps on M7, as in section 3. Each rail is
fed at 30 points, 6 x 5 on the 40 um lattice and anchored at the core's middle,
all on the middle of that rail's M7 straps. ``signoff/power_sources_compact.toml``
lists every point. The file of section 6, with 35 points a rail, stays that of
releases 1.1 to 1.3.

The static drop inside the block, with ideal supplies at the feed points and the
workload's power, is VDD 15.7 mV (2.24%) and VSS 15.9 mV (2.27%) in run R24.
That is the derivative's share of the 3% limit, and the chip's own drop to the
feed points adds to it. The grid adds to that of release 1.1 the wider and
denser M5 straps of the 1 GHz grade, which the chip does not see. Reset, scan
and the spare cells follow sections 5, 7 and 8. The farthest logic cell lies
24.2 um from a spare cluster, and the scan shift check passed on all 8 chains in
run R24.

12 Gated SRAM clocks (release 1.5)
==================================

Release 1.5 is a drop-in for release 1.2. It has the same function, removal
flag included, 20-cycle latency, throughput, ports, pins, pin order, outline,
supply pins, feed points, clocks, modes, test pins and port budgets at
805.66 MHz, and reads the block's SDC unchanged. Inside, a clock gate in front
of each SRAM macro passes the clock only in the cycles in which the macro is
accessed, and the descender reads one record bank a frame instead of sixteen.
Its level is ``price_index_lp``, and the figures of this section come from run
R29.

What the chip sees of the change is power and drop. The table below compares
them with release 1.2. Both rest on the SRAMs' estimated power (83 mW, the
same in both releases) and their Liberty power, and are estimates.

.. table:: Power and drop of release 1.5 against release 1.2

   ==============================  ==================  ==================
   Figure                          Release 1.2 (R18)   Release 1.5 (R29)
   ==============================  ==================  ==================
   power on the workload           144.7 mW            100.2 mW
   SRAMs' Liberty power            56.4 mW             12.4 mW
   logic and clock tree            5.2 mW              4.9 mW
   static drop, VDD                18.3 mV (2.61%)     12.6 mV (1.80%)
   static drop, VSS                16.3 mV (2.33%)     11.8 mV (1.69%)
   ==============================  ==================  ==================

The chip's four engines thus draw about 178 mW less in all. The block's share
of the 3% drop limit is unchanged, and its own drop falls by about a third.

The timing seen at the ports is that of section 4. The clock tree is built
anew for the new netlist, so the chip balances it by the clock tree arcs of the
release's Liberty models, as for every release. The table below gives the
figures that the chip's timing sees.

.. table:: Timing figures of release 1.5 (run R29)

   ==============================  ==========================================
   Figure                          Value
   ==============================  ==========================================
   setup slack, func, SS           +82.1 ps
   hold slack, FF                  +16.1 ps
   clock insertion, skew (SS)      297.6 ps, 38.1 ps (project's clock check)
   skew at the port registers      13.4 ps (SS), 11.9 ps (FF)
   cells                           17,431 synthesized, SLVT 0%
   ==============================  ==========================================

The release has a separate set of the views of section 1, written from its
database by ``make lp-handoff`` into ``build/lp/handoff/`` and committed in
``handoff/lp/`` (renewed by ``make lp-handoff-update``). The sign-off
configuration ``signoff/price_index_lp.toml`` holds each committed view equal
to the one it rebuilds. The LEF abstract and the pin order equal those of
release 1.1, and the project's model check passed on the four Liberty models.

During scan shift each gate passes the clock, as the register gates do, and
the SRAMs are held idle as in release 1.2, so scan and the spare cells follow
sections 7 and 8. The scan shift check passed on all 8 chains, and the
farthest logic cell lies 28.5 um from a spare cluster.

13 The 1 GHz grade with gated SRAM clocks (release 1.6)
=======================================================

Release 1.6 is a drop-in for release 1.3, the 1 GHz grade. It has the same
function, removal flag included, 20-cycle latency (20.0 ns), throughput,
ports, pins, pin order, outline, supply pins, feed points, clocks, modes, test
pins and port budgets at 1000 ps (450 ps ``upd_*``, 500 ps ``tob_*``), and
reads the grade's SDC unchanged. Inside, as in release 1.5, a clock gate in
front of each SRAM macro passes the clock only in the cycles in which the
macro is accessed, and the descender reads one record bank a frame instead of
sixteen. Its level is ``price_index_1g_lp``, and the figures of this section
come from run R32.

What the chip sees of the change is power and drop. The table below compares
them with release 1.3. Both rest on the SRAMs' estimated power at 1 GHz
(103.2 mW, the same in both releases) and their Liberty power, and are
estimates.

.. table:: Power and drop of release 1.6 against release 1.3

   ==============================  ==================  ==================
   Figure                          Release 1.3 (R23)   Release 1.6 (R32)
   ==============================  ==================  ==================
   power on the workload           179.0 mW            123.8 mW
   SRAMs' Liberty power            69.3 mW             14.6 mW
   logic and clock tree            6.5 mW              6.1 mW
   static drop, VDD                20.1 mV (2.88%)     15.7 mV (2.24%)
   static drop, VSS                18.5 mV (2.65%)     14.5 mV (2.08%)
   ==============================  ==================  ==================

The chip's four engines thus draw about 221 mW less in all at 1 GHz. The
release keeps release 1.1's power grid (the grade's denser M5 straps over the
macros are not needed), and its drop is back under the 20 mV a rail that
release 1.3 missed on VDD by 0.1 mV.

The timing seen at the ports is that of section 10. The clock tree is built
anew for the new netlist, so the chip balances it by the clock tree arcs of the
release's Liberty models, as for every release. The table below gives the
figures that the chip's timing sees.

.. table:: Timing figures of release 1.6 (run R32)

   ==============================  ==========================================
   Figure                          Value
   ==============================  ==========================================
   setup slack, func, SS           +39.5 ps
   hold slack, FF                  +12.7 ps (release 1.3: +10.3 ps)
   clock insertion, skew (SS)      313.2 ps, 36.7 ps (project's clock check)
   skew at the port registers      17.9 ps (SS), 9.7 ps (FF)
   cells                           17,645 synthesized, SLVT 0%
   ==============================  ==========================================

The release has a separate set of the views of section 1, written from its
database by ``make 1g-lp-handoff`` into ``build/1g_lp/handoff/`` and committed
in ``handoff/1g_lp/`` (renewed by ``make 1g-lp-handoff-update``). The sign-off
configuration ``signoff/price_index_1g_lp.toml`` holds each committed view
equal to the one it rebuilds. The LEF abstract and the pin order equal those
of releases 1.1 and 1.3, the SDC of each mode gives the grade's budgets, and
the project's model check passed on the four Liberty models, whose sessions
time a gate's inputs one by one as the grade's do (section 10).

During scan shift each gate passes the clock and the SRAMs are held idle, as
in release 1.5, so scan and the spare cells follow sections 7 and 8. The scan
shift check passed on all 8 chains, and the farthest logic cell lies 28.5 um
from a spare cluster.
