.. ----------------------------------------------------------------------------
.. specification.rst
.. Architecture, schedule, floorplan and clocking
.. ----------------------------------------------------------------------------

==============================================
Price-Level Index Engine: Specification
==============================================

1 Design
========

``price_index`` is one of the four best-price engines of the trading ASIC, one
for each 25GbE market-data feed. It keeps the price levels of 128 books (64
instruments, bid and ask) in a three-level bitmap trie and answers every update
with the top of the updated book, 20 cycles later, at one update every four
cycles (201 million a second at 805.66 MHz). It is implemented flat in ASAP7 on a
reduced stack of seven metals (M1 to M7). What is seen at the ports is given in
the Price-Level Index Engine: Interface document.

A book maps a 16-bit tick offset onto the trie. Bits 15:10 are the root index r,
bits 9:4 the mid index m and bits 3:0 the leaf slot s. A root bitmap and a mid
node hold 64 bits and a leaf node 16 bits. A set bit means that the child below
it holds at least one level. The best level is the lowest set path of an ask
book and the highest of a bid book.

2 Memories
==========

All memories are ASAP7 fakeram macros, each behind a wrapper module. They are
single-port, with one read or one write a cycle and no write mask, so every
partial write is a read-modify-write. Read data is valid only in the cycle after
the read. The wrappers hold the chip enable low during scan shift.

.. table:: Memories

   ==========  ================  =====  ============================  ===============
   Memory      Macro             Count  Word                          Address
   ==========  ================  =====  ============================  ===============
   RB          fakeram7_128x64   1      root bitmap                   book
   RP          fakeram7_256x256  1      32 mid pointers of 8 bits     {book, r[5]}
   MB          fakeram_256x64    1      mid bitmap                    mid node
   MP0 to MP3  fakeram_256x128   4      16 leaf pointers of 8 bits    mid node
   LB          fakeram7_256x32   1      leaf bitmap in bits 15:0      leaf node
   REC0-REC15  fakeram_256x64    16     level record                  leaf node
   ==========  ================  =====  ============================  ===============

The MP bank is m[5:4] and the REC bank is s. A level record holds the quantity
(32 bits), the order count (16 bits) and the level sequence (16 bits).

Mid and leaf nodes come from two pools of 256. The node allocator keeps a free
bitmap and a free count for each pool and gives the lowest free node. Memory
contents are undefined after power-up and after reset, so read data of a newly
allocated node is taken as zero, and a 128-bit book-valid register makes a book
read as empty until its first insert has written its root bitmap. A 64-bit
anchor-valid register marks the instruments whose anchor has been written.

3 Units
=======

.. table:: Units

   ========================  ==================================================
   Module                    Work
   ========================  ==================================================
   ingress_decoder           input register, anchors, offset and range check,
                             configuration, status counters, frame alignment
   update_walker             key-path reads, bitmap, pointer and record rewrite,
                             allocation on insert, free cascade on delete
   node_allocator            free bitmaps and counts of the mid and leaf pools
   hazard_unit               forwarding from the update one frame ahead
   best_price_descender      priority encode and pointer select at each level
   output_formatter          price, record assembly, latency alignment
   sram_*, clock_gate,       macros, ICG cells with test enable, clock
   clock_mux                 selection
   ========================  ==================================================

4 Pipeline and memory schedule
==============================

4.1 Frames
----------

A free-running phase counter, restarted by reset, divides time into frames of
four cycles. The decoder registers a packet, computes its offset in the next
cycle and waits 0 to 3 cycles for the next frame start. At most one packet falls
in a frame. Cycle 0 below is the frame start, and every memory access has a fixed
cycle, so each memory has four slots a frame, one for each phase.

.. table:: Memory schedule (cycle in the frame)

   ==========  ===========  ============  ==============================
   Memory      Walker read  Walker write  Descender read
   ==========  ===========  ============  ==============================
   RB          0            7             none, the walker's bitmap is used
   RP          0            2             7
   MB          2            7             9
   MP bank     2            8             9, all four banks
   LB          4            9             11
   REC bank    none         9             11, all sixteen banks (12, one
                                          bank, from release 1.5)
   ==========  ===========  ============  ==============================

A level record is always written whole, so the walker never reads REC and its
slot in cycle 4 stays free. The phases of one memory's accesses differ, so two
frames never collide. Each
write lands before the same update's descender read. Except for RP, the next
update's write lands after it. The next update changes only RP fields whose root
bit is clear in the current update's final bitmap, and the descender never
selects those.

The decoder takes the packet in the last cycle of its wait (phase 3), so
packets are decoded one at a time in their order of arrival. The walker forms
the new leaf bitmap, the record, the emptiness of leaf and mid node and the final
root bitmap in cycle 5 and registers them, so that the next update takes the
final root bit from a flip-flop. The descender encodes the root bitmap in cycle 7,
selects the mid pointer in cycle 8, encodes the mid bitmap and selects the leaf
pointer in cycle 10, and encodes the leaf bitmap and selects one of the sixteen
records in cycle 12. Record and price are registered at the end of cycle 13. The
output formatter holds them for 3 minus the wait and then loads the output
register, so every record leaves 20 cycles after its packet.

From release 1.5 the descender reads only the record bank of the best slot
(section 6.10). It encodes the leaf bitmap in cycle 12 and reads that bank in
the same cycle, phase 0, in which every record bank is idle. In cycle 13 it
selects the record from that bank with the registered slot, and the record
and price are registered at the end of cycle 13 as before. The next update's
record write lands in its cycle 9, which is cycle 13 of this update, after the
read.

4.2 Hazards
-----------

A walker read can come before the write of the update one frame ahead, never
before an older one's, because every older write has landed by then. The hazard
unit compares each walker stage only with that update and applies that update's
own change on top of the memory data. It never substitutes a whole bitmap taken
earlier, so a change that an older update has already written is never undone.

.. table:: Forwarded changes of the update one frame ahead

   ======  ====================================  =========  ================
   Memory  Change applied                        Known in   Applied in
   ======  ====================================  =========  ================
   RB      bit r, set while it holds a mid node  1 to 5     1
           under r
   RB      final bit r, from a flip-flop         5          2, and in the new
                                                            root bitmap
   MB      final bit m                           5          3
   MP      pointer field m[3:0] of a new leaf,   3          3
           same bank only
   LB      bit s of the leaf, with the new-node  5          5
           flag
   ======  ====================================  =========  ================

The keys are the book for RB, the mid node for MB, the mid node and bank for MP,
and the leaf node for LB. Records need no forwarding, because the walker never
reads them.

A node that the update ahead has just allocated still holds stale data in memory
when the next update reads it, after power-up and after every reset, since reset
does not clear the memories. The update ahead therefore forwards a new-node flag
with its mid and leaf changes, and the next update then starts from a zero word.
For the same reason the book-valid bit is set with the RB write in cycle 7, so
that the update after a book's first insert also starts from zero. Pointer words
of a new mid node are not cleared, because a pointer field is only read under a
set bitmap bit.

4.3 Hand-over of an emptied mid node
------------------------------------

Each update sets root bit r in its new root bitmap exactly when its mid node is
not empty after its own change, and mid bit m exactly when its leaf is not empty.
The update ahead forms its mid node's emptiness in its cycle 5 and registers it,
so it is used from cycle 6 on, after the next update may have committed to that
node in its cycle 1 (a root hit on the pending bit). The pending bit that the next
update sees in its cycle 1 never depends on that emptiness. The update ahead then still clears bit r in its own new root bitmap and its
own descent, but it does not return the node to the pool. The next update owns
the node. It sets bit r again if its change leaves the node not empty, and
otherwise frees the node itself, also when it is rejected. Leaves need no such
rule, because the next update chooses its leaf in its cycle 3, after the final
mid bit is known.

4.4 Pools and counters
----------------------

Both pools change only on fixed phases. The allocator finds the lowest free node
of each pool one cycle ahead of the allocation, from the free bitmap after that
cycle's frees, so the 256-bit search is not on the allocation path. Mid nodes, and the leaf of a root miss,
are allocated in cycle 1, and the leaf of a mid miss in cycle 3. Every free is
registered and applied in cycle 6. The allocator accepts a free and an
allocation of one pool in the same cycle. An insert checks every node it needs
before it allocates any, so a reject needs no rollback. A node freed in frame k
returns in cycle 2 of frame k + 1, so a cycle-3 allocation of frame k + 1 can
take it and a cycle-1 allocation only from frame k + 2 on. The interface document
states this rule by frame number, because it decides the outcome of an insert
when a pool is exhausted.

Accepted and rejected updates are counted, and sequence numbers assigned, in
cycle 4 of their own frame, never at decode. A status read samples every counter in cycle 4 of
its frame, after the previous update's frees and allocations and before the next
update's, so it sees exactly the earlier packets.

5 Clocks, reset and modes
=========================

The core clock ``clk`` has a period of 1241.2 ps (805.66 MHz, the 25.78125 Gb/s
lane rate over 32). The test clock ``scan_clk`` (10 ns) serves scan shift only and
is asynchronous to ``clk``. A clock mux at the root of the tree selects
``scan_clk`` when ``scan_mode`` is high.

.. table:: Modes

   ======  ========  ==========================================
   Mode    Clock     Case analysis
   ======  ========  ==========================================
   func    clk       scan_mode 0, scan_en 0
   shift   scan_clk  scan_mode 1, scan_en 1
   ======  ========  ==========================================

Each mode's constraints create only its own clock, so no path crosses between
clocks. The constraints hold four timing exceptions, all of them case analysis
on the test pins, which the table below names. There is no false path, multicycle
path or path delay override in either mode. Capture in a scan test (``scan_mode``
high, ``scan_en`` low, ``scan_clk`` at 10 ns) is not timed as a mode of its own.
Its paths are the functional ones at eight times the func period, and its tree
differs from func's only in the mux input. The testbench run ``scan_capture``
exercises it.

.. table:: Timing exceptions

   ===  =====  ======================  ==================================================
   No.  Mode   Exception               Reason
   ===  =====  ======================  ==================================================
   1    func   scan_mode at 0          the clock mux passes clk, so scan_clk reaches no
                                       register
   2    func   scan_en at 0            every scan flop loads D, and the SRAM enables are
                                       free of the scan enable
   3    shift  scan_mode at 1          the clock mux passes scan_clk, so clk reaches no
                                       register
   4    shift  scan_en at 1            every scan flop loads its shift input, so only the
                                       chains, the scan ports and the SRAM enables (held
                                       off) are timed
   ===  =====  ======================  ==================================================

Clock gates (ICG cells with the test enable tied to ``scan_en``) cover
the anchor table by instrument, the wide walker words and the output register.
Every flip-flop is a scan flop without asynchronous reset. Reset is synchronous
and clears the control state, the valid bits, the book-valid and anchor-valid
registers, the pools and the counters. Its minimum length of 4 cycles and the
first cycle in which a packet is accepted are given in the interface document.

6 Floorplan
===========

6.1 Outline
-----------

The outline is a 3:2 rectangle, wider than tall, at 52% starting utilization
(standard cells, taps and macros over the core). The 24 macros take 21,061 um2.
The plan assumed about 7,000 um2 of standard cells and a core near 285 x 190 um.
The frozen netlist has 3,000 um2 of cells, counted with each flip-flop at the size
of its scan twin, and the taps take about 240 um2. At 52% these need a core of
46,730 um2, which as a 3:2 die with a margin of 2.16 um gives the outline below,
on whole sites and rows. It keeps the 168 um macro columns.

.. table:: Outline

   ======  ====================  ==========
   Area    Size (um)             Area (um2)
   ======  ====================  ==========
   die     270.162 x 180.090     48,653
   core    265.842 x 175.770     46,727
   ======  ====================  ==========

The outline is fixed at RTL freeze. The die size and margin are settings of the
floorplan stage, which reports the utilization that they give (52.0% with its
tap estimate, 51.9% with the placed taps), so a change of synthesis shows as a
change of utilization and never moves the outline.

6.2 Macro columns
-----------------

The macros have their pins on one edge (M4), so they stand in columns, and each
column faces its pins to a logic channel. Data flows from west to east through
the root, mid and leaf levels.

.. table:: Regions from west to east

   ===========================  ============================================  ==========
   Region                       Contents                                      Width (um)
   ===========================  ============================================  ==========
   west band                    ingress, anchors, configuration               about 22
   root column, pins east       RP, RB, MB stacked                            33.3
   channel A                    root and mid logic, mid pool, root encoder    about 30
   mid column 1, pins west      MP0, MP1                                      16.7
   mid column 2, pins east      MP2, MP3                                      16.7
   channel B                    mid pointer select, leaf pool, leaf stage     about 30
   leaf column 1, pins west     REC0 to REC3                                  16.7
   leaf column 2, pins east     REC4 to REC7                                  16.7
   channel C                    LB at the north end, leaf encoder, record     about 30
                                select
   leaf column 3, pins west     REC8 to REC11                                 16.7
   leaf column 4, pins east     REC12 to REC15                                16.7
   east band                    final record select, output formatter         about 22
   ===========================  ============================================  ==========

A column of four 42 um or two 84 um macros is 168 um tall. The sixteen-way record
select is split by column and finished in the east band. The clock enters at the
middle of the south edge, in channel B.

6.3 Pins
--------

The update inputs are on the west edge and the record outputs on the east edge.
``clk`` is at the middle of the south edge, with ``rst_n`` and the test pins
beside it on the south edge.

6.4 Routing and power grid
--------------------------

Signals route on M2 to M7. The grid uses the M1 and M2 rails, M5 straps (also
over the macros, to reach their M4 supply pins), and M6 and M7 straps, and is fed
at M7 points on a 40 um pitch in each direction for each of VDD and VSS. At the
typical corner the limit of 3% is 21 mV a rail. The hottest 40 um tile (LB and
the record columns) draws about 10 mA a feed point, so a point-fed mesh needs
roughly 15% of M6 and of M7 for each net. The straps are sized by a drop estimate
at placement, with the estimated SRAM powers (3 mW for each 256x64, 256x32 and
128x64, 5 mW for each 256x128 and 6 mW for the 256x256), before the clock trunk
and the buses over the macros are routed. Over the macro columns M6 is the only
free horizontal layer, and after the straps it keeps about 1,900 tracks for the
400 to 500 signals that cross each pair of columns.

The technology allows no M6 or M7 strap wider than 0.544 um, so the mesh is sized
by its pitch. The table below gives the grid as built.

.. table:: Power grid

   =======  ==========  ==========  ===============================================
   Layer    Width (um)  Pitch (um)  Notes
   =======  ==========  ==========  ===============================================
   M1, M2   rails       row         follow the standard-cell rows
   M5       0.12        5.4         2.7 over the SRAMs, to reach their M4 pins
   M6       0.544       5.4         10% of the layer for each net
   M7       0.544       5.0         11% of the layer for each net, feed points
   =======  ==========  ==========  ===============================================

The M7 pitch divides the 40 um feed pitch, so each rail is fed at 35 points of a
40 um lattice that all lie on the middle of its own M7 straps. The lattices of VDD
and VSS share rows and stand 17.5 um apart along them. The sign-off drop in run
R07 (VDD 2.61%, VSS 2.33%) is within the limit of 3%.

6.5 Spare cells
---------------

Spare cells let a later change be made as a metal-only ECO on the released
database. They sit in clusters in the logic areas, and each cluster holds the
cells of the table below, all RVT. With them any two-input function, most
three-input functions and a hold-recirculation mux are at most two levels deep.
XOR2xp5 is on the platform's don't-use list, so the XOR is XOR2x1.

.. table:: Cells of one spare cluster

   =================================  ======  =============================================
   Cell                               Count   Use
   =================================  ======  =============================================
   INVx1                              2       inversion, recirculation mux with AOI22
   NAND2x1, NOR2x1                    2 each  two-input functions
   AO21x1, OA21x2, AOI22x1, XOR2x1    1 each  three- and four-input functions, mux
   BUFx2                              3       buffer, or delay for hold on an ECO path
   SDFHx1                             1       spare register, the design's scan flop
   TIEHIx1, TIELOx1                   1 each  tie the cluster's spare inputs
   =================================  ======  =============================================

A cluster holds 16 cells and 1.62 um2. (The plan counted 17 cells, but its table
adds up to 16.) The clusters are placed after global placement by
``flow/spares.py``, which finds the logic areas from the macro places. The free x
ranges between the macro columns are the west band (19.2 um), the channels
root:mid1 and mid2:leaf1 (26.3 um each), the channel leaf2:leaf3 (40.6 um) and the
east band (19.2 um). Each gets a line of clusters on a pitch of 25.1 um down its
middle, seven to a line. The channel leaf2:leaf3 is wider than one line can reach
across, so it gets two lines at a quarter and three quarters of its width,
staggered by half a pitch. The script also finds the open areas inside the
columns: the strips of 6.5 um between the south ends of the columns and the core
edge (one cluster under each pair of abutting columns), the area under the root
column west of RB and MB (four clusters) and the area under MB (one cluster). The
table below gives the count.

.. table:: Spare clusters

   ==========================================  ========  =====
   Area                                        Lines     Count
   ==========================================  ========  =====
   west band, channels A and B, east band      1 each    28
   channel leaf2:leaf3                         2         14
   strips south of the mid and leaf columns    1         3
   under the root column, west of RB and MB    1         4
   under MB                                    1         1
   total                                                 50
   ==========================================  ========  =====

The 50 clusters hold 800 spare cells, 4.5% of the 17,618 synthesized cells, and
81 um2, so the final utilization rises by 0.17 point and the outline stays as it
is. The reach rule is that every placed logic cell lies within 30 um (Manhattan)
of the centre of a cluster. One line on a 25 um pitch reaches 13.1 + 12.6 um
across a 26 um channel. A single line down the 40.6 um channel would leave a
cell at a column edge 20.3 + 12.6 = 32.9 um from the nearest cluster, which is
why that channel has two lines. On the layout of run R11 the farthest logic cell
is 29.3 um from a cluster, at the north end of channel leaf2:leaf3 beside LB.

Every input of a spare gate is tied by its cluster's tie cells (the NAND2 inputs
high, all others low) before the gate is set dont_touch, and its output is left
open, so it has no active timing arc and draws leakage only. The tie cells are
dont_touch too. The spare flop is not dont_touch, since the tree builder stops at
a held sink. Its clock pin joins the ungated clock net at the clock mux, so the
tree builder makes it a sink of the nearest ungated leaf and balances it, and the
chain stitching puts it into the nearest chain by location, with D tied low. The
chains grow by one flop a cluster, from 4,654 flops to 4,704 (8 chains of 588),
and the scan shift check covers them. An ECO that uses a spare flop rewires only
D and the output. A register that an ECO adds with an enable holds its value
through a recirculation mux on D (AOI22 and INV from the cluster), which
equivalence accepts as the enable, since the database has no clock gate for it.
An ECO path into a macro pin joins ahead of the existing hold buffers or takes
spare BUFx2 as delay, because the macros' 55 ps hold time and the skew leave no
margin for a two-gate path.

Instance names begin with ``spare_c`` and the cluster's number (``spare_c07_nand2x1_1``,
``spare_c07_tielo``), so that an ECO script and a sign-off frozen table find them
by pattern. A metal-only ECO wires spares on M2 to M7 and V1 to V6, cuts and
reroutes the nets that it changes, clears dont_touch only on the spares that it
uses and leaves every cell, tap, fill cell and M1 rail in place.

6.6 Base-layer digest
---------------------

A metal-only ECO is made on the database that make rebuilds from the released
RTL and scripts, and that rebuild matches the release only while the tools and
the kit are those of the release. The release therefore records both, with the
placement of every instance, in ``handoff/price_index_base.digest``, written by
``make base-digest`` from the final DEF. The lines of the digest are given in
the table below.

.. table:: Lines of the base-layer digest

   ===========  ==============================================================
   Line         Contents
   ===========  ==============================================================
   design       design name and DEF units per um
   die, core    die and core boxes, rows (count and SHA-256 of the ROW lines)
   tool         role and version text of each tool of the flow
   kit          SHA-256 of the reduced technology LEF, the cell and SRAM LEFs
                and the cell GDS
   macro        each SRAM with its origin, orientation and status
   row          each placement row: y, instance count, SHA-256
   group        instances off the rows and the SRAMs: count, SHA-256
   total        instance count and SHA-256 over all instances
   ===========  ==============================================================

An instance record is its name, master, origin, orientation and status, and a
row's SHA-256 is taken over the sorted records of the cells, taps and fill cells
whose origin lies on that row. ``make check-base-digest`` writes the digest
again, compares it line by line with the committed one and fails on any
difference, naming the tools, kit files or rows concerned. It runs in ``make
signoff``, and an ECO flow runs it before any edit. Pins, nets and special nets
are not in the digest.

6.7 Removal-flag ECO (release 1.2)
-----------------------------------

Release 1.2 gives record bit 112 its meaning (Price-Level Index Engine:
Interface, section 5.1) as a metal-only ECO on the base layers of release 1.1.
The RTL change adds the stage-D register ``d_insert``, loaded from ``c_insert``
in phase 3 on the ungated clock like ``d_look``, and sets bit 112 of the record
to ``top_of_book & (d_status == 0) & ~d_insert``. It is a patch in ``eco/eco1/``
that make applies to a copy of the released sources in ``build/eco1/src``, with
the reference model, the testbench and the case generator patched the same way.
The released RTL, testbench, cases and flow scripts stay as they are, so that
make rebuilds the 1.1 database.

The released database already holds most of the change. Synthesis kept
``hold_record[114:112]`` as flops with D on their own TIELO cells, and
``tob_data[112]`` already takes ``send & hold_record[112]``. The ECO uses seven
spares of the cluster nearest ``hold_record[112]``, as the table below gives.
No hold buffer was needed.

.. table:: Spares used by release 1.2

   ======================  ============================================================
   Spare                   Function
   ======================  ============================================================
   SDFHx1                  ``d_insert``, on the ungated clock and on its scan chain
   AOI22x1                 recirculation mux: phase 3 selects ``c_insert``, else holds
   NAND2x1, NAND2x1        ``d_status[2] | d_status[1]``, ``d_status[0] | d_insert``
   NOR2x1                  status 0 and no insert
   NOR2x1                  top of book, from the kind bits
   AO21x1                  the flag into ``hold_record[112]``, with B on its tie
   ======================  ============================================================

``flow/eco1.py`` works on the DEF of the rebuilt 1.1 layout. It first compares
the rebuilt base with ``handoff/price_index_base.digest`` (after ``make`` has
compared the rebuilt GDS with ``handoff/price_index_layers.digest``), then
finds each register by its RTL name and the phase-3 selects on ``d_look``'s mux,
rewires the spares, moves the D of ``hold_record[112]`` from its TIELO to the
flag, and writes the used spares and the touched nets. The TIELO stays placed
on its own net with no load. In a scratch layout (``flow/eco1_hold.py``) every
other net becomes special wiring with its own shapes, so that the router
(``flow/eco1_route.tcl``) routes the touched nets around them on M2 to M7 and
moves nothing else. Their new wiring is then read into the released database
(``flow/eco1_splice.tcl``), where dont_touch is cleared on the used spares
alone, so every untouched net keeps the wiring and the parasitics of 1.1. No
cell is added, removed, moved or resized.

The vias that land on the cells' M1 pins carry their own M1 enclosure, so the
masks of release 1.2 are M1 to M5 and V1 to V4 (run R18). Every layer below
M1, every cell's own layout and V5, M6, V6 and M7 are those of release 1.1.

6.8 The 1 GHz speed grade (release 1.3)
----------------------------------------

Release 1.3 is a faster grade of release 1.2 for chips that clock the feed
decoders and engines from a 1 GHz core PLL. Its function, latency (20 cycles,
now 20.0 ns) and throughput (one update every four cycles, 250 million a
second) are those of release 1.2, and it drops into the same place on the
chip: outline, signal pins, pin order, port names, clock entry and test pins
are those of release 1.1, and the supply pins stay on the 40 um feed lattice.
Its level and sign-off configuration are ``price_index_1g``. The grade's
targets differ from the block's only as the table below gives.

.. table:: Targets of the 1 GHz grade

   ==========================  ====================  =======================================
   Item                        805.66 MHz block      1 GHz grade
   ==========================  ====================  =======================================
   ``clk`` period              1241.2 ps             1000.0 ps
   ``upd_*`` input delay       560 ps (45%)          450 ps (45%)
   ``tob_*`` output delay      620 ps (50%)          500 ps (50%)
   SRAM power for the drop     3, 5 and 6 mW         3.73, 6.21 and 7.45 mW
   ==========================  ====================  =======================================

Uncertainty, insertion delay and skew limits, the SLVT share, the 3% drop
limit, the layers and ``scan_clk`` are unchanged.

The grade is built from a copy of its own (``build/1g/src``): the released
sources with the patches of release 1.2. Its settings (``flow/settings_1g.mk``,
read over the block's) and its functional SDC (``constraints/1g/func.sdc``) are
files of its own, and the shift SDC is the block's. The builds of 1.1 and 1.2
read the same settings and SDC as before. Their rebuilt GDS equal those of
runs R14 and R18 byte for byte, and ``make signoff`` compares each with its
committed layer digest.

**Paths.** Every endpoint group with less than 271 ps of setup slack at SS in
the final timing of release 1.2 is budgeted at 850 ps of data-path delay
(launch to D, 5% derate included): the period less 37 ps of uncertainty, 30 ps
of setup, up to 50 ps by which the capture clock leads the launch clock, and
30 ps of margin. The table gives the delays of the worst path of each group.

.. table:: Budgeted paths, data-path delay at SS (ps)

   ==============================================================  ===========  ======  =============  ============
   Group                                                           1.2 final    Budget  Grade, placed  Grade, final
   ==============================================================  ===========  ======  =============  ============
   anchor select, subtract, range check into ``a_keyed``           1,070        850     864            847
   slot select and price sum into ``hold_record``                  1,029        850     833            844
   walker node, free bitmap, lowest-free search into ``lowest_q``  1,031        850     840            867
   MB read into the descender's ``prefix_q``                       1,064 (CTS)  850     796            867
   ==============================================================  ===========  ======  =============  ============

No RTL change was needed, so the grade has no patch of its own and the frame
schedule, the hazard tables and the pipeline model are those of release 1.2.
Synthesis at 1000 ps in LVT alone shortens the carry chains (the price sum
into ``hold_record`` passes 10 carry cells, against 16 in release 1.2), and the trial placement met the period with +71 ps of slack before the clock
tree (run R19). The decode path stays 14 ps over its budget at placement, and
the ``lowest_q`` and ``prefix_q`` groups end 17 ps over it in the final layout.
Each meets the period with +47 to +70 ps, because the budget's 30 ps of margin
and the clock lead on those paths are larger in fact than assumed. No multicycle
path is used.

**Cells.** The grade synthesizes logic and flip-flops in LVT. The layout
stages may also take RVT, which setup repair uses on paths with slack, and the
kit's HB delay cells, which hold repair uses at FF. The clock tree is LVT as in
release 1.1. SLVT stays barred; no path needed it. LVT launches leave about
1,900 hold buffers, most of them at the SRAM inputs and on scan paths.

**Grid.** The drop estimate of the flow counts each SRAM as sign-off does: the
grade's figure above plus the macro's own Liberty power on the workload, about
2.9 mW more. With the grid of release 1.1 it read VDD 22.2 mV and VSS 20.6 mV,
and sign-off 22.6 and 20.2 mV (run R19), over the aim of 20 mV a rail. M6 and
M7 straps are at the widest width the rules allow and the M7 pitch holds the
supply pins on the feed lattice. Denser M6 straps met the aim but took the
horizontal tracks at MP1's pin edge. The grade therefore widens the M5 straps
to 0.216 um and halves their pitch over the SRAMs to 1.35 um, where they cross
the macros' M4 supply pins. The estimate then reads 18.7 and 18.3 mV.

**Floorplan.** The macro columns, channels, pins and feed points are those of
section 6. The outline is that of release 1.1, so the floorplan check reports
the starting utilization (51.9%) with no target. The scan enable tree is built
from BUFx8 buffers, since sign-off's slew limit at 1 GHz is 0.32 ns and BUFx4
left 0.338 ns at the inputs of its first level. The global route stage of the
grade accepts up to four gcell edges one track over the 25% reserve where free
tracks remain, beside the mid columns' pin edges, and the detailed route must
still end with no violation.

6.9 The narrow derivative (release 1.4)
----------------------------------------

Release 1.4 is a derivative for a cost-down version of the chip, which places
its four engines in slots 230 um wide instead of 270 um, at the same height, so
that a fifth block fits beside them. It has the function of release 1.2 at
805.66 MHz, with the same ports, latency, port budgets, clocks and modes, and is
laid out anew in the slot. Its level and sign-off configuration are
``price_index_compact``. Its locked limits are the block's, except that the
outline goal becomes a die of at most 41,421 um2. Releases 1.1 to 1.3 keep the
outline of section 6.1 and rebuild unchanged. The figures in this section come
from run R24, the derivative's placed trial and first full pass.

**Outline.** The die keeps the block's height, so the macro columns keep their
168 um stacks and only the channels narrow. Its width is the largest that the
site grid allows in the slot. A die 230 um wide, with the core margin of
2.16 um on each side, would have a core of 225.680 um, which is 4,179.26 sites
of 0.054 um. The core therefore takes 4,179 sites, and the die is 229.986 um
wide. The table below gives the outline.

.. table:: Outline of the derivative

   ======  ====================  ==========  ==============================
   Area    Size (um)             Area (um2)  Release 1.1 (um, um2)
   ======  ====================  ==========  ==============================
   die     229.986 x 180.090     41,418      270.162 x 180.090, 48,653
   core    225.666 x 175.770     39,665      265.842 x 175.770, 46,727
   ======  ====================  ==========  ==============================

The die takes 85% of the area of release 1.1. It has the slot's outline and not
the block's 3:2 outline at 52%, which no die in the slot can have. A 3:2 die
would be at most 153 um tall, where the columns need 172 um, and 52% would need
a core of 46,700 um2, where the slot gives 39,665 um2. The 17,611 synthesized
cells take 2,999 um2, with each flip-flop counted at the size of its scan twin.
With about 209 um2 of taps and the 21,061 um2 of the 24 macros, the starting
utilization is 61.2% in the floorplan report and 61.1% in the floorplan check,
which counts the placed taps. It is reported, not targeted. The floorplan check
holds the die to exactly 229.986 x 180.090 um and the placed utilization to a
ceiling of 64%, which is the starting 61.2% with room for about a third more
logic from repair. Placed utilization is 61.7%, and the final utilization is
62.5%.

**Channels.** The columns, their order, pin sides and the data flow of section
6.2 stay. The seven columns are 133.57 um wide in all and leave three abutment
gaps of 0.216 um, so 91.45 um of the core width is free for the five channels.
The channel widths are derived from what each channel holds and are not scaled
from release 1.1. Each channel's share of the free width is the mean of its
share of the logic and its share of the macro pins that face it. A channel
whose share falls under the least width of the floorplan stage, 16.16 um (14 um
of row for taps and two halos of 1.08 um), gets that width, and the rest is
shared again among the others. In the first round the two bands are raised to
the least width, and in the second channel leaf2:leaf3. Channels root:mid1 and
mid2:leaf1 then share the remaining 42.97 um.

The logic of each channel was measured in the final layout of release 1.1 and
then corrected by two planned moves:

- the select logic of MP2 and MP3 (about 100 um2), from channel root:mid1 to
  channel mid2:leaf1,
- the interface logic of LB (about 20 um2), from channel leaf2:leaf3 to the
  west band.

The macro pins are counted from the macros' LEF. RP has 523 pins, RB 138, MB
139, each MP bank 267, each REC bank 139 and LB 75. The table below gives the
derivation of each channel's width and its cell density, planned and measured
at placement and in the final layout. Density is the cell area, without taps
and fill, over the channel width times the core height of 175.77 um.

.. table:: Channels of the derivative (run R24)

   ===============  =======  =======  ======  =====  =======  =======  =======
   Channel          Logic,   Logic,   Pins    Width  Density  Density  Density
                    1.1      planned  facing  (um)   planned  placed   final
                    (um2)    (um2)
   ===============  =======  =======  ======  =====  =======  =======  =======
   west band        101      120      75      16.15  4.2%     0.5%     1.4%
   root:mid1 (A)    1,273    1,173    1,334   19.93  33.5%    37.0%    40.6%
   mid2:leaf1 (B)   1,649    1,749    1,090   23.00  43.3%    31.3%    33.7%
   leaf2:leaf3 (C)  502      482      1,112   16.15  17.0%    12.5%    13.8%
   east band        75       75       556     16.15  2.6%     3.0%     4.2%
   ===============  =======  =======  ======  =====  =======  =======  =======

The widths are those of the floorplan report. The settings give the derived
widths as the channels' weights, and the floorplan stage rounds each width to
the 0.054 um site grid, so the least width reads 16.15 um. In release 1.1 the
widths were 19.22 um for each band, 26.24 um for channels A and B and 40.66 um
for channel C, which held LB. The west band's logic of release 1.1 includes
26 um2 in the open areas of the root column. Its measured densities count the
band alone, and the root column's open areas hold a further 184 um2 of logic at
placement and 206 um2 in the final layout. Channel A holds more logic and
channel B less than planned, because the planned move of the MP2 and MP3 select
did not stay (see the pointer select below). The spare clusters follow section
6.5 in the new channels, and the farthest logic cell of the final layout lies
24.2 um from a cluster.

The placement keeps the block's target density of 0.50, which is set for
routing and not for the floorplan check. It holds the local density to half
the rows, above every channel's planned density, so that the logic beside the
macro pin edges, where the nets that cross the mid columns come down, is
never packed tighter than that.

**Leaf bitmap.** A channel that holds LB needs 40.68 um, its 8.36 um and two
least widths, so five channels would need 105.3 um of the 91.45 um free. LB
therefore leaves the channels. In the root column RP is 33.25 um wide and RB and
MB 16.72 um, so RB and MB leave a notch of 16.53 x 64 um west of themselves,
with the open area under MB below it. LB (``fakeram7_256x32``, 8.36 x 42 um)
stands in that notch against RB and MB with a gap of 0.216 um, centred on their
height, with its pins west (orientation R0). It takes x 26.244 to 34.604 um and
y 40.272 to 82.272 um. The 7.9 um between its pin edge and the west edge of the
column join the west band, which its pins face. The floorplan stage takes this
place from the setting ``FP_COLUMN_MACRO`` (column, macro and pin side).
``FP_CHANNEL_MACRO``, which places LB in channel leaf2:leaf3 in release 1.1, is
empty in the derivative. The builds of releases 1.1 to 1.3 are unchanged, and
their GDS rebuild unchanged, byte for byte.

In this place the leaf-node address and the 16-bit leaf bitmap cross the root
and mid columns, so the record-select path of section 7 (estimate 1,000 ps) was
timed on the placed trial before the place was fixed, with estimated parasitics
and ideal clocks at SS. The table below compares it with the same path in the
placement of release 1.1.

.. table:: Paths from LB on the placed trial at SS (run R24)

   ===========================================  ============  ============  ==========
   Path                                         Placement     Arrival (ps)  Slack (ps)
   ===========================================  ============  ============  ==========
   LB read to ``u_descender.best_record[9]``    release 1.1   937.4         +224.4
   LB read to ``u_descender.best_record[9]``    release 1.4   970.4         +191.3
   LB read to the walker's ``root_final[14]``   release 1.4   1,020.5       +151.4
   ===========================================  ============  ============  ==========

The record-select path grows by 33 ps in the notch and keeps a slack of
+191.3 ps. The worst path from LB ends in the walker's ``root_final[14]``, with
+151.4 ps. The place was fixed on these figures.

**Pins.** The west and east pins keep the layers, order and y positions of
release 1.1, which depend only on the height. The south pins keep their order
and pitch and move with the middle of the south edge. The table below compares
the pins with the pin order of release 1.1.

.. table:: Pins of the derivative

   ======  ====================================  =====  ===============================================
   Edge    Ports                                 Layer  Against release 1.1
   ======  ====================================  =====  ===============================================
   west    97 (``upd_valid``, ``upd_data``)      M4     same order and y, at x = 0 as before
   east    129 (``tob_valid``, ``tob_data``)     M4     same order and y, the edge 40.176 um further
                                                        west (x = 229.986)
   south   21 (``scan_in``, ``scan_clk``,        M5     same order and 2.16 um pitch, the group
           ``scan_mode``, ``scan_en``,                  20.112 um further west (x 89.052 to 132.252)
           ``rst_n``, ``clk``, ``scan_out``)
   ======  ====================================  =====  ===============================================

``clk`` is at x = 114.972 um, against a middle of 114.993 um (135.084 um in
release 1.1). It enters in channel mid2:leaf1 (x 105.1 to 128.1 um), as in
release 1.1. The floorplan check holds the west and east pins to the layers and
y positions of release 1.1's pin order, the south pins to their order and
``clk`` to the middle of the edge. The sign-off frozen table keeps the ports and
the pin order (edge and order) of the rebuilt release 1.1.

**Grid.** The derivative draws the block's SRAM power in 85% of its area and
is fed at 30 points a rail instead of 35 (6 x 5 on the 40 um lattice, anchored
at the core's middle). Like sign-off, its drop estimate counts each SRAM at the
specification's power plus the macro's Liberty power on the workload, scaled
from the 1 GHz grade's figures by 805.66/1000. This gives 5.30 mW for RB
and LB, 5.31 mW for MB and each REC bank, 7.38 mW for each MP bank and 8.44 mW
for RP. The aim is 19 mV a rail, under the limit of 21 mV. The table below gives
the grid and the drop before and after the change, with the source of each
figure.

.. table:: Grid and drop of the derivative

   ===============================  ===================  ===================  ==================================
   Figure                           Grid of release 1.1  Grid of release 1.4  Source
   ===============================  ===================  ===================  ==================================
   M5 straps, width (um)            0.12                 0.216                settings
   M5 pitch, over the SRAMs (um)    5.4, 2.7             5.4, 1.35            settings
   M6 and M7 straps (um)            0.544 at 5.4 and     unchanged            settings
                                    5.0
   drop estimate, VDD and VSS       20.6 and 18.2 mV     16.7 and 16.3 mV     flow estimate on the placed trial,
                                                                              run R24
   drop at sign-off, VDD and VSS    18.0 mV (2.57%),     15.7 mV (2.24%),     sign-off ir on a routed trial
                                    17.5 mV (2.49%)      15.9 mV (2.27%)      (1.1) and on the final layout
                                                                              (1.4), run R24
   ===============================  ===================  ===================  ==================================

With the grid of release 1.1 the estimate reads 20.6 mV, over the aim. The M5
straps of the 1 GHz grade (section 6.8) run across the SRAMs' M4 supply pins
and leave M6, which the buses over the macro columns need, as it is. They bring
the estimate to 16.7 mV, so a denser M6 or M7 pitch was not needed. Sign-off
reads lower than the estimate: 18.0 mV with the grid of release 1.1, on a
trial layout routed for that measurement alone, and 15.7 mV on the final
layout. Power at
sign-off is 144.5 mW, of which 139.4 mW is the SRAMs' estimated power and
5.1 mW the logic's.

**Pointer select.** In the 1 GHz grade the pointer-select logic of all four MP
banks gathered in channel root:mid1 beside MP1's pins, and the global route
overflowed there. For the derivative, the select logic of MP2 and MP3 was
planned in channel mid2:leaf1 beside their pins. The derivative also
accepts no overflow edge at global route, where the grade accepts up to four. The
placed trial of run R24 tried the levers of the table below. A region over
channel B holds the cells that only MP2 and MP3 feed. A strip is 4.32 um wide
beside the pins of a bank pair, and the strips by all four banks hold 227 cells
beside MP0 and MP1 as well. Two further forms doubled the strips' width to
8.64 um. The split of the select by bank pair is a patch of
the derivative. Cells held are the select cells kept beside the MP2 and MP3
pins, and nets across are the nets that join cells on both sides of the mid
columns, both at placement. Die over 100% is the share of the die where the
global route needs more than detailed routing can fill, and edges over are the
gcell edges over the adjusted capacity at the end of the global route stage.

.. table:: Placement of the MP2 and MP3 select (run R24)

   ===================  ==================  =====  ===========  ========  =====
   Region               Select              Cells  Nets across  Die over  Edges
                                            held                100%      over
   ===================  ==================  =====  ===========  ========  =====
   none (final layout)  as in release 1.2   0      766          0.8%      0
   channel B            as in release 1.2   106    701          3.6%      7
   channel B            split by bank pair  240    674          2.1%      15
   strip by MP2, MP3    split by bank pair  240    683          1.8%      1
   strips by all four   split by bank pair  467    not counted  2.9%      1
   none                 split by bank pair  0      not counted  1.7%      3
   8.64 um by MP2, MP3  split by bank pair  240    not counted  4.1%      5
   8.64 um by all four  split by bank pair  467    not counted  6.6%      13
   ===================  ==================  =====  ===========  ========  =====

Synthesis joins the read data of MP0 with MP3, and of MP1 with MP2, in the
walker's 4:1 bank select (135 AO332 cells), and merges the descender's 64-way
AND-OR over all banks. Only 106 cells are fed by MP2 and MP3 alone. The placer
treats every region as a fence, so a region over the whole of channel B pushed
the channel's other logic into channel leaf2:leaf3, which overflowed. The split
kept the MP2 and MP3 half of the walker's select and of the descender's pointer
OR apart and let 240 cells move. The 128-bit half select still crosses the mid
columns, now as logic nets, and its cells crowd the pin edge. The strips and the
split alone still left 1 to 3 edges over, at the MP pin edges near the boundary
of the two stacked macros (y 83 to 95 um). A second full global route after
repair, sparser M6 straps (8.1 um pitch) and a 5% reserve on M6 each left one
edge over as well. The wider strips took their width from the channel's other
logic and left 5 and 13 edges over. Without any of these levers, global route ends with no
overflow edge, and the tightest area is in channel leaf2:leaf3 (113%), not at
MP1's pin edge.

The final layout therefore keeps the placement that the placer chooses without a
region. The select logic of all four MP banks stays in channel root:mid1, and
the derivative has no RTL patch. The final layout does not meet the planned
placement of the MP2 and MP3 select in channel mid2:leaf1, because each form
of it left gcell edges over at global route, where the derivative accepts none.

**Scan enable.** Of the design checks, the first full pass failed only
sign-off's electrical check, on slew. At SS the slew at the second level of the
``scan_en`` tree, at the inputs of ``scan_en_buffer_0_63`` and
``scan_en_buffer_0_46``, reached 0.351 ns against the limit of 0.32 ns, with 44
pins over in func and shift. BUFx8 buffers in the whole tree, as in the 1 GHz
grade, moved every later stage and left one edge over at global route. The fix
is therefore made in the scripted ECO stage on the routed layout. On the
extracted layout the stage counts the slew with the case analysis on
``scan_en`` lifted (49 misses), sizes to BUFx8
the three buffers of the tree that drive other buffers of the tree, and reroutes
them incrementally, with no overflow and no router violation. The setting
``ECO_SCAN_EN_BUFFER`` names the buffer, and it is empty in the block and the
grade. Sign-off of run R24 then passed all 30 checks.

**Sources and settings.** The derivative builds from a separate copy of the
sources, ``build/compact/src``, made from the copy of release 1.2
(``build/eco1/src``) and then the patches in ``derivative/compact/`` in name
order. No patch is kept, so the copy holds the RTL of release 1.2. The design file
``derivative/compact/design.json`` sets ``clk`` to 1.2412 ns, and the
derivative reads the block's SDC of both modes unchanged. Its settings
(``flow/settings_compact.mk``) are read over the block's
(``flow/settings.mk``) and hold only the values that the derivative changes,
which the table below gives.

.. table:: Settings of the derivative

   ===============================  ==============================  ==============================
   Setting                          Block                           Derivative
   ===============================  ==============================  ==============================
   ``FP_DIE_WIDTH``                 270.162                         229.986
   ``FP_ASPECT``                    1.5                             empty, no target
   ``FP_UTILIZATION``               0.52                            empty, reported only
   ``FP_CHANNELS``                  west 22, root:mid1 30,          west 16.16, root:mid1 19.9,
                                    mid2:leaf1 30, leaf2:leaf3 42,  mid2:leaf1 23.0, leaf2:leaf3
                                    east 22                         16.16, east 16.16
   ``FP_CHANNEL_MACRO``             ``leaf2:leaf3:u_lb_mem:west``   empty
   ``FP_COLUMN_MACRO``              not set                         ``root:u_lb_mem:west``
   ``FP_PLACED_CEILING``            not set (placement density      0.64
                                    plus 5 points)
   ``FP_PIN_REFERENCE``             not set                         pin order of release 1.1
   ``PG_MACRO_POWER``               3, 5 and 6 mW                   5.30 to 8.44 mW
   ``PG_DROP_LIMIT``                0.03                            0.0271 (19 mV)
   ``PG_M5_WIDTH``                  0.12                            0.216
   ``PG_M5_MACRO_PITCH``            2.7                             1.35
   ``POWER_SOURCES_SIGNOFF``        ``power_sources.toml``          ``power_sources_compact.toml``
   ``ECO_SCAN_EN_BUFFER``           empty                           ``BUFx8_ASAP7_75t_R``
   ===============================  ==============================  ==============================

The sign-off configuration ``signoff/price_index_compact.toml`` includes the
locked limits ``signoff/price_index_compact.limits.toml`` and the feed-point
file ``signoff/power_sources_compact.toml``, and not the block's. The block's
feed-point file, with 35 points a rail, stays that of releases 1.1 to 1.3. The
[frozen] table starts from the rebuilt final database of release 1.1 and keeps
its ports and pin order.

6.10 Gated SRAM clocks (release 1.5)
-------------------------------------

Release 1.5 is release 1.2 with a clock gate in front of the clock pin of each
of the 24 SRAM macros, so that a macro receives a clock edge only in the cycles
in which it is accessed. It is a drop-in for release 1.2, with the same
function, latency (20 cycles), throughput, ports, pins, pin order, outline,
clocks, port budgets and modes at 805.66 MHz. Nothing changes at the ports
(Price-Level Index Engine: Interface, section 1). Its level and sign-off
configuration are ``price_index_lp``. Releases 1.1 to 1.4 stay as released and
rebuild unchanged.

**Enables.** The table below gives the frame cycles in which the RTL of release
1.2 enables each macro (``ce_in`` high), with one row for each group of macros.
The walker's requests are phase decodes of registered flags
(``update_walker``), and the descender's are phase decodes of ``root_found``
(``b_look`` and a root bitmap ``root_final`` that is not empty),
``root_found_q`` and ``mid_found_q`` (``best_price_descender``). The top ORs
the two for each memory (``rp_ce = walk_rp_ce | desc_root_ce``, and likewise for
MB, MP and LB). The record banks take ``rec_ce = walk_rec_we |
{16{desc_leaf_ce}}``, because the walker writes a whole record and never reads
one. For the MP and REC groups the enabled cycles are counted per bank, out of
16 and 64 bank-cycles a frame.

.. table:: Enabled cycles of the macros in release 1.2 (cycle in the frame)

   =============  ===========  ===========  ============  =======  ============  ======
   Macros         Walker read  Walker       Descender     Phases   Enabled a     Share
                               write        read                   frame, at
                                                                   most
   =============  ===========  ===========  ============  =======  ============  ======
   RB             0            7            none          0, 3     2             50%
   RP             0            2            7             0, 2, 3  3             75%
   MB             2            7            9             1, 2, 3  3             75%
   MP0 to MP3     2, one bank  8, one bank  9, all four   0, 1, 2  6 of 16       37.5%
   LB             4            9            11            0, 1, 3  3             75%
   REC0 to REC15  none         9, one bank  11, all       1, 3     17 of 64      26.6%
                                            sixteen
   =============  ===========  ===========  ============  =======  ============  ======

A slot is used only when its update needs it. Every update whose anchor is
valid reads RB in cycle 0 (``a_look``), and one whose offset is also in range
reads RP (``a_keyed``). An update that holds a mid node reads MB and the MP bank
m[5:4] in cycle 2 and writes RB and MB in cycle 7. One that holds a leaf reads
LB in cycle 4 and writes it in cycle 9. RP is written in cycle 2 only when a new
mid node is taken, the MP bank m[5:4] in cycle 8 only when a new leaf is taken,
and the record bank s in cycle 9 only by an insert (``c_insert``, an add or
change with a quantity above zero). The descender reads RP in cycle 7, MB and
all four MP banks in cycle 9, and LB and all sixteen record banks in cycle 11,
and only while the book's final root bitmap is not empty. At full rate, one
update every four cycles, each phase slot of the table belongs to one of the
overlapping updates, so the table gives the most enabled cycles of a frame.

The counts agree with the plan's table of enabled cycles, which already had no
walker read of the record banks. They differ from it in one respect. The plan
counted the two walker accesses of the MP banks and the walker write of a record
in every frame, where the RTL makes the MP write only with a new leaf and the
record write only with an insert, as it makes the third RP cycle only with a new
mid node. A frame without these enables the MP group in 5 of 16 bank-cycles
(31.3%), the record banks in 16 of 64 (25.0%) and RP in 2 of 4 (50%), so the
shares in the table are upper ends.

**Clock power.** The ``clk`` pin of each macro draws 1.345 pJ on each edge in
the macro's Liberty, whether or not the macro is enabled, which is 2.167 mW at
805.66 MHz. The figures of release 1.2 come from sign-off's instance power
report of run R18, whose layout run R25 rebuilt byte for byte. The block draws
144.65 mW there, of which 83 mW is the specification's SRAM estimate (section
6.4) that sign-off adds, 56.42 mW the macros' Liberty power and 5.23 mW the
logic and clock tree. The macros' internal power is 52.12 mW, all of it clock
power but for a few microwatts at the input pins. Their leakage (3.09 mW) and
the switching of their outputs (1.21 mW) make up the rest.

The table below gives the internal power of each group in run R18 and the
estimate with its clock gated, which is that power times the share of enabled
cycles. The last column adds the read of one record bank a frame in place of
sixteen (one descender read and one walker write over the sixteen banks, 2 of
64 bank-cycles, the share in parentheses). That read is the release's second
change, described below. The gated figures are estimates.

.. table:: Clock power of the macros (mW)

   =============  =====  ========  ==============  ========  =============
   Macros         Count  Internal  Enabled share,  Gated     Gated, one
                         (R18)     at most         estimate  record bank
                                                             read
   =============  =====  ========  ==============  ========  =============
   RB             1      2.176     50%             1.09      1.09
   RP             1      2.171     75%             1.63      1.63
   MB             1      2.176     75%             1.63      1.63
   MP0 to MP3     4      8.685     37.5%           3.26      3.26
   LB             1      2.176     75%             1.63      1.63
   REC0 to REC15  16     34.739    26.6% (3.1%)    9.23      1.09
   all            24     52.123                    18.47     10.32
   =============  =====  ========  ==============  ========  =============

The table below gives the block's power with these estimates against the
figures of release 1.2. Sign-off adds the SRAM estimate whatever the enables,
and the logic and clock tree are taken as in run R18. The gates take the place
of the 24 BUFx8 buffers at the macros, which drew 13 uW each there, and draw
power of the same order.

.. table:: Power of the block (mW)

   ================================  ===========  ========  =============
   Figure                            Release 1.2  Gated     Gated, one
                                     (R18)        estimate  record bank
                                                            read, estimate
   ================================  ===========  ========  =============
   SRAM estimate added by sign-off   83.00        83.00     83.00
   macros' Liberty power             56.42        22.77     14.62
   logic and clock tree              5.23         5.23      5.23
   block                             144.65       111.00    102.85
   ================================  ===========  ========  =============

With the gates alone the estimate is 111.0 mW, 23% less than the 144.7 mW of
release 1.2 and 9.0 mW under the goal of at most 120.0 mW (``power_mw`` in the
locked limits of release 1.5). With the read of one record bank it is 102.9 mW,
29% less than release 1.2.

**Gate.** The gate is the kit's ICGx6p67DC_ASAP7_75t_L (LVT), in a wrapper of
its own (``sram_clock_gate``) inside each SRAM wrapper, and it drives the
macro's 25 fF ``clk`` pin directly. It takes the place of the BUFx8_ASAP7_75t_L
that the flow puts at each macro in releases 1.1 to 1.4, and the clock tree
balances its clock input as it balanced that buffer's input. Its enable (ENA)
is the macro's ``ce_in`` (``ce & ~scan_en``), and no wider enable is used. The
gate latches ENA while CLK is low, so an edge passes exactly when ``ce_in`` is
high at that edge. That is at every access of the macro and at no other edge,
so no proof of a cover is needed. ENA must meet the gate's setup to the rising
edge of CLK as ``ce_in`` meets the macro's, and both are phase decodes of
registered flags. The test pin SE is tied to ``scan_en``, as in the register
gates (``clock_gate``). During shift the macro is clocked with ``ce_in`` low, as
in release 1.2, and in capture (``scan_en`` low) the gate follows ``ce_in``.

The table below gives the rise delay (CLK to GCLK, or A to Y) and the output
slew of the gate, of the buffer that it replaces and of the register gates'
ICGx1_ASAP7_75t_R, from the kit's Liberty, into 25 fF with an input slew of
40 ps.

.. table:: Delay and slew into a macro clock pin (ps)

   ======  ==================  ===============  ===============
   Corner  ICGx6p67DC_L        BUFx8_L          ICGx1_R
           delay / slew        delay / slew     delay / slew
   ======  ==================  ===============  ===============
   SS      38.7 / 47.8         49.3 / 45.7      183.6 / 356.6
   TT      27.0 / 31.3         36.9 / 31.1      116.2 / 219.8
   FF      20.1 / 22.7         28.8 / 23.7      78.5 / 149.5
   ======  ==================  ===============  ===============

At TT the gate's CLK pin is 6.17 fF, against 0.88 fF for the buffer's A pin.
The slew limit on clock pins is 60 ps at TT, the tree's target, and the macro's
own limit is 227 ps. The gate meets both with room, where ICGx1 is over both at
SS. The gate is about 10 ps faster than the buffer at each corner, so the
macro's clock arrives slightly earlier than in release 1.2. This helps hold at
the macro inputs and the MB read into ``prefix_q``, and it costs the paths from
registers into the macros about 10 ps of setup. Of the critical paths of
section 7, only the root encode to the RP address ends at a macro.

**Placement.** Each gate is placed at its macro's clock pin after global
placement and is legalized beside it in the flow's placement step, so that its
25 fF branch stays short. The clock tree is then built with the gates' clock
inputs as sinks in place of the buffers.

**Read data.** A gated macro receives no edge in an idle cycle and keeps its
read data, so the design must take a memory's read data only in the cycle after
a read of it (section 2). A separate bench checks this for every memory while
the locked testbench runs. In each cycle that does not follow a read, it
replaces the memory's read data with random values, so that data taken in any
other cycle changes a record and the comparison with the reference model fails.
It runs on the copies of releases 1.2 and 1.5 (``make read-data-eco1`` and
``make read-data-lp``), and ``make read-data-bad`` sees it fail on a copy that
takes one memory's data a cycle late. A second bench, run by sign-off as an
extra bench of the release, checks that every macro is clocked at exactly the
edges where its ``ce_in`` is high and is enabled only in the phases of the
table above (REC in phases 0 and 1 with the one-bank read). It catches a gate
whose test pin is inverted and an enable stuck at 1, which change only power
and pass the locked testbench (``make gating-lp`` and ``make gating-bad``).

**One-bank record read.** The record banks are idle in phases 0 and 2, so the
descender reads only the best slot's bank in cycle 12 (phase 0), after LB's
read in cycle 11 and the leaf encode in cycle 12 (section 4.1). The bank's
``ce_in`` and its gate's enable come from the encoder's one-hot output, and
the address from the held leaf node, selected by the phase decode alone. In
cycle 13 the record is selected from that bank by an AND-OR on the slot's
one-hot form, registered in cycle 12, and goes to the formatter's hold
register, which takes it at the end of cycle 13 as before. The register of
the selected record and its clock gate are gone, and 16 flip-flops hold the
one-hot slot. A select decoded from the four-bit slot synthesized about 800
more cells and left one gcell edge over at global route in channel mid2:leaf1
(run R28), so the AND-OR keeps the shape of release 1.2's select. The banks
that were not read hold older data, which the one-hot select never takes.
With the one-bank read the record banks are enabled in at most 2 of 64
bank-cycles a frame, one read and one write.

**Placed trial.** The table below gives the placed timing at SS with scan
flops, OCV, uncertainty and ideal clocks (runs R27 and R28). The trial met
the period with 4.5% of it to spare. Sign-off's power check needs routed
nets, so the placed trial's power is the estimate of the table above; the
first routed layout measured it.

.. table:: Placed trial timing at SS (slack)

   ================================================  =============  =============
   Path                                              Gates alone    Release 1.5
                                                     (R27)          (R28)
   ================================================  =============  =============
   worst setup                                       +57.5 ps       +55.6 ps
   gate enables (ENA), 24 gates                      +231.6 ps      +270.6 ps
   LB read, encode, record gate enable               none           +270.6 ps
   LB read, encode, record bank ``ce_in``            none           +298.4 ps
   registered slot, select, hold register            none           +309.2 ps
   record bank read, select, hold register           none           +512.6 ps
   MB read into ``prefix_q``                         +91.1 ps       +118.3 ps
   ================================================  =============  =============

**Sign-off.** The layout of release 1.5 passed the whole sign-off with its
locked limits and the power goal (run R29). The table below gives its figures
against those of release 1.2 (run R18, rebuilt in run R25).

.. table:: Figures of release 1.5 against release 1.2

   ==================================  ===============  ===============
   Figure                              Release 1.2      Release 1.5
   ==================================  ===============  ===============
   power on the workload               144.65 mW        100.24 mW
   macros' Liberty power               56.42 mW         12.39 mW
   logic and clock tree                5.23 mW          4.85 mW
   static drop, VDD                    18.3 mV (2.61%)  12.6 mV (1.80%)
   static drop, VSS                    16.3 mV (2.33%)  11.8 mV (1.69%)
   setup at SS                         +80.5 ps         +82.1 ps
   hold at FF                          +13.1 ps         +16.1 ps
   clock insertion, skew (SS)          288.3, 34.9 ps   297.6, 38.1 ps
   SRAM clock pins' slew, SS and TT    not measured     39.2, 26.1 ps
   synthesized cells                   17,611           17,431
   ==================================  ===============  ===============

Power and drop rest on the SRAMs' estimated power and are estimates. The
gates' clock inputs are the tree's sinks in place of the buffers, and the
macro pins lie within the registers' spread of arrival (the own clock check
counts them as sinks). Hold at FF at the macro inputs, timed by the router on
the final layout, is +21.7 ps at the least (MP1, ``wd_in``), and at the gates'
enables +147.3 ps.

**Power record.** The table below gives each group's enabled share of the
cycles on the workload (the transitions of its clock pin against those of
``clk`` in sign-off's activity) and its Liberty power before and after, from
sign-off's instance power report (runs R18 and R29).

.. table:: Macro power on the workload (mW)

   =============  ===============  ===================  ===================
   Macros         Enabled share    Internal, 1.2 (R18)  Internal, 1.5 (R29)
   =============  ===============  ===================  ===================
   RB             48.9%            2.176                1.069
   RP             49.9%            2.171                1.087
   MB             72.3%            2.176                1.575
   MP0 to MP3     28.2 to 34.0%    8.685                2.732
   LB             72.2%            2.176                1.573
   REC0 to REC15  1.9 to 2.7%      34.739               0.855
   all 24                          52.123               8.890
   =============  ===============  ===================  ===================

The measured shares lie under the table's upper ends, since an update at full
rate does not use every slot. The 24 gates draw 0.07 mW together, against
0.31 mW for the buffers that they replace.

6.11 The 1 GHz grade with gated SRAM clocks (release 1.6)
----------------------------------------------------------

Release 1.6 brings the gated SRAM clocks and the one-bank record read of
release 1.5 (section 6.10) to the 1 GHz grade (section 6.8). It is a drop-in
for release 1.3: the same function (removal flag included), latency (20
cycles, 20.0 ns), throughput, ports, pins, pin order, outline, clocks, port
budgets (450 ps ``upd_*``, 500 ps ``tob_*``) and modes at 1000 ps. Nothing
changes at the ports (Price-Level Index Engine: Interface, section 1). Its
level and sign-off configuration are ``price_index_1g_lp``, with the locked
limits of the grade, 1.1's outline goal and a goal of at most 140.0 mW on
``power_mw``. Releases 1.1 to 1.5 stay as released and rebuild unchanged, and
``make signoff`` compares the rebuilt release 1.5 with its committed layer
digest as it compares 1.1 to 1.4.

The sources are a copy of release 1.5's (``build/1g_lp/src``: the copy of
release 1.2 with 1.5's two patches). 1 GHz timing called for no RTL change
(the trial below), so the release has no patch of its own, and the frame
schedule (section 4.1, the record read in cycle 12), the hazard tables and the
pipeline model are those of release 1.5. The design file sets ``clk`` to
1.0 ns. The settings are the grade's (``flow/settings_1g.mk``) with
``flow/settings_1g_lp.mk`` over them, and the SDC is the grade's.

**Power estimate.** The table below follows the plan's estimate. The SRAM
estimate is that of the grade's limits (103.2 mW), and the gated macros'
Liberty power is release 1.5's, scaled by 1000/805.66: 12.39 mW with the
one-bank read (run R29) and 20.35 mW with the gates alone (run R27). Logic and
clock tree are taken as in release 1.3.

.. table:: Power estimate at 1 GHz (mW)

   ================================  ===========  ===========  ==============
   Figure                            Release 1.3  Gates alone  Gates and one-
                                     (R23)        (estimate)   bank read
                                                               (estimate)
   ================================  ===========  ===========  ==============
   SRAM estimate added by sign-off   103.16       103.16       103.16
   macros' Liberty power             69.35        25.26        15.38
   logic and clock tree              6.50         6.50         6.50
   block                             179.01       134.92       125.04
   ================================  ===========  ===========  ==============

Both forms meet the goal of at most 140.0 mW; the one-bank read is wanted
for its 10 mW, and the release would not hang on it.

**Gate.** The gate is release 1.5's ICGx6p67DC_ASAP7_75t_L in each SRAM
wrapper, its enable the macro's ``ce_in`` and its test pin tied to ``scan_en``.
Its arcs do not depend on the period, so at 1000 ps its delay and slew into
the macro's 25 fF ``clk`` pin with 40 ps of input slew are those of section
6.10:

.. table:: Delay and slew of the gate into a macro clock pin (ps)

   ======  ==================
   Corner  delay / slew
   ======  ==================
   SS      38.7 / 47.8
   TT      27.0 / 31.3
   FF      20.1 / 22.7
   ======  ==================

**Enable budgets.** A gate checks its enable at its own clock pin, which the
tree balances with the registers, while its macro is clocked behind it. An
enable that starts at a macro's read data (LB's read into the record gates in
the one-bank form) therefore launches one gate delay after the registers, where
release 1.3 closed these paths at the macros' ``ce_in``, one gate delay later
than a gate's check. ``make 1g-lp-enable-paths`` times every gate's enable and
the grade's groups of section 6.8 on the placed layout at SS with scan flops,
gates, OCV and uncertainty, and estimates the propagated clocks: each macro's
clock pin gets its gate's delay with 40 ps of clock slew into its placed load
(40.6 ps late and 36.8 ps early with the SDC's derates), and the registers and
gates arrive together. The budget of a path is its required time at the
endpoint, so the period less uncertainty, the setup of the gate or register,
and the capture clock's estimate. The table gives both forms of the record
read, each synthesized and placed with the release's final settings (run R32);
the sixteen-bank form is the copy with 1.5's gates alone.

.. table:: Placed timing at SS of the gate enables and the grade's groups (ps)

   ==============================  ===============  ======================  ======================
   Path                            Budget           One-bank read:          Sixteen-bank read:
                                                    arrival, slack          arrival, slack
   ==============================  ===============  ======================  ======================
   RB gate enable                  865.6            536.5, +329.2           529.5, +336.3
   RP gate enable                  884.2            581.1, +303.2           694.2, +190.8
   MB gate enable                  867.8            530.4, +337.4           521.1, +345.6
   LB gate enable                  865.2            584.0, +281.3           674.0, +191.4
   MP0 to MP3 gate enables         865.2 to 865.8   495.2 to 596.2,         523.0 to 645.6,
                                                    +269.5 to +370.4        +224.0 to +342.7
   REC0 to REC15 gate enables      864.9 to 888.1   640.8 to 741.7,         517.3 to 694.1,
                                                    +124.4 to +224.9        +171.5 to +352.3
   decode into ``a_keyed``         940.6            859.6, +81.0            889.1, +51.2
   record select into              937.2            730.3, +207.0           819.1, +120.0
   ``hold_record``
   lowest-free search into         948.5            866.1, +82.4            898.5, +41.1
   ``lowest_q``
   MB read into ``prefix_q``       946.2            860.2, +86.0            887.2, +61.1
   worst setup of the block                         +47.9                   +21.8
   ==============================  ===============  ======================  ======================

The sixteen-bank form's budgets lie within 4 ps of those given. The budget,
arrival and slack of each of the 24 enables in both forms stand in the
reports of run R32. In the
one-bank form the worst record enable starts at LB's read data (REC1, +124.4
ps); in the sixteen-bank form every record enable starts at the phase counter.
The plan had put both forms at about -11 and -10 ps, scaling release 1.5's
slacks (RVT synthesis at 1241.2 ps) to the shorter period. The grade's LVT
synthesis at 1000 ps shortens these paths by more than the period shrinks: on
the first trial, before the padding of the placement below, the two forms read
+100.8 and +192.5 ps at the gates. The worst setup of the block with the
estimate is +47.9 ps, 4.8% of the period, before the clock tree is built.

The one-bank form is chosen. Its enables meet their budgets with no lever, so
neither LVT beyond the grade's plan, nor a placed encode, nor useful skew on
the record gates is used, and the release does not fall back to the
sixteen-bank read. That form would have met its enables too, so the registered
record enable that the plan held for it is not needed. A record gate enabled
by the descender's read alone is no lever in either form: it would lose the
walker's record write in cycle 9 (design review, section 8, GL-2).

**Grid and drop.** The gates take most of the macros' clock power off the
load, so release 1.1's grid is tried first: it leaves the routing its M5
tracks over the macro columns. The flow's drop estimate counts the gated
macro power: the grade's 1 GHz SRAM estimate plus release 1.5's Liberty power
of each macro type on the workload, scaled by 1000/805.66 (MB and the sixteen
record banks share a type and take their mean). On the final placement it
reads VDD 17.3 mV and VSS 15.5 mV, under the flow's limit of 19.9 mV, where
the grade's ungated figures read 22.2 mV on this grid (run R19). Sign-off's
drop on the first routed pass was VDD 15.7 mV and VSS 14.6 mV (run R32), under
the 20 mV aim on both rails, so release 1.1's grid is kept and the grade's
denser M5 over the macros is not used.

**Global route.** The release's global route ends with no gcell edge over the
reserve; the grade's allowance of four edges is not carried over. The first
pass, with the full route after repair (``GROUTE_REROUTE``, with the
stale-marker fix of run R27), left 1, 2 and 3 edges over at the first,
incremental and full routes, one track each, in channel B (mid2:leaf1) at x
129 to 133 um, y 95 to 96 um. Every net on those edges is an anchor register's
output into the first cells of the anchor select, which gather the 64 anchors
of each bit from up to 30 um away along the channel. The cure went by cause,
pass by pass:

.. table:: Global-route attempts (gcell edges over the reserve)

   =============================================  =====  ===========  ====  ===========================
   Placement and repair                           First  Incremental  Full  Where the last edges were
   =============================================  =====  ===========  ====  ===========================
   the grade's, full route after repair           1      2            3     anchor select, channel B
   anchor select's first cells padded, one site   2      2            1     MP1's pin edge
   and the MP read data's first cells             1      1            1     anchor select, second cells
   two levels of both padded                      0      2            1     anchor select, channel B
   two levels, setup repair in few-cell steps     0      0            not   none
                                                                      run
   =============================================  =====  ===========  ====  ===========================

Padding gives each of those cells one site of free space on each side, so
their input pins share a gcell with fewer others. The MP1 pin edge takes MP2's
and MP3's read data from across the MP column, since every read-data load of
the four banks stands in channel root:mid1. The plan's lever for it, the
pointer select of MP2 and MP3 placed by their own pins, has no cells to place:
synthesis pairs MP0's with MP3's and MP1's with MP2's read data in every
select cell (135 AO332 and 135 AO221 cells), so those cells were padded in
its place. With two levels padded the first route met its capacity, and the
repair after it then broke it: that repair resized 4,421 cells although setup
met its margin before it (+18.0 ps at SS against 10 ps). In few-cell steps it
resizes only where a path misses, and the incremental route then met its
capacity too. Routability-driven placement (12 edges), two sites of padding
(6) and three levels (4) read worse. The final settings are
``PLACE_PAD_FANOUT_OF``, ``PLACE_PAD_DEPTH`` and ``GROUTE_SETUP_REPAIR`` in
the release's settings; releases 1.1 to 1.5 leave them empty.

**Clock tree.** The tree takes the gates' clock inputs as sinks in the macro
buffers' place, as in release 1.5. On the final layout the own clock check
reads, at SS, TT and FF in both modes, insertion at most 313.2 ps and skew at
most 36.7 ps, the SRAM pins included (279.0 to 299.8 ps at SS, within the
registers' 276.5 to 313.2 ps), and the gated nets' slew at most 39.0 ps at SS.

**Sign-off.** The layout passed the whole sign-off with the locked limits and
the power goal (run R32). The table gives its figures against release 1.3's
(run R23, whose layout run R30 rebuilt byte for byte).

.. table:: Figures of release 1.6 against release 1.3

   ==================================  ===============  ===============
   Figure                              Release 1.3      Release 1.6
   ==================================  ===============  ===============
   power on the workload               179.01 mW        123.85 mW
   macros' Liberty power               69.35 mW         14.61 mW
   logic and clock tree                6.50 mW          6.08 mW
   static drop, VDD                    20.1 mV (2.88%)  15.7 mV (2.24%)
   static drop, VSS                    18.5 mV (2.65%)  14.5 mV (2.08%)
   setup at SS                         +54.4 ps         +39.5 ps
   hold at FF                          +10.3 ps         +12.7 ps
   setup in mode shift, SS             +4.651 ns        +4.645 ns
   clock insertion, skew (sign-off)    283.1, 36.3 ps   303.6, 30.6 ps
   gcell edges over at global route    3 (4 allowed)    0 (none allowed)
   synthesized cells                   17,574           17,645
   placed cells                        23,601           23,056
   ==================================  ===============  ===============

Power and drop rest on the SRAMs' estimated power and are estimates. Hold at
FF at the macro inputs, timed by the router on the final layout with
extracted parasitics, is +13.6 ps at the least (MP2, ``wd_in[80]``), and at
the gates' enables +118.3 ps at the least.

**Power record.** The table below gives each group's enabled share on the
workload (the transitions of its gate's output against those of ``clk`` in
sign-off's activity) and its Liberty power against release 1.3's, from
sign-off's instance power reports (``scripts/macro_power.py``, runs R23 and
R32).

.. table:: Macro power on the workload at 1 GHz (mW)

   =============  ===============  =================  =================
   Macros         Enabled share    Total, 1.3 (R23)   Total, 1.6 (R32)
   =============  ===============  =================  =================
   RB             48.9%            2.851              1.477
   RP             49.9%            3.032              1.607
   MB             72.3%            2.879              2.113
   MP0 to MP3     28.2 to 34.0%    11.821             4.187
   LB             72.2%            2.849              2.090
   REC0 to REC15  1.9 to 2.7%      45.916             3.137
   all 24                          69.348             14.611
   =============  ===============  =================  =================

The shares equal release 1.5's, since the workload and the schedule are the
same.

7 Budgets
=========

The macros have only a typical timing view, derated by 10% (clock to output
240 ps, setup 55 ps). At SS a flip-flop's clock to output is about 80 ps (RVT) or
55 ps (LVT) and a NAND2 about 20 ps. The figures below are estimates for the
first placement. The decode runs in the last cycle of the wait (cycle -1 of the
frame), and the cycle-5 path carries about 190 um of wire to channel A.

.. table:: Critical paths

   ==============================================  ======  =============
   Path                                            Cycle   Estimate (ps)
   ==============================================  ======  =============
   anchor select (64 to 1), subtract, range check  -1      660
   LB read, bit-s forward, leaf and mid emptiness  5       585
   MB read, 64-bit encode, 64-to-1 pointer select  10      950
   LB read, 16-bit encode, 16-to-1 of 64 bits      12      1000
   root encode to RP address                       7       600
   ==============================================  ======  =============

From the period of 1241.2 ps, setup uncertainty (37 ps), 5% OCV and clock skew
leave about 1,080 ps for logic. Clock insertion delay is at most 350 ps and skew
at most 80 ps, including the clock mux and the ICG. The farthest sinks are about
320 um from the clock pin. A tree of BUFx12-class LVT buffers with its trunk on
M6 and M7 is estimated at 300 ps (port driver 25, mux 30, trunk 145, branch 45,
ICG 50), and the same tree in RVT at 390 ps, so the tree is built in LVT or SLVT.
SLVT cells are at most 25% of the cells.

The plan estimated about 47,000 cells, of which about 6,000 flip-flops. The
first synthesis at NUM_INSTRUMENTS = 64 gave 17,642 cells, 4,654 of them
flip-flops, in 2,700 um2. NUM_INSTRUMENTS can only move the anchors and the
decoder (48 to 64), and 64, the top of its range, comes nearest, so the planned
size is corrected to about 18,000 cells before placement. The estimate had
counted the wide selects and encoders as separate gates; synthesis builds the
64-bit priority encoders as prefix trees, the 16-way record select as AND-OR
planes, and the walker needs no record read or record forwarding. Nothing of the
function was cut. The SRAMs take about 83 mW at full rate.

8 Verification
==============

The interface document and the reference model come before the RTL. Two Murphi
models check the update messages against level and book states, and the walker,
hazard unit, allocator and descender cycle by cycle. The top-level testbench is
written from the interface document and checks every record against the
reference model. Its runs cover a sustained random workload at one packet every
four cycles, back-to-back updates to one book, delete cascades, pool exhaustion,
configuration, every arrival phase of a frame and reset in mid-traffic, and a
scan capture in which ``scan_clk`` clocks the design through the clock mux. Each
finding of the design review has a directed sequence in the testbench and a
property or run of the pipeline model. Every mutant of the sign-off draws that
no test catches has a formal proof from reset that no output or macro pin
changes (``make formal-mutants``).

The project's own scripts also hold the hand-off timing models of both modes to
the block's flat timing at every port that has an arc, at SS and FF. On the
final layout they measure the spare cells (count and mix by cluster, the reach
of every logic cell, tied inputs and open outputs of the spare gates, and the
chain and clock of each spare flop), and compare the layout with the committed
base-layer digest.

The block is implemented flat, as one level, so flat timing across a hierarchy
does not apply: the sign-off times the whole layout at once. The project's own
scripts cover what the sign-off command does not measure: clock insertion delay,
skew and clock slew at every corner and mode, the layer check of the GDS,
utilization and SLVT share, a scan shift simulation through every chain, and a
four-state simulation in which no control output is unknown after reset. Clock
insertion and skew count every clock sink (registers, SRAM clock pins and
lockup latches), each at the mean of its early and late arrival.

The pipeline model showed that a free and an allocation of one pool never fall
in the same cycle, so the allocator's ability to take both is margin. It also
showed that the new-node flag and setting book-valid in cycle 7 are both needed
for mid nodes, while for leaves either the new-node flag or a forward of the whole
leaf bitmap suffices.
