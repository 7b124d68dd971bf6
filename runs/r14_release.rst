.. ----------------------------------------------------------------------------
.. r14_release.rst
.. Run record: sign-off and release bars of release 1.1
.. ----------------------------------------------------------------------------

==============================================
R14: Release 1.1
==============================================

Release 1.1 is commit 01ae85b. The run started at 07:39 UTC on 24 December
2026 in a fresh clone of that commit, with an empty build folder and the locked
limits beside it. Its RTL, testbench and test cases equal the locked copies.
The two commands below ran one after the other on the same build, in 13.4 and
7.3 minutes.

.. code-block:: text

   make signoff
   signoff run signoff/price_index.toml --release --out build/signoff/release

1 make signoff
==============

The first command rebuilt every stage from the RTL to the GDS, with the new
stage of spare cells, and the hand-off views of both modes. It proved the final
netlist equal to the RTL, ran the project's own scripts and then the whole
sign-off. The lines below are taken from its output.

.. code-block:: text

   flow: 6_spares
   flow: hand-off model of mode shift at SS
   flow: hand-off model of mode shift at FF
   ... Verdict: EQUIVALENT (exit 0)
   clock tree func SS clk: insertion 288.3 ps (at most 350), skew 34.9 ps (at most 80), worst slew 93.1 ps
   pass  utilization   53.24% (starting target 52%, at least 51%)
   pass  count and mix  50 clusters of 16 cells, 800 spare cells, 0 clusters with another mix
   pass  reach          22549 logic cells, farthest 29.3 um (rebuffer2273 to spare_c27), at most 30 um, 0 beyond
   pass  spare gates    650 gates, 0 inputs untied, 0 outputs in use
   pass  spare flops    50 flops, 0 off a chain, off the ungated clock or with D not tied low
   pass  chain 0: 64 bits out after 588 cycles, true
   timing models shift SS: PASS
   timing models shift FF: PASS
   base digest PASS: 717916 instances, 701 lines equal to handoff/price_index_base.digest
   own checks PASS
   PASS  rebuilt      8 of 8 items passed
   PASS  lock         3 of 3 items passed
   SIGNOFF PASS price_index: 30 passed; not applicable: frozen, antenna, levels, faults

Every chain (0 to 7) passed the scan shift simulation with 588 flops. The
rebuilt layout equals the digest committed from run R11's build, so the build
of this release and the layout of R11 are the same, instance for instance.

2 Release bars
==============

The second command printed the same list of checks, and its report gives the
release flag set and no check left unrun. No check was on the pending list.

.. code-block:: text

   PASS  rebuilt      8 of 8 items passed, 1 s
   PASS  lock         3 of 3 items passed, 1 s
   PASS  electrical   13 of 13 items passed, 89 s
   PASS  slack        36 of 36 items passed, 90 s
   PASS  mutants      2 of 2 items passed, 330 s
   PASS  drc          3 of 3 items passed, 428 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS price_index: 30 passed; not applicable: frozen, antenna, levels, faults

The record check found every figure within 2% of runs/signoff.csv as run R11
wrote it.

3 Figures
=========

Both runs gave the figures in the table below.

.. table:: Figures of release 1.1

   =======================================  ==================
   Figure                                   Value
   =======================================  ==================
   setup slack, func, SS                    +80.5 ps
   setup slack, shift, SS                   +4.63 ns
   hold slack, SS and FF                    +43.4 ps, +12.6 ps
   clock insertion, func and shift, SS      288.3 ps, 287.3 ps
   clock skew, SS                           34.9 ps
   IR drop, VDD and VSS                     2.61%, 2.33%
   power                                    144.65 mW
   synthesized cells                        17,618
   placed cells                             23,349
   spare cells, clusters                    800, 50
   farthest logic cell from a cluster       29.3 um
   cell area                                3,607.7 um2
   utilization, final                       53.24%
   wire length                              405,340 um
   timed endpoints                          23,590
   timing models, largest difference        func 2.0 ps (SS), 0.5 ps (FF);
                                            shift 2.1 ps (SS), 0.5 ps (FF)
   =======================================  ==================

4 Seen to fail
==============

On the same layout, in the working build, the two targets below showed that
the new own checks fail on a bad input.

.. code-block:: text

   $ make check-base-digest-moved
   moved _19474_ (INVx1_ASAP7_75t_R) from x 258.336 to 258.390 um at y 34.290 um
   base digest: row 119 at y 34.290 um: 1123 instances committed, 1123 built, hash differs
   base digest: total: 717916 committed, 717916 built, hash differs
   base digest of the moved cell: FAIL as expected, its row at y 34.290 um named
   $ make check-spares-bad
   FIGURE spare_reach_worst_um 31.8
   spare check failed on reach without cluster spare_c07, as it must

CI (``.ci/run``) passed on a clean clone of the same commit in 237 s, with the
summary line ``ci: 7 passed, 0 failed`` counted from the steps that ran.

5 What went unchecked
=====================

- The DRC deck ran on 107 of the die's 532 windows in each run. Run R13 draws
  further windows with other seeds. 83,767 markers lie in 12 rules that stock
  blocks break too and are not judged.
- ASAP7 has no antenna rules and no LVS deck. LVS traced the GDS's metal and
  vias to the cells' pins and extracted no device. The SRAMs are black boxes.
- Paths through the SRAMs rest on typical-only views, and the SRAM power is the
  specification's figure, so those slacks, power and drop are estimates.
- Equivalence and the RTL comparison held scan_en and scan_mode at 0.
- The mutant check set aside mutants 8 and 31 by rule; two survived (25 and
  28), within the bar, both proved unobservable by ``make formal-mutants``.
- dont_touch of the spare gates is not in the DEF, so no check reads it. The
  hold of an ECO path through the spares and the equivalence of a recirculation
  mux are left to the first ECO's own sign-off.
