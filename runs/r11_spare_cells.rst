.. ----------------------------------------------------------------------------
.. r11_spare_cells.rst
.. Run record: spare cells for metal-only ECOs
.. ----------------------------------------------------------------------------

==============================================
R11: Spare Cells
==============================================

1 Result
========

The flow now places 50 clusters of spare cells after global placement (stage
``6_spares``), 800 cells in all, as the specification's section 6.5 gives. The
RTL, outline, macro and pin places, grid and constraints are those of release
1.0. On the final layout ``make signoff`` passed every own check, and the
sign-off run passed every check but ``record``, which failed because the cell
area and the setup slack had moved by more than 2% from runs/signoff.csv. A
second run with ``--record`` renewed that file.

.. code-block:: text

   pass  count and mix  50 clusters of 16 cells, 800 spare cells, 0 clusters with another mix
   pass  reach          22549 logic cells, farthest 29.3 um (rebuffer2273 to spare_c27), at most 30 um, 0 beyond
   pass  spare gates    650 gates, 0 inputs untied, 0 outputs in use
   pass  spare flops    50 flops, 0 off a chain, off the ungated clock or with D not tied low
   pass  chain 0: 64 bits out after 588 cycles, true
   own checks PASS
   FAIL  record       18 of 20 items passed
           fail cell_area_um2: 3607.7, recorded as 3482.3 (within 69.6)
           fail setup_slack_ns: 0.080491, recorded as 0.054181 (within 0.0248)
   SIGNOFF FAIL price_index (not signed off): 29 passed; failed: record

The scan shift simulation passed on all 8 chains, each of 588 flops (4,704 in
all, 50 of them spares), with 77 lockup latches. The final netlist was proved
equal to the RTL, with the spare gates, ties and flops in it.

2 Fixes on the way
==================

Three faults showed up on the first layouts with spares, and each was fixed in
the flow.

- Repair at global route drove a flop's scan input from a CKINVDC inverter that
  also served a functional path. The flow's chain trace and the scan shift
  check followed only BUF and INV cells and stopped there. Both now follow
  CKINVDC. The shift simulation itself had passed.
- Sign-off's slew check failed on 93 scan enable pins (434 ps against 320 at
  SS). scan_en is a constant to the timer in both modes, so repair had taken
  buffers of the scan_en tree away at will, and one level-1 net drove 69 scan
  enables directly. The tree is now held (dont_touch) once it is built. Held
  at 24 loads a buffer, its 273 buffers crowded the macro pin edges of channel
  A, and global route after repair left 2 gcell edges one track over. The same
  happened in a trial without spares. At 40 loads a buffer (128 + 4 + 1) the
  route has no overflow.
- Sign-off's slew check then failed on 14 pins of a 134 um functional net
  behind an inverter on scan_en (373 ps), which the timer never saw for the
  same reason. After the repair at global route, repair_design now runs once
  more with scan_en's case analysis lifted, and the check passes.

A trial that hung the spare flops on the nearest leaf after the tree was built,
instead of making them sinks of the tree builder, gave a register at 401 ps of
insertion delay where a cluster stands far from any leaf, so the spares stay
sinks of the tree as the plan has them.

3 Before and after
==================

The table below compares release 1.0 (runs R09 and R10) with this run. Hold
buffers were counted in the final DEF; release 1.0's count comes from its
layout rebuilt from commit 3f059b6.

.. table:: Figures before and after the spare cells

   ======================================  ==============  ==============
   Figure                                  Release 1.0     R11
   ======================================  ==============  ==============
   placed cells (own utilization script)   22,164          23,349
   spare cells, clusters                   none            800, 50
   utilization, final                      52.97%          53.24%
   cell area (sign-off)                    3,482.3 um2     3,607.7 um2
   setup slack, func SS                    +54.2 ps        +80.5 ps
   setup slack, shift SS                   +4.63 ns        +4.63 ns
   hold slack, SS                          +40.0 ps        +43.4 ps
   hold slack, FF                          +14.6 ps        +12.6 ps
   hold buffers                            1,592           2,064
   clock insertion, func SS                298.2 ps        288.3 ps
   clock insertion, shift SS               300.7 ps        287.3 ps
   clock skew, SS                          38.0 ps         34.9 ps
   worst clock slew, SS                    63.2 ps         93.1 ps
   IR drop, VDD and VSS                    2.61%, 2.33%    2.61%, 2.33%
   power                                   144.39 mW       144.65 mW
   wire length                             402,940 um      405,340 um
   scan flops, chains                      4,654, 8        4,704, 8
   DRC, judged markers                     0               0
   router violations                       0               0
   ======================================  ==============  ==============

The spares add 81 um2 and 0.17 point of utilization, as section 6.5 derives.
The cell area grew by 125 um2, the rest of it in hold buffers. Setup slack rose
because the tree and repair came out differently, not because of the spares
themselves. Hold at FF lost 2 ps and 472 hold buffers were added, 300 of them
into the SRAMs, whose clock pins now arrive at about the registers' mean
instead of 3 ps ahead of it. The worst clock slew is at a leaf buffer's input
on the trunk (no limit in the constraints, sign-off's clock checks pass). The
DRC sample of each run reads 107 windows, which differ from run to run, so its
count of stock markers (83,463 and 83,767) is not compared.

4 Not checked
=============

The reach rule is measured from each logic cell's centre to the centre of the
nearest cluster; the farthest cell lies 29.3 um from a cluster, at the north
end of channel leaf2:leaf3 beside LB, so the margin there is 0.7 um. The hold
of an ECO path through the spares (SC-3) and the equivalence of an ECO that
uses the recirculation mux (SC-5) are left to the first ECO's own sign-off.
dont_touch is not written to the DEF, so the own check reads the ties and open
outputs but not the flag itself.
