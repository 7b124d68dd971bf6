.. ----------------------------------------------------------------------------
.. design_review.rst
.. Findings of the design reviews and their cover
.. ----------------------------------------------------------------------------

==============================================
Price-Level Index Engine: Design Review
==============================================

1 Findings
==========

The plan was reviewed before any design work by reviewers who had no part in it
and read only the requirements and the plan. Each finding below came with a
failing case that was worked through the plan, and the plan was fixed. A second
read of the plan, also before the RTL was written, added R2-1 to R2-4. The table
gives each finding, its severity, the fix and the test or run that covers it.
Testbench runs are named by their plusargs, and model runs by their make target.

.. table:: Findings

   =====  ==========  =========================================  ===========================================  ==========================================
   Id     Severity    Failing case                               Fix                                          Covered by
   =====  ==========  =========================================  ===========================================  ==========================================
   DR-1   serious     Levels at 0x0005 and 0x0405 of an ask      The update ahead always clears bit r in its  run test=hazards; pipeline model
                      book. U1 deletes 0x0005 and empties mid    own root bitmap and descent; only the
                      node M; U2, one frame later, adds 0x0009   return of M to its pool passes to the next
                      and commits to M in its cycle 1. U1's      update, which sets r again or frees M.
                      descent followed r = 0 into an empty M
                      and reported no level instead of 0x0405.
   DR-2   serious     U0 empties mid node M0 under r = 0, U1     Only the changes of the update ahead are     run test=hazards; pipeline model
                      changes r = 4, U2 adds under r = 0. U2     applied on top of memory data; its final
                      took U1's root bitmap from U1's cycle 1,   bit r is applied in the next update's
                      before U0's clear, hit r and wrote into    cycle 2.
                      the free M0.
   DR-3   serious     U0 adds m = 6 (bank 0) with a mid miss;    MP forwarding keyed by mid node and bank,    run test=hazards; pipeline model
                      U1 changes m = 38 (bank 2) of the same     REC forwarding by leaf node and slot; only
                      mid node. Keyed by node alone, U1 took     the changed field is applied.
                      bank 0's word and U0's new leaf pointer.
   DR-4   serious     Leaf pool full. A free in cycle 5 and a    Every free applied in cycle 6; allocation    run test=pools; pipeline model
                      root-miss allocation in cycle 1 of the     in cycles 1 and 3; a free and an
                      next frame met in one clock; one change    allocation of one pool accepted in one
                      was lost, and the outcome at exhaustion    cycle; the frame rule stated in the
                      was not defined.                           interface document.
   DR-5   minor       An add for an instrument whose anchor was  A 64-bit anchor-valid register cleared by    run test=outcomes; four-state reset
                      never written read random anchor flops,    reset; such an update is rejected as bad     simulation
                      so accept or reject was random and X       instrument.
                      reached the status and write enables.
   DR-6   budget      The clock tree in RVT was estimated at     Tree in LVT or SLVT, its trunk on M6 and     insertion and skew script after the tree;
          risk        390 ps against the 350 ps cap, and a       M7; straps sized by a drop estimate at       static IR drop in sign-off; drop estimate
                      point-fed mesh needs about 15% of M6 and   placement, before the trunk and the buses    at placement
                      M7 a net.                                  over the macros are routed.
   R2-1   serious     After power-up MB[0] holds a stray bit.    A new-node flag is forwarded with the        runs test=reset and test=random_start
                      U0 allocates mid node 0 for r = 5,         update ahead's changes, so the next update
                      m = 10; U1 inserts r = 5, m = 20, hits     starts from a zero word; book-valid is set
                      the pending root bit and reads MB[0]       with the RB write in cycle 7.
                      before U0's write, so the stray bit
                      stayed as a false level.
   R2-2   serious     Mid pool full. A delete frees a mid node   Frames are counted from the end of reset     runs test=pools and test=phases
                      and an insert five cycles later needs      and the pool rule is stated by frame
                      one. The outcome depended on the hidden    number in the interface document, which
                      frame phase, not on the port traffic.      the reference model follows.
   R2-3   moderate    A status read had no defined place among   All counters are sampled in cycle 4 of the   run test=pools
                      the updates in flight, so a free count     read's frame; accepts and rejects are
                      could miss an earlier delete or include    counted at fixed frame cycles.
                      a later one.
   R2-4   moderate    A change or delete of an absent level had  Every opcode is defined for present and      run test=outcomes; message model
                      no defined outcome, so book, pool counts   absent levels: a change inserts, a delete
                      and sequence numbers could differ.         is accepted and changes nothing, and a
                                                                 zero quantity removes.
   =====  ==========  =========================================  ===========================================  ==========================================

2 Changes after the review
==========================

The design as built departs from the reviewed plan in the decode cycle, the
walker's record read, the cycle of the emptiness and final root bitmap, the leaf
bitmap forward, the clearing of new pointer words, the allocator's search and
the frame numbering. These changes went through the same kind of review, on the
specification and interface documents alone, with every case worked cycle by
cycle through a model of the frame schedule. Each change held. The review found
the document faults in the table below, and all four were corrected.

.. table:: Findings on the design as built

   =====  ==========  =========================================  ===========================================  ========================================
   Id     Severity    Failing case                               Fix                                          Covered by
   =====  ==========  =========================================  ===========================================  ========================================
   R3-1   low         The emptiness of a mid node was given as   The specification states once that the       runs test=hazards and test=pools
                      formed in cycle 5 and as decided in        emptiness is formed in cycle 5, registered
                      cycle 6. Built to the wrong reading, a     and used from cycle 6, and that the pending
                      chained hand-over (delete, delete of an    bit of the next update never depends on it.
                      absent level, add, one frame apart) lost
                      a mid node from the pool.
   R3-2   low         The budget table gave the decode in cycle  Decode row moved to cycle -1 at 660 ps; a    placement and sign-off timing
                      a + 1 and had no row for the cycle-5       cycle-5 row added at 585 ps.
                      emptiness path.
   R3-3   low         The pool example called the mid pool       The example says that no mid node is free.   interface document
                      full, which section 3 uses for 256 free
                      nodes.
   R3-4   low         The reason given for a taker never being   Reworded: the leaf freed when the node was   pipeline model; run test=pools
                      rejected was false for a chained taker,    first emptied is still free.
                      which frees nothing.
   =====  ==========  =========================================  ===========================================  ========================================

3 Review of the spare-cell change
=================================

The spare cells of release 1.1 (specification, section 6.5) changed the plan
after release 1.0, so the change went through the same review, on the
requirements and the whole plan. Its findings are in the table below. SC-3 and
SC-5 concern the use of the spares by a later ECO. The mix meets them in
release 1.1, and the first ECO's own sign-off judges them.

.. table:: Findings on the spare cells

   =====  ==========  =========================================  ===========================================  ========================================
   Id     Severity    Failing case                               Fix                                          Covered by
   =====  ==========  =========================================  ===========================================  ========================================
   SC-1   serious     One line of clusters on a 25 um pitch      Two staggered lines in that channel,         check-spares (reach of every logic
                      down the 40.7 um channel leaf2:leaf3       clusters in the south strip and in the       cell, count and mix) in make signoff,
                      leaves a cell at a column edge 32.9 um     open area under the root column: 50          runs R11 and R14; check-spares-bad
                      from a cluster, over the 30 um reach.      clusters.                                    fails on a layout without one cluster
                      Logic in the south strip is about 38 um
                      from any channel cluster.
   SC-2   serious     A rebuild by other tools or another kit    The release records the tool versions, kit   check-base-digest in make signoff,
                      places cells elsewhere, the ECO's          file hashes and a digest of every placed     run R14; check-base-digest-moved
                      base-layer comparison passes against it,   instance; a rebuilt base that differs        fails on one cell moved by one site
                      and the metal masks fit no wafer of the    fails before any ECO edit.
                      release.
   SC-3   serious     An ECO flop into a REC bank's write        Three BUFx2 a cluster as delay; an ECO path  mix held by check-spares; hold of the
                      enable through one spare gate misses       into a macro pin joins ahead of the          release 1.2 sign-off at SS and FF, run
                      hold at FF by about 15 ps before skew.     existing hold buffers.                       R18 (no ECO path into a macro)
   SC-4   serious     A spare register with scan enable and      The spare flop is a sink of the nearest      check-scan-shift through 8 chains of
                      scan input tied is on no chain, so full    ungated leaf and is stitched into the        588 flops, run R11; check-spares
                      scan is lost while the shift check still   nearest chain with D tied low.               (every spare flop on a chain and on
                      passes.                                                                                 the ungated clock)
   SC-5   serious     An ECO register with an enable has no      The flop holds its value through a           mix held by check-spares; equiv and rtl
                      clock gate in the database, and the mix    recirculation mux on D (AOI22 and INV)       of the release 1.2 sign-off, run R18
                      has no ICG.                                from an ungated leaf.                        (``d_insert`` on a spare flop)
   SC-6   minor       The cluster count was wrong, XOR2xp5 is    XOR2x1; inputs tied before dont_touch,       specification, section 6.5;
                      a don't-use cell, odb refuses to rewire    spare flops left free, an ECO clears         check-spares in make signoff
                      a dont_touch instance, and the CI          dont_touch only on the spares it uses;
                      placement check runs before spares exist.  reach and count measured on the final
                                                                 layout.
   =====  ==========  =========================================  ===========================================  ========================================

The corrected count of SC-6 (17 cells a cluster) is itself off by one: the
plan's table adds up to 16 cells, which the specification uses.

4 Review of the removal-flag ECO
================================

Release 1.2 (specification, section 6.7) is a change of function made on the
released database, so the plan for it went through the same review, on the
requirements and the whole plan, with the released RTL, interface and netlist
for facts. Its findings are in the table below.

.. table:: Findings on the removal-flag ECO

   =====  ==========  =========================================  ===========================================  ========================================
   Id     Severity    Failing case                               Fix                                          Covered by
   =====  ==========  =========================================  ===========================================  ========================================
   EC-1   serious     The spare check of release 1.1 fails       The ECO lists the spares that it used; the   check-spares-eco in make signoff, run
                      every spare that the ECO wires, since      spare check on the ECO layout leaves them    R18; check-spares-eco-bad fails on a
                      its inputs leave the ties, its output      out of the tie, open-output and D-low        list without the used spare flop
                      drives a load and its flop D is no         tests, counts them, and still checks the
                      longer low.                                rest and the reach.
   EC-2   serious     The base digest reads placement only. A    A hash of every layer of the released 1.1    check-layer-digest before the ECO,
                      routing change after 1.1 leaves it         GDS is committed; the rebuilt GDS must       check-masks on the 1.2 GDS, run R18;
                      equal, while a mask that the comparison    match it before the ECO runs, and every      check-layer-digest-bad and
                      calls reused differs from the released     layer called unchanged must match it.        check-masks-bad fail on a moved cell,
                      one.                                                                                    a moved wire and a shape on M8
   EC-3   serious     Rerouting the touched nets in place        Every untouched net, clocks included, is     check-net-wiring (24,789 nets equal,
                      moves neighbouring nets and clock          held as special wiring in a scratch          18 touched), run R18;
                      trunks, so every metal mask changes and    layout; the touched nets are routed around   check-net-wiring-bad fails on one
                      the clock arcs leave those that the chip   it and read into the released database.      shifted segment; clock tree arcs of the
                      was balanced to.                                                                        1.2 models against 1.1's, run R18
   EC-4   minor       Committing the 1.2 views in handoff/       The 1.2 views go to handoff/eco1/, with      rebuilt checks of both configurations
                      breaks the 1.1 sign-off, and keeping       the ECO configuration's own rebuilt          in make signoff, run R18
                      1.1's fails the ECO's once an arc moves.   entries.
   =====  ==========  =========================================  ===========================================  ========================================

5 Review of the 1 GHz speed grade
=================================

Release 1.3 (specification, section 6.8) is a faster grade of release 1.2 in
the same place on the chip. Its plan went through the same review, on the
requirements, the whole plan, the locked limits of both grades and the final
reports of release 1.2. The findings are in the table below; no requirement
was eased.

.. table:: Findings on the 1 GHz speed grade

   =====  ==========  =========================================  ===========================================  ========================================
   Id     Severity    Failing case                               Fix                                          Covered by
   =====  ==========  =========================================  ===========================================  ========================================
   GR-1   serious     The flow's drop estimate counts the SRAMs  The grade's estimate counts each SRAM as     ir of the first pass, VDD 22.6 mV
                      at the requirements' 83 mW where sign-off  sign-off does. M5 straps widen to 0.216 um   (3.23%), and of the closed grade, 20.1
                      counts 139.4 mW, so straps sized to the    and double over the SRAMs; M6 and M7 stay,   mV (2.88%), run R19; ir in make signoff,
                      estimate fail ir at 1 GHz (about 3.2%).    since denser M6 took the tracks at MP1's     run R21
                                                                 pin edge.
   GR-2   serious     The grade's LEF cannot equal 1.1's where   Signal pins, pin order, ports and outline    The grade keeps the M7 pitch and uses no
                      SLVT adds implants to the abstract or a    equal 1.1's; supply pins stay on the feed    SLVT, so its LEF equals 1.1's; frozen
                      denser M7 grid moves the supply pins.      lattice; implants may differ.                keeps ports, pins, pin_order and
                                                                                                              outline, runs R19 and R21
   GR-3   serious     Only 1.1's placement and layers have       A layer digest of the 1.2 GDS is committed   eco1-check-layer-digest in make signoff,
                      digests. A shared-setting change that      and checked in make signoff; the grade's     run R21; eco1-check-layer-digest-bad
                      moves the 1.2 ECO's nets passes every      settings and SDC are files of its own.       fails on a moved cell and a moved M3
                      check.                                                                                  wire; rebuilt 1.1 and 1.2 GDS equal
                                                                                                              R14's and R18's
   GR-4   serious     The decode path (1,070 ps) has no idle     Every group under 271 ps of slack in 1.2 is  Budget table, specification section 6.8;
                      cycle and misses 850 ps with LVT alone     budgeted; logic may move ahead of the input  trial of run R19: decode path 864 ps
                      (estimate); the MB read into prefix_q was  register; a trial at 1000 ps comes first.    placed, 847 ps final, period met with no
                      left out.                                                                               RTL change
   GR-5   minor       Useful skew was bounded by the insertion   Useful skew is bounded by the skew limit     No useful skew is used; own clock tree
                      limit, where the skew limit and the port-  and the port-register rule.                  check (skew 37 ps) and sign-off clocks,
                      register rule bind first.                                                               runs R19 and R21
   GR-6   minor       Reset loads phase 1 from any phase, which  Multicycle proofs hold from any state and    The grade has no multicycle path; its
                      a multicycle proof from a steady frame     across a reset.                              exceptions are the four case analyses of
                      misses.                                                                                 the block, sign-off exceptions check
   GR-7   minor       Logic moved in the walker, hazard unit or  The specification's schedule and the model   No logic moved: the grade has no patch
                      allocator leaves the pipeline model        follow the grade's patch.                    of its own, so the schedule and make
                      describing another schedule.                                                            model are those of 1.2
   GR-8   minor       The floorplan check holds starting         In the fixed outline the starting            make 1g-check-floorplan reports 51.9%
                      utilization to 52%, which a delay-driven   utilization is reported, not targeted.       with no target, in CI
                      netlist can miss in the fixed outline.
   GR-9   minor       The grade's design file, bench period, CI  The design file sets clk to 1.0 ns; CI runs  grade/1g/design.json at 1.0 ns, bench in
                      steps and integration notes were not       the grade's checks; the notes give both      sign-off; CI steps ``1g-*``; integration
                      named.                                     port budgets.                                notes, section 10
   =====  ==========  =========================================  ===========================================  ========================================

The reviewer also worked through, and found to hold: the launch-to-D delays of
the listed paths and their clock lead of 15 to 32 ps, the budget arithmetic,
45% and 50% of 1000 ps, the SRAM power scaling, 20.0 ns of latency, insertion
and skew, the SRAMs' minimum period and hold, scan shift, the frame schedule
counted in cycles, the bench's period argument, the free M6 tracks over the
columns and the cell ceiling.

6 Review of the narrow derivative
=================================

Release 1.4 (specification, section 6.9) lays the function of release 1.2 out
anew in a slot 230 um wide, so its plan went through the same review, on the
requirements, the whole plan and the released design's floorplan script,
settings, checks and run records. The findings are in the table below. No
requirement was eased.

.. table:: Findings on the narrow derivative

   =====  ==========  =========================================  ===========================================  ========================================
   Id     Severity    Failing case                               Fix                                          Covered by
   =====  ==========  =========================================  ===========================================  ========================================
   NR-1   serious     The plan let LB stay in a channel. The     LB leaves the channels for the 16.53 x 64    floorplan report of run R24 (LB in the
                      225.666 um core leaves 91.45 um for five   um notch west of RB and MB in the root       notch, channels 16.15 to 23.00 um) and
                      channels. Each needs at least 16.16 um     column, pins west. The record-select path    placed trial timing of run R24 (LB read
                      and the one that holds LB 40.68 um, so     is timed on the placed trial before the      to ``best_record[9]`` at +191.3 ps)
                      they need 105.3 um, and the floorplan      place is fixed. Free widths corrected.
                      script exits on channel root:mid1 at 9.2
                      um.
   NR-2   serious     The floorplan check holds the aspect to    The derivative has the slot's outline, not   compact-check-floorplan in CI (61.1% at
                      1.5 within 0.02 and placed utilization to  the block's 3:2 at 52%. Its check holds the  the start, 61.7% placed, run R24) and
                      the placement density plus 5 points. The   die to exactly 229.986 x 180.090 um,         compact-check-floorplan-wrong-die in CI,
                      derivative is 1.277:1 and starts at        reports the starting utilization and has a   which fails on the outline of a die
                      61.2%, so both fail on every landing. No   separate placed ceiling (64%).               230.000 um wide
                      die in the slot can be 3:2 or 52%.
   NR-3   serious     Every sign-off configuration includes the  The derivative's configuration includes a    compact-power-sources-check in CI and in
                      block's feed-point file, with 35 points    separate feed-point file,                    make signoff (30 points a rail, run
                      up to x = 245.66 um, outside the new die.  signoff/power_sources_compact.toml, which    R24), with the block's file of 35 points
                      The flow gives 30 points there, so the     its settings name.                           unchanged for releases 1.1 to 1.3
                      feed-point check fails, and its update
                      would overwrite the file of releases 1.1
                      to 1.3.
   NR-4   serious     The plan allowed an RTL patch but built    The derivative gets a separate copy,         rtl and equiv of the derivative's
                      in 1.2's copy and signed off with 1.2's    build/compact/src (1.2's copy and then the   sign-off, run R24 (no patch kept,
                      design file. A patch that renames or       derivative's patches in name order), and a   mutants 28 of 30 on the copy as in 1.2),
                      moves a register would change 1.2's build  design file with clk at 1.2412 ns. CI runs   and compact-equiv in CI
                      or fail the rtl check, and bench,          its function once a patch exists.
                      coverage and mutants would never run on
                      it.
   NR-5   minor       A die 230.000 um wide gives a core of      The die is 229.986 x 180.090 um (core        floorplan report of run R24 and the
                      225.680 um, 4,179.26 sites of 0.054 um,    225.666 um, 4,179 sites, 41,418 um2),        die_area_um2 goal of the derivative's
                      and the floorplan script exits.            within the locked goal of 41,421 um2.        sign-off (at most 41,421 um2), run R24
   =====  ==========  =========================================  ===========================================  ========================================

The review also worked through, and found to hold: the 30 feed points a rail
(6 x 5 on the 40 um lattice), the growth of the drop with the grid of release
1.2 and its cure by the M5 straps of the 1 GHz grade, the west and east pins
keeping the y positions of release 1.1, which depend only on the height,
``clk`` in channel mid2:leaf1, the reach of the spare cells in the narrower
channels, and the frozen pin order meaning edge and order.

7 Review of gated SRAM clocks (release 1.5)
============================================

Release 1.5 (specification, section 6.10) puts a clock gate in front of each
SRAM macro of release 1.2, so its plan went through the same review, on the
requirements, the whole plan and the released design's SRAM wrappers, clock
tree script and run records. The findings are in the table below. No
requirement was eased.

.. table:: Findings on the gated SRAM clocks

   =====  ==========  =========================================  ===========================================  ========================================
   Id     Severity    Failing case                               Fix                                          Covered by
   =====  ==========  =========================================  ===========================================  ========================================
   LP-1   serious     The plan put the register gates' ICGx1     ICGx6p67DC_ASAP7_75t_L, sized for the 25 fF  check-clock-tree at every corner and
                      (RVT) where the flow puts a BUFx8 at each  pin, in a wrapper of its own at the pin in   mode, gated branches included, on the
                      macro. Into the 25 fF clk pin it gives     the buffer's place. The tree balances its    layout of run R29; sign-off clocks,
                      about 185 ps of delay and 360 ps of slew   input as it balanced the buffer's, so the    electrical and slack, run R29; placed
                      at SS (220 ps at TT), over the 60 ps       macro pins are balanced through it. It       trial timing of the gates and the
                      limit at TT and the macro's 227 ps, and    gives 38.7 ps of delay and 47.8 ps of slew   ``prefix_q`` path, run R27
                      arrives 134 ps after the buffer at SS.     at SS, about 10 ps less delay than the
                      Balanced at its input, it raises skew      buffer (specification, section 6.10).
                      from 34.9 ps to about 170 ps, fails setup
                      of the MB read into ``prefix_q`` and
                      costs about 50 ps of the +13.1 ps of hold
                      at the macro inputs at FF. Every ICG is
                      on the flow's don't-use list, so repair
                      cannot size it up.
   LP-2   minor       The plan's power table counted a walker    The enable and power tables follow the RTL,  enable table from the RTL of release
                      read of every record bank. The RTL never   with at most 17 record bank-cycles a frame,  1.2, specification section 6.10;
                      makes one, because a record is written     about 9.2 mW with the gates.                 measured figure of each macro in the
                      whole and ``rec_ce`` is the walker's                                                    power record, run R29
                      write or the descender's read.
   LP-3   minor       The plan held that reading one record      The one-bank read came after the gates, as   placed trial of the one-bank read and its
                      bank would add a cycle of latency. The     a separate change on its own trial, with     first routed pass, run R28; make model
                      banks are idle in phases 0 and 2, so the   its enable path (LB read, 16-bit encode,     (pipeline_one_bank); the locked testbench
                      chosen bank can be read in cycle 12 after  sixteen gates), the schedule, the            on the new copy, run R29
                      LB's encode and the record still           specification and the pipeline model
                      registered in cycle 13, for about 8 mW     updated. The record is selected by an
                      less.                                      AND-OR on a registered one-hot slot, as in
                                                                 release 1.2.
   LP-4   minor       Nothing in the testbench showed that a     A bench checks for each memory that its      read-data-eco1, read-data-lp and
                      macro's output is used only in the cycle   read data is taken only in the cycle after   read-data-bad in CI
                      after a read. The plan counted on          a read. It runs on the copies of releases
                      unknown-value checks, but the testbench    1.2 and 1.5 and is seen to fail on a copy
                      is two-state and has none, so stale data   that takes one memory's data a cycle late.
                      taken from a gated macro, which keeps its
                      output, would pass every run.
   =====  ==========  =========================================  ===========================================  ========================================

The review also worked through, and found to hold: each macro's output used
only in the cycle after its read (RB in cycle 1, RP in 1 and 8, MB and MP in 3
and 10, LB in 5 and 12, the record banks in 12), with no write that completes
on a later edge, every enable being a phase decode of registered flags, which
leaves the gates their setup margin, reset clearing every flag behind an
enable, the wrappers holding ``ce_in`` low while ``scan_en`` is high, so that a
test pin tied to ``scan_en`` keeps shift and capture as in release 1.2, the
baseline of 144.65 mW and its three parts, 2.167 mW of clock a macro, about
111 mW with the gates against the goal of 120 mW, and the locked limits of
release 1.5, which add only the ``power_mw`` goal to the block's and keep the
die of release 1.1 as the outline goal.

8 Review of the 1 GHz grade with gated SRAM clocks (release 1.6)
================================================================

Release 1.6 (specification, section 6.11) brings release 1.5's gated SRAM
clocks and one-bank record read to the 1 GHz grade, so its plan went through
the same review, on the requirements, the whole plan, the locked limits of the
grade and of release 1.5, and the run records of both, against the budgets at
1000 ps. The findings are in the table below. No requirement was eased.

.. table:: Findings on the 1 GHz grade with gated SRAM clocks

   =====  ==========  =========================================  ===========================================  ========================================
   Id     Severity    Failing case                               Fix                                          Covered by
   =====  ==========  =========================================  ===========================================  ========================================
   GL-1   serious     Both forms of the record gates' enable     All 24 enables and the grade's groups        ``make 1g-lp-enable-paths`` on the
                      were estimated below zero at 1000 ps: a    timed on the placed trial at SS with the     placed trial of both forms, run R32
                      gate checks its enable at its own clock    gates' delay at the macros' clock pins, for  (one-bank REC1 +124.4 ps, sixteen-bank
                      pin, one gate delay before the macro       both forms, before the form was chosen;      +171.5 ps at the least); sign-off slack
                      whose read launches the one-bank form's    the one-bank form met with no lever, so the  and the final layout's enable report,
                      enable, and release 1.3 closed these       registered record enable of the              run R32
                      paths at ``ce_in``. The plan had           sixteen-bank form was not needed
                      budgeted only the one-bank form and        (specification, section 6.11).
                      called the other a safe fallback.
   GL-2   serious     A record gate enabled by the descender's   The lever was dropped from the plan; the     the gated clock bench (``make
                      read alone passes no edge in the walker's  gate's enable stays the macro's ``ce_in``,   gating-1g-lp``, and sign-off's extra
                      record write in cycle 9, so an insert      which holds the write.                       bench) and the locked testbench on the
                      writes nothing and the same update's                                                    release's copy, run R32
                      read returns the old word; with the
                      write ORed in it saves nothing.
   GL-3   serious     The plan asked for no gcell edge over the  The named levers were tried in order, each   global-route report of each pass, run
                      reserve without a lever: the grade's       on the cause that the last route's markers   R32 (1, 2 and 3 edges on the first pass;
                      first passes on release 1.1's grid had     showed: the full route after repair, then    0 and 0 with the final settings)
                      left one to three edges, and the full      padding of the anchor select's and the MP
                      route after repair was set only for        read data's cells, since synthesis pairs
                      release 1.5.                               MP0 with MP3 and MP1 with MP2 and leaves no
                                                                 MP2/MP3 select to place, and the setup
                                                                 repair after the first route in few-cell
                                                                 steps.
   GL-4   minor       The grade's settings count 2.9 mW of       The release's settings count the gated       the flow's drop report (VDD 17.3 mV,
                      ungated Liberty power a macro in the       macro power: the 1 GHz SRAM estimate plus    VSS 15.5 mV) and sign-off's ir check on
                      flow's drop estimate, which read 22.2 mV   release 1.5's Liberty power of each macro    the first routed pass (15.7 and
                      on release 1.1's grid and would stop the   type scaled by 1000/805.66.                  14.6 mV), run R32
                      flow there.
   =====  ==========  =========================================  ===========================================  ========================================

The review also worked through, and found to hold: the port budgets, the
insertion delay, hold at the macro inputs and the spare reach at 1000 ps; the
power estimate of 125.0 mW with the one-bank read and 134.9 mW with the gates
alone against the goal of 140 mW; the scaling of the drop with the load; and
the locked limits of release 1.6, which add only the ``power_mw`` goal to the
grade's and keep the die of release 1.1 as the outline goal.

9 Recomputed figures
====================

The reviewers also recomputed the following figures and found that they hold:
the memory slots of a frame never collide, every write lands before the same
update's descender read, the latency is exactly 20 cycles, the macros take
21,061 um2 and the outline is about 285 x 190 um, the column heights fit, the
port and macro pin counts fit their edges and layers, and the estimates of the
critical paths lie within the plan's figures.
